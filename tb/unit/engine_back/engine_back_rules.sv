// Hand-off rule of the engine back half, bound into every xbar_beams. The grid
// rules are in rtl/core/grid_bank_check.sv and bind themselves.

// A hand-off must never land in a half that still waits for the crossbar.
module xbar_rules (
  input logic       clk,
  input logic       rst,
  input logic       dv_valid,
  input logic [4:0] dv_lane,
  input logic       write_half,
  input logic [1:0] full
);

  int unsigned violations;

  initial violations = 0;

  always_ff @(posedge clk)
    if (!rst && dv_valid && full[write_half]) begin
      violations++;
      $error("xbar rule: hand-off lane %0d into full half %0d", dv_lane, write_half);
    end

endmodule

bind xbar_beams xbar_rules xbar_rules (
  .clk, .rst, .dv_valid, .dv_lane, .write_half, .full
);
