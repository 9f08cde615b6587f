// Shell of the searcher: pins, clocks and resets, receivers and alignment,
// Ethernet with the register endpoint, and the SDRAM snapshot. Nothing here
// depends on the variant, so one netlist and one placement of this module
// serve both variants (doc/floorplan.rst). The core's register value for
// VARIANT comes in on variant_id.
module stps_shell #(
  // 10 ms at 125 MHz; testbenches shorten it
  parameter int PHY_RESET_CYCLES = 1250000,
  parameter int GROUP_RESET_STAGES = 5,
  parameter int RGMII_RX_STAGES = 2
) (
  input  logic        ref_clk_10m,
  input  logic        board_reset_n,

  input  logic        lvds0_clk_p,
  input  logic        lvds0_frame_p,
  input  logic [3:0]  lvds0_data_p,
  input  logic        lvds1_clk_p,
  input  logic        lvds1_frame_p,
  input  logic [3:0]  lvds1_data_p,

  input  logic        rgmii_rxc,
  input  logic        rgmii_rx_ctl,
  input  logic [3:0]  rgmii_rxd,
  output logic        rgmii_txc,
  output logic        rgmii_tx_ctl,
  output logic [3:0]  rgmii_txd,
  output logic        mdc,
  inout  wire         mdio,
  output logic        phy_reset_n,

  output logic        sdram_clk,
  output logic        sdram_cke,
  output logic        sdram_cs_n,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic [1:0]  sdram_ba,
  output logic [12:0] sdram_addr,
  output logic [3:0]  sdram_dqm,
  inout  wire  [31:0] sdram_dq,

  output logic [3:0]  status_led,

  // core side
  output logic         clk_core,
  output logic [3:0]   rst_core_unit,
  output logic         clk_finger,
  output logic         rst_finger,
  output logic         sample_strobe,
  output logic [31:0]  aligned_time,
  output logic [2:0]   aligned_frame,
  output logic [16:0]  aligned_index,
  output logic [191:0] aligned_sample,
  output logic [1:0]   aligned_blanked,
  output logic         time_loaded,
  output logic [31:0]  sample_time,
  input  logic [5:0]   latency,
  input  logic         retime,
  output logic         core_reg_valid,
  output logic         core_reg_write,
  output logic [15:0]  core_reg_addr,
  output logic [31:0]  core_reg_wdata,
  input  logic         core_reg_done,
  input  logic [2:0]   core_reg_status,
  input  logic [31:0]  core_reg_rdata,
  input  logic [31:0]  core_reg_aux,
  input  logic         report_valid,
  output logic         report_ready,
  input  logic [31:0]  report_data,
  input  logic         report_last,
  input  logic         dump_valid,
  output logic         dump_ready,
  input  logic [31:0]  dump_data,
  input  logic         dump_last,
  input  logic         dump_truncated,
  input  logic         soft_valid,
  input  logic [31:0]  soft_data,
  input  logic         soft_last,
  input  logic         soft_fault,
  input  logic [7:0]   variant_id
);

  // clocks and resets
  logic       clk_sys, clk_sdram, clk_sdram_pin;
  logic       pll_core_locked, pll_sys_locked;
  logic [1:0] rst_rx;
  logic       rst_core, rst_sdram, rst_sdram_pins, rst_sys, rst_eth_rx;
  logic [1:0] clock_present;
  logic [6:0] reset_request;

  clocks_resets #(.GROUP_RESET_STAGES(GROUP_RESET_STAGES)) clocks (
    .ref_clk_10m      (ref_clk_10m),
    .board_reset_n    (board_reset_n),
    .clk_rx           ({lvds1_clk_p, lvds0_clk_p}),
    .clk_eth_rx       (rgmii_rxc),
    .rx_clock_present (clock_present),
    .reset_request    (reset_request),
    .clk_core         (clk_core),
    .clk_finger       (clk_finger),
    .clk_sys          (clk_sys),
    .clk_sdram        (clk_sdram),
    .clk_sdram_pin    (clk_sdram_pin),
    .pll_core_locked  (pll_core_locked),
    .pll_sys_locked   (pll_sys_locked),
    .rst_rx           (rst_rx),
    .rst_core         (rst_core),
    .rst_core_unit    (rst_core_unit),
    .rst_finger       (rst_finger),
    .rst_sdram        (rst_sdram),
    .rst_sdram_pins   (rst_sdram_pins),
    .rst_sys          (rst_sys),
    .rst_eth_rx       (rst_eth_rx)
  );

  // receivers and alignment
  logic [1:0]       group_locked, group_joined, clock_lost, frame_lost, slip;

  rx_align receive (
    .clk_rx          ({lvds1_clk_p, lvds0_clk_p}),
    .rst_rx          (rst_rx),
    .frame_pin       ({lvds1_frame_p, lvds0_frame_p}),
    .data_pins       ({lvds1_data_p, lvds0_data_p}),
    .clk_core        (clk_core),
    .rst_core        (rst_core),
    .latency         (latency),
    .retime          (retime),
    .sample_strobe   (sample_strobe),
    .aligned_time    (aligned_time),
    .aligned_frame   (aligned_frame),
    .aligned_index   (aligned_index),
    .aligned_sample  (aligned_sample),
    .aligned_blanked (aligned_blanked),
    .time_loaded     (time_loaded),
    .sample_time     (sample_time),
    .group_locked    (group_locked),
    .group_joined    (group_joined),
    .clock_present   (clock_present),
    .clock_lost      (clock_lost),
    .frame_lost      (frame_lost),
    .slip            (slip)
  );

  // status and sticky events, in STATUS and STICKY bit order
  logic [6:0] status_bits;
  logic [8:0] sticky_set_core, sticky_set_sys;
  logic       pll_core_locked_sys, pll_core_locked_seen, pll_core_unlock;
  logic       link_up, report_overflow;

  assign status_bits = {time_loaded, pll_sys_locked, pll_core_locked, clock_present, group_locked};
  assign sticky_set_core = {dump_truncated, 2'b00, slip, frame_lost, clock_lost};
  assign sticky_set_sys = {2'b00, pll_core_unlock, 6'd0};

  sync_bits sync_pll_core (.clk(clk_sys), .d(pll_core_locked), .q(pll_core_locked_sys));

  always_ff @(posedge clk_sys) begin
    pll_core_locked_seen <= pll_core_locked_sys;
    pll_core_unlock <= pll_core_locked_seen && !pll_core_locked_sys && !rst_sys;
  end

  // Ethernet, registers and PHY management
  logic mdio_out, mdio_oe, mdio_in;
  logic        bus_valid, bus_done;
  logic        shell_reg_valid, shell_reg_write;
  logic [15:0] shell_reg_addr;
  logic [21:0] shell_reg_wdata;
  logic [2:0]  bus_status;
  logic [31:0] bus_rdata, bus_aux;
  logic        snapshot_valid, snapshot_last, snapshot_ready;
  logic [31:0] snapshot_data;

  eth_unit #(
    .PHY_RESET_CYCLES (PHY_RESET_CYCLES),
    .RGMII_RX_STAGES  (RGMII_RX_STAGES)
  ) ethernet (
    .clk_sys         (clk_sys),
    .rst_sys         (rst_sys),
    .clk_eth_rx      (rgmii_rxc),
    .rst_eth_rx      (rst_eth_rx),
    .clk_core        (clk_core),
    .rst_core        (rst_core),
    .clk_finger      (clk_finger),
    .rst_finger      (rst_finger),
    .rgmii_rxd       (rgmii_rxd),
    .rgmii_rx_ctl    (rgmii_rx_ctl),
    .rgmii_txc       (rgmii_txc),
    .rgmii_txd       (rgmii_txd),
    .rgmii_tx_ctl    (rgmii_tx_ctl),
    .mdc             (mdc),
    .mdio_out        (mdio_out),
    .mdio_oe         (mdio_oe),
    .mdio_in         (mdio_in),
    .phy_reset_n     (phy_reset_n),
    .core_reg_valid  (bus_valid),
    .core_reg_write  (core_reg_write),
    .core_reg_addr   (core_reg_addr),
    .core_reg_wdata  (core_reg_wdata),
    .core_reg_done   (bus_done),
    .core_reg_status (bus_status),
    .core_reg_rdata  (bus_rdata),
    .core_reg_aux    (bus_aux),
    .shell_reg_valid (shell_reg_valid),
    .shell_reg_write (shell_reg_write),
    .shell_reg_addr  (shell_reg_addr),
    .shell_reg_wdata (shell_reg_wdata),
    .report_valid    (report_valid),
    .report_data     (report_data),
    .report_last     (report_last),
    .report_ready    (report_ready),
    .report_overflow (report_overflow),
    .dump_valid      (dump_valid),
    .dump_data       (dump_data),
    .dump_last       (dump_last),
    .dump_ready      (dump_ready),
    .snapshot_valid  (snapshot_valid),
    .snapshot_data   (snapshot_data),
    .snapshot_last   (snapshot_last),
    .snapshot_ready  (snapshot_ready),
    .soft_valid      (soft_valid),
    .soft_data       (soft_data),
    .soft_last       (soft_last),
    .soft_fault      (soft_fault),
    .variant_id      (variant_id),
    .status_bits     (status_bits),
    .sticky_set_core (sticky_set_core),
    .sticky_set_sys  (sticky_set_sys),
    .reset_request   (reset_request),
    .link_up         (link_up)
  );

  assign mdio = mdio_oe ? mdio_out : 1'bz;
  assign mdio_in = mdio;

  // snapshot registers, taken off the core register bus
  logic        capture_start, capture_stop, readout_start, command_ready;
  logic [21:0] capture_samples, snapshot_samples;
  logic        snapshot_ready_flag, snapshot_busy, snapshot_capturing, snapshot_reading;
  logic        snapshot_stored, snapshot_overflow, snapshot_cut;
  logic [31:0] snapshot_start_time;

  snapshot_regs snapshot_registers (
    .clk                 (clk_core),
    .rst                 (rst_core),
    .bus_valid           (bus_valid),
    .bus_write           (core_reg_write),
    .bus_addr            (core_reg_addr),
    .bus_wdata           (core_reg_wdata),
    .bus_done            (bus_done),
    .bus_status          (bus_status),
    .bus_rdata           (bus_rdata),
    .bus_aux             (bus_aux),
    .copy_valid          (shell_reg_valid),
    .copy_write          (shell_reg_write),
    .copy_addr           (shell_reg_addr),
    .copy_wdata          (shell_reg_wdata),
    .core_valid          (core_reg_valid),
    .core_done           (core_reg_done),
    .core_status         (core_reg_status),
    .core_rdata          (core_reg_rdata),
    .core_aux            (core_reg_aux),
    .capture_start       (capture_start),
    .capture_samples     (capture_samples),
    .capture_stop        (capture_stop),
    .readout_start       (readout_start),
    .command_ready       (command_ready),
    .snapshot_ready      (snapshot_ready_flag),
    .snapshot_busy       (snapshot_busy),
    .snapshot_capturing  (snapshot_capturing),
    .snapshot_reading    (snapshot_reading),
    .snapshot_stored     (snapshot_stored),
    .snapshot_overflow   (snapshot_overflow),
    .snapshot_cut        (snapshot_cut),
    .snapshot_start_time (snapshot_start_time),
    .snapshot_samples    (snapshot_samples)
  );

  // SDRAM snapshot, taking the strobes that the core takes
  logic        sdram_cke_out, sdram_cs_n_out, sdram_ras_n_out, sdram_cas_n_out, sdram_we_n_out;
  logic [1:0]  sdram_ba_out;
  logic [12:0] sdram_addr_out;
  logic [3:0]  sdram_dqm_out;
  logic [31:0] sdram_dq_out, sdram_dq_in;
  logic        sdram_dq_drive;

  sdram_snapshot snapshot (
    .clk_core            (clk_core),
    .rst_core            (rst_core),
    .sample_strobe       (sample_strobe && time_loaded),
    .aligned_time        (aligned_time),
    .aligned_sample      (aligned_sample),
    .capture_start       (capture_start),
    .capture_samples     (capture_samples),
    .capture_stop        (capture_stop),
    .readout_start       (readout_start),
    .command_ready       (command_ready),
    .snapshot_ready      (snapshot_ready_flag),
    .snapshot_busy       (snapshot_busy),
    .snapshot_capturing  (snapshot_capturing),
    .snapshot_reading    (snapshot_reading),
    .snapshot_stored     (snapshot_stored),
    .snapshot_overflow   (snapshot_overflow),
    .snapshot_cut        (snapshot_cut),
    .snapshot_start_time (snapshot_start_time),
    .snapshot_samples    (snapshot_samples),
    .clk_sdram           (clk_sdram),
    .rst_sdram           (rst_sdram),
    .cke                 (sdram_cke_out),
    .cs_n                (sdram_cs_n_out),
    .ras_n               (sdram_ras_n_out),
    .cas_n               (sdram_cas_n_out),
    .we_n                (sdram_we_n_out),
    .ba                  (sdram_ba_out),
    .addr                (sdram_addr_out),
    .dqm                 (sdram_dqm_out),
    .dq_out              (sdram_dq_out),
    .dq_drive            (sdram_dq_drive),
    .dq_in               (sdram_dq_in),
    .clk_sys             (clk_sys),
    .rst_sys             (rst_sys),
    .readout_valid       (snapshot_valid),
    .readout_data        (snapshot_data),
    .readout_last        (snapshot_last),
    .readout_ready       (snapshot_ready)
  );

  sdram_io sdram (
    .clk_sdram     (clk_sdram),
    .rst_sdram     (rst_sdram_pins),
    .clk_sdram_pin (clk_sdram_pin),
    .cke           (sdram_cke_out),
    .cs_n          (sdram_cs_n_out),
    .ras_n         (sdram_ras_n_out),
    .cas_n         (sdram_cas_n_out),
    .we_n          (sdram_we_n_out),
    .ba            (sdram_ba_out),
    .addr          (sdram_addr_out),
    .dqm           (sdram_dqm_out),
    .dq_out        (sdram_dq_out),
    .dq_drive      (sdram_dq_drive),
    .dq_in         (sdram_dq_in),
    .sdram_clk     (sdram_clk),
    .sdram_cke     (sdram_cke),
    .sdram_cs_n    (sdram_cs_n),
    .sdram_ras_n   (sdram_ras_n),
    .sdram_cas_n   (sdram_cas_n),
    .sdram_we_n    (sdram_we_n),
    .sdram_ba      (sdram_ba),
    .sdram_addr    (sdram_addr),
    .sdram_dqm     (sdram_dqm),
    .sdram_dq      (sdram_dq)
  );

  // LEDs: group 0 aligned, group 1 aligned, link, fault
  logic [3:0] led_sync;

  sync_bits #(.WIDTH(4)) sync_leds (
    .clk (clk_sys),
    .d   ({!(pll_core_locked && pll_sys_locked && group_joined == 2'b11), link_up, group_joined}),
    .q   (led_sync)
  );

  always_ff @(posedge clk_sys)
    status_led <= led_sync;

endmodule
