// Behavioral ECP5 output DDR register for simulation only
`timescale 1ns / 1ps
module ODDRX1F #(
  parameter string GSR = "ENABLED"
) (
  input  logic SCLK,
  input  logic RST,
  input  logic D0,
  input  logic D1,
  output logic Q
);

  // D0 and D1 are taken on the rising edge and leave in the high and low
  // halves of the period. An input that changes within the setup or hold
  // window of that edge is taken as a random bit. A change in the same time
  // step as the edge counts as clock-to-output of the fabric flop that
  // drives it, so zero-delay RTL never trips the window.

  localparam real SETUP = 0.150;
  localparam real HOLD = 0.150;

  real  last_change = -1.0e9;
  real  last_rise = -1.0e9;
  logic bit0 = 1'b0;
  logic bit1 = 1'b0;

  initial Q = 1'b0;

  initial forever begin
    @(D0 or D1);
    if ($realtime > last_rise && $realtime - last_rise <= HOLD) begin
      bit0 = 1'($urandom);
      bit1 = 1'($urandom);
    end
    if ($realtime > last_rise)
      last_change = $realtime;
  end

  initial forever begin
    @(posedge SCLK);
    if ($realtime > last_change && $realtime - last_change < SETUP) begin
      bit0 = 1'($urandom);
      bit1 = 1'($urandom);
    end else begin
      bit0 = D0;
      bit1 = D1;
    end
    last_rise = $realtime;
    Q = RST ? 1'b0 : bit0;
  end

  initial forever begin
    @(negedge SCLK);
    Q = RST ? 1'b0 : bit1;
  end

endmodule
