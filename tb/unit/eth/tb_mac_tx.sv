// Transmit MAC: a source flushed in mid-frame that shows its next frame at once
`timescale 1ns / 1ps
module tb_mac_tx;

  logic clk = 0;
  always #4 clk = !clk;

  logic rst = 1;

  // Source 0 shows a running count in frames of FRAME_WORDS. A gap stands for
  // a flush of its FIFO: the valid drops for a few cycles and the rest of the
  // frame is gone. Source 1 stays empty. A real flush lasts longer than these
  // gaps, because of the FIFO's reset handshake.
  localparam int FRAME_WORDS = 16;

  logic [1:0]  source_valid, source_ready;
  logic [32:0] source_data [2];
  logic        tx_valid;
  logic [7:0]  tx_data;
  logic [1:0]  frame_sent;
  logic        paused;

  int unsigned next_word = 0;
  int          gap_start = -1, gap_length = 0, cycle = 0;
  logic        gap, stop = 0;

  assign gap = cycle >= gap_start && cycle < gap_start + gap_length;
  assign source_valid = {1'b0, !rst && !gap && !(stop && next_word % FRAME_WORDS == 0)};
  assign source_data[0] = {next_word % FRAME_WORDS == FRAME_WORDS - 1, 32'(next_word)};
  assign source_data[1] = '0;

  mac_tx #(.SOURCES(2)) dut (
    .clk, .rst,
    .source_valid, .source_data, .source_ready,
    .host_mac     (48'h020000000001),
    .dev_mac      (48'h020000000002),
    .pause_valid  (1'b0),
    .pause_quanta (16'd0),
    .tx_valid, .tx_data, .frame_sent, .paused
  );

  // words taken from the source, and those shown when a flush began
  int unsigned taken [$];
  bit          flushed [int unsigned];
  byte unsigned frame [$];
  int errors = 0, frames = 0, cut_frames = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (source_ready[1])
      errors++;
    if (gap && cycle == gap_start) begin
      flushed[next_word] = 1'b1;
      next_word <= (next_word / FRAME_WORDS + 1) * FRAME_WORDS;
    end
    else if (source_ready[0] && source_valid[0]) begin
      taken.push_back(next_word);
      next_word <= next_word + 1;
    end
  end

  // Frames of at least 12 words carry no padding, and a cut frame goes straight
  // to its FCS, so every payload byte between header and FCS is a word. Every
  // taken word must go out in order. A flush in the cycle of a take is seen a
  // word late, so a frame may end in the word shown as the flush began. It is
  // either the frame's own last word, or the frame is cut.
  int          next_sent = 0, words;
  bit          cut;
  int unsigned word;

  always @(posedge clk) begin
    if (tx_valid) begin
      frame.push_back(tx_data);
    end else if (frame.size() != 0) begin
      // a cut frame has one zero byte in the cycle of the cut
      words = (frame.size() - 26) / 4;
      cut = words != FRAME_WORDS;
      if (frame.size() < 26 || (frame.size() - 26) % 4 != (cut ? 1 : 0)
          || cut && frame[frame.size() - 5] != 0) begin
        $display("FAIL tb_mac_tx: frame of %0d bytes", frame.size());
        errors++;
      end else begin
        cut_frames += int'(cut);
        for (int w = 0; w < words; w++) begin
          word = {frame[22+4*w], frame[23+4*w], frame[24+4*w], frame[25+4*w]};
          if (next_sent < taken.size() && word == taken[next_sent]) begin
            next_sent++;
          end else if (!(w == words - 1 && flushed.exists(word))) begin
            $fatal(1, "FAIL tb_mac_tx: frame %0d word %0d is %0d, next taken word %0d", frames, w,
                   word, next_sent < taken.size() ? taken[next_sent] : -1);
          end
        end
      end
      frames++;
      frame.delete();
    end
  end

  initial begin
    repeat (5) @(posedge clk);
    rst <= 0;

    // A flush is seen at a lane 3 when it lasts four cycles or more. Some of
    // these gaps end exactly at the lane 0 of the cut.
    for (int length = 4; length <= 7; length++)
      for (int offset = 0; offset < 4 * FRAME_WORDS + 40; offset++) begin
        @(posedge clk);
        gap_start <= cycle + offset;
        gap_length <= length;
        repeat (offset + 200) @(posedge clk);
      end
    gap_length <= 0;
    stop <= 1;
    repeat (400) @(posedge clk);

    if (next_sent != taken.size()) begin
      $display("FAIL tb_mac_tx: %0d words taken, %0d sent", taken.size(), next_sent);
      errors++;
    end
    if (cut_frames == 0) begin
      $display("FAIL tb_mac_tx: no frame was cut");
      errors++;
    end
    $display("tb_mac_tx: %0d frames, %0d cut, %0d words", frames, cut_frames, taken.size());
    if (errors != 0)
      $fatal(1, "FAIL tb_mac_tx: %0d errors", errors);
    $display("PASS tb_mac_tx");
    $finish;
  end

endmodule
