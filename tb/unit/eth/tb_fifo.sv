// Async FIFO: ordering, packet commit and discard, resets on either side mid-traffic
`timescale 1ns / 1ps
module tb_fifo #(
  parameter bit FULL_STAGE = 1'b0,
  parameter bit EMPTY_STAGE = 1'b0
);

  logic wr_clk = 0, rd_clk = 0;
  always #4.000 wr_clk = !wr_clk;
  always #4.167 rd_clk = !rd_clk;

  logic wr_rst_request = 1, rd_rst_request = 1;
  logic wr_rst, rd_rst;
  reset_sync wr_reset (.clk(wr_clk), .rst_async(wr_rst_request), .rst(wr_rst));
  reset_sync rd_reset (.clk(rd_clk), .rst_async(rd_rst_request), .rst(rd_rst));

  // plain stream on one FIFO, framed stream on a second
  logic        wr_valid, wr_ready, wr_link, rd_valid, rd_ready, rd_link;
  logic [31:0] wr_data, rd_data;
  logic        pk_valid, pk_ready, pk_link, pk_commit, pk_discard;
  logic        pk_rd_valid, pk_rd_ready, pk_rd_link;
  logic [32:0] pk_data, pk_rd_data;

  async_fifo #(.WIDTH(32), .DEPTH_LOG2(4), .FULL_STAGE(FULL_STAGE), .EMPTY_STAGE(EMPTY_STAGE)) stream_fifo (
    .wr_clk, .wr_rst, .wr_valid, .wr_data, .wr_ready, .wr_commit(1'b0), .wr_discard(1'b0),
    .wr_link, .rd_clk, .rd_rst, .rd_valid, .rd_data, .rd_ready, .rd_link);

  async_fifo #(.WIDTH(33), .DEPTH_LOG2(5), .PACKET(1'b1), .FULL_STAGE(FULL_STAGE),
                .EMPTY_STAGE(EMPTY_STAGE)) packet_fifo (
    .wr_clk, .wr_rst, .wr_valid(pk_valid), .wr_data(pk_data), .wr_ready(pk_ready),
    .wr_commit(pk_commit), .wr_discard(pk_discard), .wr_link(pk_link),
    .rd_clk, .rd_rst, .rd_valid(pk_rd_valid), .rd_data(pk_rd_data), .rd_ready(pk_rd_ready),
    .rd_link(pk_rd_link));

  int errors = 0;
  int words_read = 0, frames_read = 0, frames_cut = 0, frames_discarded = 0, resets = 0;

  // Both readers stall now and then for a few hundred cycles, so that both
  // FIFOs run full and their full flags are exercised.
  bit slow_reads = 0;
  int stream_full = 0, packet_full = 0;
  always @(posedge rd_clk)
    if ($urandom % 400 == 0)
      slow_reads <= !slow_reads;
  always @(posedge wr_clk) begin
    if (wr_link && !wr_ready)
      stream_full++;
    if (pk_link && !pk_ready)
      packet_full++;
  end

  // writer of the plain stream: data is a running count, never reset
  int unsigned write_count = 0;
  int unsigned flush_mark = 0;
  assign wr_data = write_count;
  always @(posedge wr_clk) begin
    if (wr_valid && wr_ready)
      write_count <= write_count + 1;
    wr_valid <= ($urandom % 4) != 0;
  end

  // neither FIFO may fetch from its memory while it is empty
  always @(posedge rd_clk)
    if (stream_fifo.fetch && stream_fifo.read_gray == stream_fifo.write_gray_sync
        || packet_fifo.fetch && packet_fifo.read_gray == packet_fifo.write_gray_sync) begin
      $display("FAIL fetch from an empty FIFO at %0t", $time);
      errors++;
    end

  // reader of the plain stream
  int unsigned last_read = 32'hFFFF_FFFF;
  bit          flushed = 0;
  always @(posedge rd_clk) begin
    rd_ready <= slow_reads ? ($urandom % 8) == 0 : ($urandom % 3) != 0;
    if (!rd_link)
      flushed = 1;
    if (rd_valid && rd_ready) begin
      words_read++;
      if (last_read != 32'hFFFF_FFFF && rd_data <= last_read) begin
        $display("FAIL stream: %0d after %0d", rd_data, last_read);
        errors++;
      end
      if (!flushed && last_read != 32'hFFFF_FFFF && rd_data != last_read + 1) begin
        $display("FAIL stream: lost words between %0d and %0d without a reset", last_read, rd_data);
        errors++;
      end
      if (flushed && rd_data < flush_mark) begin
        $display("FAIL stream: word %0d written before the reset came out after it", rd_data);
        errors++;
      end
      last_read = rd_data;
      flushed = 0;
    end
  end

  // writer of frames: {last, frame[15:0], index[7:0], length[7:0]}
  int unsigned frame_id = 0;
  int          frame_length = 1, frame_index = 0;
  bit          frame_drop = 0;
  assign pk_data = {frame_index == frame_length - 1, 16'(frame_id), 8'(frame_index), 8'(frame_length)};
  assign pk_commit = pk_valid && pk_ready && frame_index == frame_length - 1 && !frame_drop;
  assign pk_discard = pk_valid && pk_ready && frame_index == frame_length - 1 && frame_drop;
  always @(posedge wr_clk) begin
    if (!pk_link && frame_index != 0) begin
      frame_index <= 0;
      frame_id <= frame_id + 1;
    end else if (pk_valid && pk_ready) begin
      if (frame_index == frame_length - 1) begin
        frame_index <= 0;
        frame_id <= frame_id + 1;
        frame_length <= 1 + $urandom % 8;
        frame_drop <= ($urandom % 5) == 0;
        if (frame_drop)
          frames_discarded++;
      end else begin
        frame_index <= frame_index + 1;
      end
    end
    pk_valid <= ($urandom % 3) != 0;
  end

  // reader of frames: only whole committed frames, in order
  int unsigned rd_frame = 32'hFFFF_FFFF;
  int          rd_index = 0;
  always @(posedge rd_clk) begin
    pk_rd_ready <= slow_reads ? ($urandom % 8) == 0 : ($urandom % 4) != 0;
    if (!pk_rd_link && rd_index != 0) begin
      frames_cut++;
      rd_index = 0;
    end
    if (pk_rd_valid && pk_rd_ready) begin
      if (rd_index == 0) begin
        if (rd_frame != 32'hFFFF_FFFF && 32'(pk_rd_data[31:16]) <= (rd_frame & 16'hFFFF)
            && rd_frame < 65000) begin
          $display("FAIL packet: frame %0d after %0d", pk_rd_data[31:16], rd_frame);
          errors++;
        end
        rd_frame = 32'(pk_rd_data[31:16]);
      end
      if (32'(pk_rd_data[31:16]) != rd_frame || 32'(pk_rd_data[15:8]) != 32'(rd_index)
          || pk_rd_data[32] != (32'(rd_index) == 32'(pk_rd_data[7:0]) - 1)) begin
        $display("FAIL packet: word %h in frame %0d index %0d", pk_rd_data, rd_frame, rd_index);
        errors++;
      end
      rd_index = pk_rd_data[32] ? 0 : rd_index + 1;
      if (pk_rd_data[32])
        frames_read++;
    end
  end

  task automatic reset_side(bit write_side, int cycles);
    flush_mark = write_count;
    resets++;
    if (write_side) begin
      wr_rst_request = 1;
      repeat (cycles) @(posedge wr_clk);
      wr_rst_request = 0;
    end else begin
      rd_rst_request = 1;
      repeat (cycles) @(posedge rd_clk);
      rd_rst_request = 0;
    end
  endtask

  initial begin
    #50 wr_rst_request = 0;
    #13 rd_rst_request = 0;
    repeat (2000) @(posedge wr_clk);
    for (int round = 0; round < 40; round++) begin
      #($urandom % 20);
      reset_side(round % 2 == 0, 1 + $urandom % 6);
      repeat (200 + $urandom % 300) @(posedge wr_clk);
    end
    repeat (500) @(posedge wr_clk);
    if (words_read < 5000 || frames_read < 1000) begin
      $display("FAIL too little traffic: %0d words, %0d frames", words_read, frames_read);
      errors++;
    end
    if (stream_full < 1000 || packet_full < 1000) begin
      $display("FAIL FIFOs seldom full: %0d and %0d cycles", stream_full, packet_full);
      errors++;
    end
    $display("fifo, FULL_STAGE %0d, EMPTY_STAGE %0d: %0d words, %0d frames read, %0d cut by a reset, %0d discarded, %0d resets",
             FULL_STAGE, EMPTY_STAGE, words_read, frames_read, frames_cut, frames_discarded, resets);
    $display("full for %0d cycles (stream) and %0d cycles (packet)", stream_full, packet_full);
    if (errors != 0)
      $fatal(1, "FAIL tb_fifo: %0d errors", errors);
    $display("PASS tb_fifo");
    $finish;
  end

endmodule
