// Packet FIFO of the Ethernet unit's kind, synthesized and compared with its RTL
module fifo_under_test #(
  parameter int DEPTH_LOG2 = 9
) (
  input  logic        wr_clk,
  input  logic        wr_rst,
  input  logic        wr_valid,
  input  logic [32:0] wr_data,
  output logic        wr_ready,
  input  logic        wr_commit,
  input  logic        wr_discard,
  output logic        wr_link,
  input  logic        rd_clk,
  input  logic        rd_rst,
  output logic        rd_valid,
  output logic [32:0] rd_data,
  input  logic        rd_ready,
  output logic        rd_link
);

  async_fifo #(.WIDTH(33), .DEPTH_LOG2(DEPTH_LOG2), .PACKET(1'b1), .EMPTY_STAGE(1'b1), .LEAN(1'b1))
    fifo (.*);

endmodule
