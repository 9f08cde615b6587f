// PHY reset after power-on and an idle management interface
module phy_control #(
  parameter int RESET_CYCLES = 1250000
) (
  input  logic clk,
  output logic phy_reset_n,
  output logic mdc,
  output logic mdio_out,
  output logic mdio_oe
);

  // Count from power-on only, so a clk_sys reset from the host never drops the link.
  logic [$clog2(RESET_CYCLES+1)-1:0] count = '0;
  logic released = 1'b0;

  always_ff @(posedge clk)
    if (!released) begin
      count <= count + 1'b1;
      released <= count == $bits(count)'(RESET_CYCLES - 1);
    end

  assign phy_reset_n = released;

  // The PHY is strapped for RGMII with its own clock delays, so MDIO stays idle.
  assign mdc = 1'b0;
  assign mdio_out = 1'b1;
  assign mdio_oe = 1'b0;

endmodule
