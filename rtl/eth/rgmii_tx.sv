// Bytes to RGMII transmit pins, TXC edge aligned
module rgmii_tx (
  input  logic       clk_sys,
  input  logic       tx_valid,
  input  logic [7:0] tx_data,
  output logic       rgmii_txc,
  output logic [3:0] rgmii_txd,
  output logic       rgmii_tx_ctl
);

  // Two register stages, so that the MAC can sit by its FIFOs in the middle
  // of the die while the last stage sits by the pins.
  logic       valid_early, valid_q;
  logic [7:0] data_early, data_q;

  always_ff @(posedge clk_sys) begin
    valid_early <= tx_valid;
    data_early <= tx_valid ? tx_data : 8'd0;
    valid_q <= valid_early;
    data_q <= data_early;
  end

  // the PHY adds the clock delay, so TXC leaves in phase with the data
  ODDRX1F ddr_clock (
    .SCLK (clk_sys),
    .RST  (1'b0),
    .D0   (1'b1),
    .D1   (1'b0),
    .Q    (rgmii_txc)
  );

  for (genvar i = 0; i < 4; i++) begin : g_data
    ODDRX1F ddr_data (
      .SCLK (clk_sys),
      .RST  (1'b0),
      .D0   (data_q[i]),
      .D1   (data_q[i+4]),
      .Q    (rgmii_txd[i])
    );
  end

  ODDRX1F ddr_ctl (
    .SCLK (clk_sys),
    .RST  (1'b0),
    .D0   (valid_q),
    .D1   (valid_q),
    .Q    (rgmii_tx_ctl)
  );

endmodule
