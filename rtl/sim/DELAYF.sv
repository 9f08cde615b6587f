// Behavioral ECP5 input delay for simulation only
`timescale 1ns / 1ps
module DELAYF #(
  parameter string DEL_MODE = "USER_DEFINED",
  parameter int    DEL_VALUE = 0
) (
  input  logic A,
  input  logic LOADN,
  input  logic MOVE,
  input  logic DIRECTION,
  output logic Z,
  output logic CFLAG
);

  // Each of the 128 taps adds 25 ps. LOADN low returns to DEL_VALUE, and
  // every falling edge of MOVE steps one tap, up when DIRECTION is low and
  // down when it is high. CFLAG shows the counter pinned at the end it is
  // being moved towards.

  localparam real TAP_DELAY = 0.025;

  int tap = DEL_VALUE;

  initial Z = 1'b0;

  initial forever begin
    @(negedge LOADN or negedge MOVE);
    if (!LOADN)
      tap = DEL_VALUE;
    else if (!DIRECTION && tap < 127)
      tap = tap + 1;
    else if (DIRECTION && tap > 0)
      tap = tap - 1;
  end

  assign CFLAG = (!DIRECTION && tap == 127) || (DIRECTION && tap == 0);

  // Transport delay, so that a new edge never cancels one still in flight.
  // A delayed nonblocking assignment runs in line under Verilator and would stall
  // the process, so there every edge forks its own process instead.
`ifdef VERILATOR
  task automatic pass_on(logic value, real wait_time);
    #(wait_time);
    Z = value;
  endtask

  initial forever begin
    @(A);
    fork
      pass_on(A, tap * TAP_DELAY);
    join_none
  end
`else
  always @(A)
    Z <= #(tap * TAP_DELAY) A;
`endif

endmodule
