// Payload stream into a packet FIFO, committed at the last word.
// With DROP_ON_FULL a frame that does not fit is taken and discarded whole,
// and overflow pulses at its last word. Otherwise the stream is held back
// while the FIFO is full. A frame cut by a reset of the FIFO is discarded up
// to its last word, so its tail never goes out as a frame of its own.
module frame_writer #(
  parameter bit DROP_ON_FULL = 1'b0
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        in_valid,
  input  logic [31:0] in_data,
  input  logic        in_last,
  output logic        in_ready,

  output logic        fifo_valid,
  output logic [32:0] fifo_data,
  input  logic        fifo_ready,
  input  logic        fifo_link,
  output logic        fifo_commit,
  output logic        fifo_discard,

  output logic        overflow
);

  logic in_frame, dropping, cut;
  logic take, drop_now;

  assign in_ready = fifo_link && (DROP_ON_FULL || dropping || cut || fifo_ready);
  assign take = in_valid && in_ready;
  assign drop_now = dropping || cut || (DROP_ON_FULL && !fifo_ready);

  assign fifo_valid = take && !drop_now;
  assign fifo_data = {in_last, in_data};
  assign fifo_commit = take && in_last && !drop_now;
  assign fifo_discard = take && in_last && drop_now;

  always_ff @(posedge clk) begin
    overflow <= 1'b0;
    if (rst) begin
      in_frame <= 1'b0;
      dropping <= 1'b0;
      cut <= 1'b0;
    end else begin
      if (!fifo_link && in_frame)
        cut <= 1'b1;
      if (take) begin
        in_frame <= !in_last;
        if (in_last) begin
          dropping <= 1'b0;
          cut <= 1'b0;
          overflow <= (dropping || !fifo_ready) && !cut && DROP_ON_FULL;
        end else if (DROP_ON_FULL && !fifo_ready) begin
          dropping <= 1'b1;
        end
      end
    end
  end

endmodule
