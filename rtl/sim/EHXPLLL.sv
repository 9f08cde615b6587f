// Behavioral ECP5 PLL for simulation only
`timescale 1ns / 1ps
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
  parameter string FEEDBK_PATH = "CLKOP",
  parameter string CLKOP_TRIM_POL = "RISING",
  parameter int    CLKOP_TRIM_DELAY = 0,
  parameter string CLKOS_TRIM_POL = "RISING",
  parameter int    CLKOS_TRIM_DELAY = 0,
  parameter string OUTDIVIDER_MUXA = "DIVA",
  parameter string OUTDIVIDER_MUXB = "DIVB",
  parameter string OUTDIVIDER_MUXC = "DIVC",
  parameter string OUTDIVIDER_MUXD = "DIVD",
  parameter int    PLL_LOCK_MODE = 0,
  parameter int    PLL_LOCK_DELAY = 200,
  parameter string STDBY_ENABLE = "DISABLED",
  parameter string REFIN_RESET = "DISABLED",
  parameter string SYNC_ENABLE = "DISABLED",
  parameter string INT_LOCK_STICKY = "ENABLED",
  parameter string DPHASE_SOURCE = "DISABLED",
  parameter string PLLRST_ENA = "DISABLED",
  parameter string INTFB_WAKE = "DISABLED"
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

  // The output clocks free-run from the measured reference period, with the
  // phase of each output taken relative to CLKOP in VCO cycles
  // (CPHASE + FPHASE/8). LOCK rises after lock_edges steady reference edges
  // and falls when the reference misses one and a half periods. The outputs
  // keep running at the last frequency while the reference is gone, as a
  // real VCO would drift on. A testbench sets the lock time with
  // +pll_lock_edges=N.

  int  lock_edges = 64;
  real input_period = 0.0;
  real last_edge = -1.0;
  int  steady_edges = 0;

  initial begin
    void'($value$plusargs("pll_lock_edges=%d", lock_edges));
    LOCK = 1'b0;
    CLKOP = 1'b0;
    CLKOS = 1'b0;
    CLKOS2 = 1'b0;
    CLKOS3 = 1'b0;
  end

  assign INTLOCK = LOCK;
  assign REFCLK = CLKI;
  assign CLKINTFB = CLKOP;

  function automatic real feedback_divider();
    case (FEEDBK_PATH)
      "CLKOS", "INT_OS":   return real'(CLKOS_DIV);
      "CLKOS2", "INT_OS2": return real'(CLKOS2_DIV);
      "CLKOS3", "INT_OS3": return real'(CLKOS3_DIV);
      default:             return real'(CLKOP_DIV);
    endcase
  endfunction

  function automatic real vco_period();
    return input_period * CLKI_DIV / (CLKFB_DIV * feedback_divider());
  endfunction

  // reference watch
  initial forever begin
    real period;
    @(posedge CLKI);
    if (last_edge >= 0.0) begin
      period = $realtime - last_edge;
      if (input_period > 0.0 && period > 0.99 * input_period && period < 1.01 * input_period)
        steady_edges = steady_edges + 1;
      else
        steady_edges = 0;
      input_period = period;
    end
    last_edge = $realtime;
    if (steady_edges >= lock_edges && !RST)
      LOCK = 1'b1;
  end

  initial forever begin
    if (input_period > 0.0)
      #(input_period / 2.0);
    else
      #10;
    if (RST || (last_edge >= 0.0 && input_period > 0.0 && $realtime - last_edge > 1.5 * input_period)) begin
      LOCK = 1'b0;
      steady_edges = 0;
    end
  end

  // output generators
  // Each edge is due at an absolute time, so that a half period that does not
  // fit the time precision (4.1667 ns at 120 MHz) rounds per edge and the
  // rounding never adds up into a frequency error.
  real edge_clkop, edge_clkos, edge_clkos2, edge_clkos3;

  function automatic real output_offset(int divider, int cphase, int fphase);
    real offset;
    offset = ((cphase + fphase / 8.0) - (CLKOP_CPHASE + CLKOP_FPHASE / 8.0)) * vco_period();
    while (offset < 0.0)
      offset = offset + divider * vco_period();
    return offset;
  endfunction

  initial if (CLKOP_ENABLE == "ENABLED") begin
    wait (input_period > 0.0);
    edge_clkop = $realtime;
    forever begin
      CLKOP = !RST;
      edge_clkop = edge_clkop + CLKOP_DIV * vco_period() / 2.0;
      #(edge_clkop - $realtime);
      CLKOP = 1'b0;
      edge_clkop = edge_clkop + CLKOP_DIV * vco_period() / 2.0;
      #(edge_clkop - $realtime);
    end
  end

  initial if (CLKOS_ENABLE == "ENABLED") begin
    wait (input_period > 0.0);
    #(output_offset(CLKOS_DIV, CLKOS_CPHASE, CLKOS_FPHASE));
    edge_clkos = $realtime;
    forever begin
      CLKOS = !RST;
      edge_clkos = edge_clkos + CLKOS_DIV * vco_period() / 2.0;
      #(edge_clkos - $realtime);
      CLKOS = 1'b0;
      edge_clkos = edge_clkos + CLKOS_DIV * vco_period() / 2.0;
      #(edge_clkos - $realtime);
    end
  end

  initial if (CLKOS2_ENABLE == "ENABLED") begin
    wait (input_period > 0.0);
    #(output_offset(CLKOS2_DIV, CLKOS2_CPHASE, CLKOS2_FPHASE));
    edge_clkos2 = $realtime;
    forever begin
      CLKOS2 = !RST;
      edge_clkos2 = edge_clkos2 + CLKOS2_DIV * vco_period() / 2.0;
      #(edge_clkos2 - $realtime);
      CLKOS2 = 1'b0;
      edge_clkos2 = edge_clkos2 + CLKOS2_DIV * vco_period() / 2.0;
      #(edge_clkos2 - $realtime);
    end
  end

  initial if (CLKOS3_ENABLE == "ENABLED") begin
    wait (input_period > 0.0);
    #(output_offset(CLKOS3_DIV, CLKOS3_CPHASE, CLKOS3_FPHASE));
    edge_clkos3 = $realtime;
    forever begin
      CLKOS3 = !RST;
      edge_clkos3 = edge_clkos3 + CLKOS3_DIV * vco_period() / 2.0;
      #(edge_clkos3 - $realtime);
      CLKOS3 = 1'b0;
      edge_clkos3 = edge_clkos3 + CLKOS3_DIV * vco_period() / 2.0;
      #(edge_clkos3 - $realtime);
    end
  end

endmodule
