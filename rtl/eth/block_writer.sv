// Soft-symbol blocks into their packet FIFO. The stream has no back-pressure,
// so every word is taken, and a block is written only if the stream is
// enabled at its first word and the FIFO stays linked and has room to its
// last word. A block that ran out of room pulses overflow; one that was
// disabled or met a reset is discarded quietly.
module block_writer (
  input  logic        clk,
  input  logic        rst,
  input  logic        enable,

  input  logic        in_valid,
  input  logic [31:0] in_data,
  input  logic        in_last,

  output logic        fifo_valid,
  output logic [32:0] fifo_data,
  input  logic        fifo_ready,
  input  logic        fifo_link,
  output logic        fifo_commit,
  output logic        fifo_discard,

  output logic        overflow
);

  logic in_frame, skipping, full_seen;
  logic skip_now, full_now;

  // the decision at the first word holds for the whole block
  assign skip_now = in_frame ? skipping : !enable;
  assign full_now = full_seen || (fifo_link && !fifo_ready);

  assign fifo_valid = in_valid && !skip_now && fifo_ready && !full_seen;
  assign fifo_data = {in_last, in_data};
  assign fifo_commit = in_valid && in_last && !skip_now && !full_now && fifo_link;
  assign fifo_discard = in_valid && in_last && (skip_now || full_now || !fifo_link);

  always_ff @(posedge clk) begin
    overflow <= 1'b0;
    if (rst) begin
      in_frame <= 1'b0;
      skipping <= 1'b0;
      full_seen <= 1'b0;
    end else begin
      if (in_valid) begin
        in_frame <= !in_last;
        skipping <= skip_now || !fifo_link;
        full_seen <= full_now && !in_last;
        if (in_last)
          overflow <= full_now && !skip_now && fifo_link;
      end else if (!fifo_link && in_frame) begin
        skipping <= 1'b1;
      end
    end
  end

endmodule
