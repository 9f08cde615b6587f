// stps_top around the stitched netlist, for the top-level testbench
module stps_top #(
  parameter int VARIANT = 0,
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

  output logic [3:0]  status_led
);

  // The netlist's parameters were fixed at synthesis, so a testbench asking
  // for other values is stopped rather than run on the wrong design.
  initial
    if (VARIANT != `NETLIST_VARIANT || PHY_RESET_CYCLES != `NETLIST_PHY_RESET_CYCLES ||
        GROUP_RESET_STAGES != 5 || RGMII_RX_STAGES != 2)
      $fatal(1, "netlist built for VARIANT=%0d PHY_RESET_CYCLES=%0d, testbench asks for %0d %0d %0d %0d",
             `NETLIST_VARIANT, `NETLIST_PHY_RESET_CYCLES, VARIANT, PHY_RESET_CYCLES,
             GROUP_RESET_STAGES, RGMII_RX_STAGES);

  stps_netlist netlist (
    .ref_clk_10m, .board_reset_n,
    .lvds0_clk_p, .lvds0_frame_p, .lvds0_data_p, .lvds1_clk_p, .lvds1_frame_p, .lvds1_data_p,
    .rgmii_rxc, .rgmii_rx_ctl, .rgmii_rxd, .rgmii_txc, .rgmii_tx_ctl, .rgmii_txd,
    .mdc, .mdio, .phy_reset_n,
    .sdram_clk, .sdram_cke, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n,
    .sdram_ba, .sdram_addr, .sdram_dqm, .sdram_dq,
    .status_led
  );

  // The testbench logs allocator records, grid announcements, report
  // hand-offs, the COMMIT request and the aligned samples from inside the
  // core, and aims core resets by the engines' pass signals. Synthesis keeps
  // none of them, so they read as idle here. A case that needs the records
  // fails in the checker, and the checker leaves out the hand-off, COMMIT
  // latency and aligned-sample checks on a netlist and says so.
  netlist_core core (
    .clk_core   (netlist.clk_core),
    .sample_time(netlist.sample_time)
  );

endmodule

module netlist_core (
  input logic        clk_core,
  input logic [31:0] sample_time
);
  logic [1:0] grid_ready = '0;
  logic       commit_req = 1'b0;
  logic [3:0] rst_core = '0;
  logic         sample_strobe = 1'b0;
  logic         time_loaded = 1'b0;
  logic [31:0]  aligned_time = '0;
  logic [1:0]   aligned_blanked = '0;
  logic [191:0] aligned_sample = '0;
  netlist_detector detector ();
  for (genvar e = 0; e < 2; e++) begin : search
    netlist_engine engine ();
  end
endmodule

module netlist_engine;
  logic grid_done = 1'b0;
  logic code_go = 1'b0;
  netlist_code u_code ();
  netlist_correlator u_correlator ();
endmodule

module netlist_code;
  logic stepping = 1'b0;
endmodule

module netlist_correlator;
  logic [4:0] pass = '0;
endmodule

module netlist_detector;
  import stps_pkg::*;
  logic           record_valid = 1'b0;
  logic           record_ready = 1'b0;
  assign_record_t record = '0;
  logic           report_start = 1'b0;
  logic           engine = 1'b0;
  grid_desc_t     desc = '0;
  logic [15:0]    grid_count = '0;
endmodule
