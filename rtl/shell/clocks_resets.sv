// PLLs and the per-domain resets.
// Both PLLs run from the 10 MHz reference with a 5 MHz phase detector. Every
// domain reset is asserted asynchronously and released on its own clock, and
// each can be requested alone through the RESET register.
module clocks_resets #(
  parameter int GROUP_RESET_STAGES = 5
) (
  input  logic       ref_clk_10m,
  input  logic       board_reset_n,
  input  logic [1:0] clk_rx,
  input  logic       clk_eth_rx,
  input  logic [1:0] rx_clock_present,
  input  logic [6:0] reset_request,

  output logic       clk_core,
  output logic       clk_finger,
  output logic       clk_sys,
  output logic       clk_sdram,
  output logic       clk_sdram_pin,
  output logic       pll_core_locked,
  output logic       pll_sys_locked,

  output logic [1:0] rst_rx,
  output logic       rst_core,
  output logic [3:0] rst_core_unit,
  output logic       rst_finger,
  output logic       rst_sdram,
  output logic       rst_sdram_pins,
  output logic       rst_sys,
  output logic       rst_eth_rx
);

  // RESET register bits
  localparam int RESET_RX0 = 0;
  localparam int RESET_RX1 = 1;
  localparam int RESET_CORE = 2;
  localparam int RESET_FINGER = 3;
  localparam int RESET_SDRAM = 4;
  localparam int RESET_SYS = 5;
  localparam int RESET_ETH_RX = 6;

  // PLL A: 10 MHz / 2 x 24 x 4 = VCO 480 MHz, 120 and 80 MHz out
  logic pll_core_clkos2, pll_core_clkos3, pll_core_intlock, pll_core_refclk, pll_core_intfb;

  EHXPLLL #(
    .CLKI_DIV      (2),
    .CLKFB_DIV     (24),
    .FEEDBK_PATH   ("CLKOP"),
    .CLKOP_ENABLE  ("ENABLED"),
    .CLKOP_DIV     (4),
    .CLKOP_CPHASE  (3),
    .CLKOP_FPHASE  (0),
    .CLKOS_ENABLE  ("ENABLED"),
    .CLKOS_DIV     (6),
    .CLKOS_CPHASE  (5),
    .CLKOS_FPHASE  (0)
  ) pll_core (
    .CLKI         (ref_clk_10m),
    .CLKFB        (clk_core),
    .PHASESEL1    (1'b0),
    .PHASESEL0    (1'b0),
    .PHASEDIR     (1'b0),
    .PHASESTEP    (1'b0),
    .PHASELOADREG (1'b0),
    .STDBY        (1'b0),
    .PLLWAKESYNC  (1'b0),
    .RST          (1'b0),
    .ENCLKOP      (1'b1),
    .ENCLKOS      (1'b1),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0),
    .CLKOP        (clk_core),
    .CLKOS        (clk_finger),
    .CLKOS2       (pll_core_clkos2),
    .CLKOS3       (pll_core_clkos3),
    .LOCK         (pll_core_locked),
    .INTLOCK      (pll_core_intlock),
    .REFCLK       (pll_core_refclk),
    .CLKINTFB     (pll_core_intfb)
  );

  // PLL B: 10 MHz / 2 x 25 x 4 = VCO 500 MHz, 125 and 100 MHz out. CLKOS2 is
  // the SDRAM pin clock, 2.5 VCO cycles (180 degrees) behind CLKOS.
  logic pll_sys_clkos3, pll_sys_intlock, pll_sys_refclk, pll_sys_intfb;

  EHXPLLL #(
    .CLKI_DIV      (2),
    .CLKFB_DIV     (25),
    .FEEDBK_PATH   ("CLKOP"),
    .CLKOP_ENABLE  ("ENABLED"),
    .CLKOP_DIV     (4),
    .CLKOP_CPHASE  (3),
    .CLKOP_FPHASE  (0),
    .CLKOS_ENABLE  ("ENABLED"),
    .CLKOS_DIV     (5),
    .CLKOS_CPHASE  (4),
    .CLKOS_FPHASE  (0),
    .CLKOS2_ENABLE ("ENABLED"),
    .CLKOS2_DIV    (5),
    .CLKOS2_CPHASE (6),
    .CLKOS2_FPHASE (4)
  ) pll_sys (
    .CLKI         (ref_clk_10m),
    .CLKFB        (clk_sys),
    .PHASESEL1    (1'b0),
    .PHASESEL0    (1'b0),
    .PHASEDIR     (1'b0),
    .PHASESTEP    (1'b0),
    .PHASELOADREG (1'b0),
    .STDBY        (1'b0),
    .PLLWAKESYNC  (1'b0),
    .RST          (1'b0),
    .ENCLKOP      (1'b1),
    .ENCLKOS      (1'b1),
    .ENCLKOS2     (1'b1),
    .ENCLKOS3     (1'b0),
    .CLKOP        (clk_sys),
    .CLKOS        (clk_sdram),
    .CLKOS2       (clk_sdram_pin),
    .CLKOS3       (pll_sys_clkos3),
    .LOCK         (pll_sys_locked),
    .INTLOCK      (pll_sys_intlock),
    .REFCLK       (pll_sys_refclk),
    .CLKINTFB     (pll_sys_intfb)
  );

  // reset sources per domain
  logic board_reset;

  assign board_reset = !board_reset_n;

  reset_sync #(.STAGES(GROUP_RESET_STAGES)) sync_rx0 (
    .clk       (clk_rx[0]),
    .rst_async (board_reset || reset_request[RESET_RX0] || !rx_clock_present[0]),
    .rst       (rst_rx[0])
  );

  reset_sync #(.STAGES(GROUP_RESET_STAGES)) sync_rx1 (
    .clk       (clk_rx[1]),
    .rst_async (board_reset || reset_request[RESET_RX1] || !rx_clock_present[1]),
    .rst       (rst_rx[1])
  );

  // one copy for the shell and one for each group of core units
  reset_sync #(.COPIES(5)) sync_core (
    .clk       (clk_core),
    .rst_async (board_reset || reset_request[RESET_CORE] || !pll_core_locked),
    .rst       ({rst_core_unit, rst_core})
  );

  reset_sync sync_finger (
    .clk       (clk_finger),
    .rst_async (board_reset || reset_request[RESET_FINGER] || !pll_core_locked),
    .rst       (rst_finger)
  );

  // one copy for the controller and one beside the SDRAM pins
  reset_sync #(.COPIES(2)) sync_sdram (
    .clk       (clk_sdram),
    .rst_async (board_reset || reset_request[RESET_SDRAM] || !pll_sys_locked),
    .rst       ({rst_sdram_pins, rst_sdram})
  );

  reset_sync sync_sys (
    .clk       (clk_sys),
    .rst_async (board_reset || reset_request[RESET_SYS] || !pll_sys_locked),
    .rst       (rst_sys)
  );

  reset_sync sync_eth_rx (
    .clk       (clk_eth_rx),
    .rst_async (board_reset || reset_request[RESET_ETH_RX]),
    .rst       (rst_eth_rx)
  );

endmodule
