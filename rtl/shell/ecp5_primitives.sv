// Synthesis view of the parameterized ECP5 primitives
// read_slang drops parameter overrides on the yosys library blackboxes, so
// the primitives whose parameters we set are declared here for synthesis only.
// Simulation uses the models in rtl/sim instead.
`ifdef SYNTHESIS

(* blackbox *)
module EHXPLLL #(
  parameter int    CLKI_DIV = 1,
  parameter int    CLKFB_DIV = 1,
  parameter int    CLKOP_DIV = 8,
  parameter int    CLKOS_DIV = 8,
  parameter int    CLKOS2_DIV = 8,
  parameter int    CLKOS3_DIV = 8,
  parameter string CLKOP_ENABLE = "ENABLED",
  parameter string CLKOS_ENABLE = "DISABLED",
  parameter string CLKOS2_ENABLE = "DISABLED",
  parameter string CLKOS3_ENABLE = "DISABLED",
  parameter int    CLKOP_CPHASE = 0,
  parameter int    CLKOS_CPHASE = 0,
  parameter int    CLKOS2_CPHASE = 0,
  parameter int    CLKOS3_CPHASE = 0,
  parameter int    CLKOP_FPHASE = 0,
  parameter int    CLKOS_FPHASE = 0,
  parameter int    CLKOS2_FPHASE = 0,
  parameter int    CLKOS3_FPHASE = 0,
  parameter string FEEDBK_PATH = "CLKOP"
) (
  input  logic CLKI,
  input  logic CLKFB,
  input  logic PHASESEL1,
  input  logic PHASESEL0,
  input  logic PHASEDIR,
  input  logic PHASESTEP,
  input  logic PHASELOADREG,
  input  logic STDBY,
  input  logic PLLWAKESYNC,
  input  logic RST,
  input  logic ENCLKOP,
  input  logic ENCLKOS,
  input  logic ENCLKOS2,
  input  logic ENCLKOS3,
  output logic CLKOP,
  output logic CLKOS,
  output logic CLKOS2,
  output logic CLKOS3,
  output logic LOCK,
  output logic INTLOCK,
  output logic REFCLK,
  output logic CLKINTFB
);
endmodule

(* blackbox *)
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
endmodule

`endif
