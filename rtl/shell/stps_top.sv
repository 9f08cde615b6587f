// Searcher device top level: the shell around the variant's core
// The flow synthesizes the two modules apart and stitches their netlists
// under this module, so it must stay plain wiring.
module stps_top #(
  parameter int VARIANT = 0,
  // 10 ms at 125 MHz; testbenches shorten it
  parameter int PHY_RESET_CYCLES = 1250000,
  // testbenches also run the shallowest legal depths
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

  output logic [3:0]  status_led
);

  // shell to core
  logic         clk_core, clk_finger, rst_finger;
  logic [3:0]   rst_core_unit;
  logic         sample_strobe, time_loaded;
  logic [31:0]  aligned_time, sample_time;
  logic [2:0]   aligned_frame;
  logic [16:0]  aligned_index;
  logic [191:0] aligned_sample;
  logic [1:0]   aligned_blanked;
  logic [5:0]   latency;
  logic         retime;
  logic         core_reg_valid, core_reg_write, core_reg_done;
  logic [15:0]  core_reg_addr;
  logic [31:0]  core_reg_wdata, core_reg_rdata, core_reg_aux;
  logic [2:0]   core_reg_status;
  logic         report_valid, report_ready, report_last;
  logic [31:0]  report_data;
  logic         dump_valid, dump_ready, dump_last;
  logic [31:0]  dump_data;
  logic         dump_truncated;
  logic         soft_valid, soft_last, soft_fault;
  logic [31:0]  soft_data;
  logic [7:0]   variant_id;

  stps_shell #(
    .PHY_RESET_CYCLES   (PHY_RESET_CYCLES),
    .GROUP_RESET_STAGES (GROUP_RESET_STAGES),
    .RGMII_RX_STAGES    (RGMII_RX_STAGES)
  ) base (
    .ref_clk_10m     (ref_clk_10m),
    .board_reset_n   (board_reset_n),
    .lvds0_clk_p     (lvds0_clk_p),
    .lvds0_frame_p   (lvds0_frame_p),
    .lvds0_data_p    (lvds0_data_p),
    .lvds1_clk_p     (lvds1_clk_p),
    .lvds1_frame_p   (lvds1_frame_p),
    .lvds1_data_p    (lvds1_data_p),
    .rgmii_rxc       (rgmii_rxc),
    .rgmii_rx_ctl    (rgmii_rx_ctl),
    .rgmii_rxd       (rgmii_rxd),
    .rgmii_txc       (rgmii_txc),
    .rgmii_tx_ctl    (rgmii_tx_ctl),
    .rgmii_txd       (rgmii_txd),
    .mdc             (mdc),
    .mdio            (mdio),
    .phy_reset_n     (phy_reset_n),
    .sdram_clk       (sdram_clk),
    .sdram_cke       (sdram_cke),
    .sdram_cs_n      (sdram_cs_n),
    .sdram_ras_n     (sdram_ras_n),
    .sdram_cas_n     (sdram_cas_n),
    .sdram_we_n      (sdram_we_n),
    .sdram_ba        (sdram_ba),
    .sdram_addr      (sdram_addr),
    .sdram_dqm       (sdram_dqm),
    .sdram_dq        (sdram_dq),
    .status_led      (status_led),
    .clk_core        (clk_core),
    .rst_core_unit   (rst_core_unit),
    .clk_finger      (clk_finger),
    .rst_finger      (rst_finger),
    .sample_strobe   (sample_strobe),
    .aligned_time    (aligned_time),
    .aligned_frame   (aligned_frame),
    .aligned_index   (aligned_index),
    .aligned_sample  (aligned_sample),
    .aligned_blanked (aligned_blanked),
    .time_loaded     (time_loaded),
    .sample_time     (sample_time),
    .latency         (latency),
    .retime          (retime),
    .core_reg_valid  (core_reg_valid),
    .core_reg_write  (core_reg_write),
    .core_reg_addr   (core_reg_addr),
    .core_reg_wdata  (core_reg_wdata),
    .core_reg_done   (core_reg_done),
    .core_reg_status (core_reg_status),
    .core_reg_rdata  (core_reg_rdata),
    .core_reg_aux    (core_reg_aux),
    .report_valid    (report_valid),
    .report_ready    (report_ready),
    .report_data     (report_data),
    .report_last     (report_last),
    .dump_valid      (dump_valid),
    .dump_ready      (dump_ready),
    .dump_data       (dump_data),
    .dump_last       (dump_last),
    .dump_truncated  (dump_truncated),
    .soft_valid      (soft_valid),
    .soft_data       (soft_data),
    .soft_last       (soft_last),
    .soft_fault      (soft_fault),
    .variant_id      (variant_id)
  );

  stps_core #(
    .VARIANT (VARIANT)
  ) core (
    .clk_core        (clk_core),
    .rst_core        (rst_core_unit),
    .clk_finger      (clk_finger),
    .rst_finger      (rst_finger),
    .sample_strobe   (sample_strobe),
    .aligned_time    (aligned_time),
    .aligned_frame   (aligned_frame),
    .aligned_index   (aligned_index),
    .aligned_sample  (aligned_sample),
    .aligned_blanked (aligned_blanked),
    .time_loaded     (time_loaded),
    .sample_time     (sample_time),
    .latency         (latency),
    .retime          (retime),
    .reg_valid       (core_reg_valid),
    .reg_write       (core_reg_write),
    .reg_addr        (core_reg_addr),
    .reg_wdata       (core_reg_wdata),
    .reg_done        (core_reg_done),
    .reg_status      (core_reg_status),
    .reg_rdata       (core_reg_rdata),
    .reg_aux         (core_reg_aux),
    .report_valid    (report_valid),
    .report_ready    (report_ready),
    .report_data     (report_data),
    .report_last     (report_last),
    .dump_valid      (dump_valid),
    .dump_ready      (dump_ready),
    .dump_data       (dump_data),
    .dump_last       (dump_last),
    .dump_truncated  (dump_truncated),
    .soft_valid      (soft_valid),
    .soft_data       (soft_data),
    .soft_last       (soft_last),
    .soft_fault      (soft_fault),
    .variant_id      (variant_id)
  );

endmodule
