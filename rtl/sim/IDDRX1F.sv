// Behavioral ECP5 input DDR register for simulation only
`timescale 1ns / 1ps
module IDDRX1F #(
  parameter string GSR = "ENABLED"
) (
  input  logic D,
  input  logic SCLK,
  input  logic RST,
  output logic Q0,
  output logic Q1
);

  // A bit whose input changes within SETUP before or HOLD after its sampling
  // edge is captured as a random value, so a delay scan sees a real eye.
  // Both bits of one clock period appear together on the next rising edge,
  // Q0 from the rising edge and Q1 from the falling edge.

  localparam real SETUP = 0.150;
  localparam real HOLD = 0.150;
  localparam real CLOCK_TO_OUTPUT = 0.010;

  real  last_change = -1.0e9;
  real  last_rise = -1.0e9;
  real  last_fall = -1.0e9;
  logic rise_bit = 1'b0;
  logic fall_bit = 1'b0;

  initial begin
    Q0 = 1'b0;
    Q1 = 1'b0;
  end

  initial forever begin
    @(D);
    last_change = $realtime;
    if ($realtime - last_rise <= HOLD)
      rise_bit = 1'($urandom);
    if ($realtime - last_fall <= HOLD)
      fall_bit = 1'($urandom);
  end

  // outputs move a little after the edge, as a real clock-to-output would
  initial forever begin
    logic out0, out1;
    @(posedge SCLK);
    out0 = RST ? 1'b0 : rise_bit;
    out1 = RST ? 1'b0 : fall_bit;
    rise_bit = $realtime - last_change < SETUP ? 1'($urandom) : D;
    last_rise = $realtime;
    #(CLOCK_TO_OUTPUT);
    Q0 = out0;
    Q1 = out1;
  end

  initial forever begin
    @(negedge SCLK);
    fall_bit = $realtime - last_change < SETUP ? 1'($urandom) : D;
    last_fall = $realtime;
  end

endmodule
