// Two copies of a unit with the same input register, for flow/check_replicas.py.
// Without SEPARATE, Yosys merges the two registers into one.
module replica_unit (
  input  logic       clk,
  input  logic [3:0] shared,
  input  logic [3:0] own,
  output logic [3:0] result
);

  logic [3:0] copy;

`ifdef SEPARATE
  (* keep *)
`endif
  always_ff @(posedge clk)
    copy <= shared;

  always_ff @(posedge clk)
    result <= copy ^ own;

endmodule

module units (
  input  logic            clk,
  input  logic [3:0]      shared,
  input  logic [1:0][3:0] own,
  output logic [1:0][3:0] result
);

  for (genvar k = 0; k < 2; k++) begin : search
    replica_unit unit_copy (.clk, .shared, .own(own[k]), .result(result[k]));
  end

endmodule
