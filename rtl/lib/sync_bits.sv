// Two-flop synchronizer for independent bits
module sync_bits #(
  parameter int WIDTH = 1,
  parameter logic [WIDTH-1:0] INIT = '0
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  (* async_reg = "true" *) logic [WIDTH-1:0] meta = INIT;
  (* async_reg = "true" *) logic [WIDTH-1:0] stable = INIT;

  always_ff @(posedge clk) begin
    meta <= d;
    stable <= meta;
  end

  assign q = stable;

endmodule
