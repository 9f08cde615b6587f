// Four-state run of stps_top in Icarus: unknown control outputs after reset
`timescale 1ps / 1ps

module tb_four_state;

  parameter int VARIANT = 0;

  localparam logic [47:0] DEV_MAC = 48'h020000535053;
  localparam logic [47:0] HOST_MAC = 48'h020000000001;

  // pins
  logic       ref_clk_10m;
  logic       board_reset_n;
  logic       lvds0_clk_p, lvds0_frame_p;
  logic [3:0] lvds0_data_p;
  logic       lvds1_clk_p, lvds1_frame_p;
  logic [3:0] lvds1_data_p;
  logic       rgmii_rxc;
  logic       rgmii_rx_ctl;
  logic [3:0] rgmii_rxd;
  wire        rgmii_txc;
  wire        rgmii_tx_ctl;
  wire  [3:0] rgmii_txd;
  wire        mdc;
  wire        mdio;
  wire        phy_reset_n;
  wire        sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  wire  [1:0] sdram_ba;
  wire [12:0] sdram_addr;
  wire  [3:0] sdram_dqm;
  wire [31:0] sdram_dq;
  wire  [3:0] status_led;

  pullup (mdio);

  // The elaborated netlist has its parameters fixed by the flow, with the
  // PHY reset cut to 1,250 cycles as in the top-level testbench.
  stps_top dut (
      .ref_clk_10m  (ref_clk_10m),
      .board_reset_n(board_reset_n),
      .lvds0_clk_p  (lvds0_clk_p),
      .lvds0_frame_p(lvds0_frame_p),
      .lvds0_data_p (lvds0_data_p),
      .lvds1_clk_p  (lvds1_clk_p),
      .lvds1_frame_p(lvds1_frame_p),
      .lvds1_data_p (lvds1_data_p),
      .rgmii_rxc    (rgmii_rxc),
      .rgmii_rx_ctl (rgmii_rx_ctl),
      .rgmii_rxd    (rgmii_rxd),
      .rgmii_txc    (rgmii_txc),
      .rgmii_tx_ctl (rgmii_tx_ctl),
      .rgmii_txd    (rgmii_txd),
      .mdc          (mdc),
      .mdio         (mdio),
      .phy_reset_n  (phy_reset_n),
      .sdram_clk    (sdram_clk),
      .sdram_cke    (sdram_cke),
      .sdram_cs_n   (sdram_cs_n),
      .sdram_ras_n  (sdram_ras_n),
      .sdram_cas_n  (sdram_cas_n),
      .sdram_we_n   (sdram_we_n),
      .sdram_ba     (sdram_ba),
      .sdram_addr   (sdram_addr),
      .sdram_dqm    (sdram_dqm),
      .sdram_dq     (sdram_dq),
      .status_led   (status_led)
  );

  // front end
  tb_group_plain #(.GROUP(0)) group0 (
      .lvds_clk  (lvds0_clk_p),
      .lvds_frame(lvds0_frame_p),
      .lvds_data (lvds0_data_p)
  );

  tb_group_plain #(.GROUP(1)) group1 (
      .lvds_clk  (lvds1_clk_p),
      .lvds_frame(lvds1_frame_p),
      .lvds_data (lvds1_data_p)
  );

  // clocks
  initial begin
    ref_clk_10m = 1'b0;
    forever #50000 ref_clk_10m = ~ref_clk_10m;
  end

  logic rx_base = 1'b0;
  always #4000 rx_base = ~rx_base;
  assign #2000 rgmii_rxc = rx_base;

  // control outputs and core strobes
  logic [12:0] shell_pins;
  logic [25:0] sdram_pins;
  logic [11:0] core_strobes;

  assign shell_pins = {rgmii_txc, rgmii_tx_ctl, rgmii_txd, mdc, mdio, phy_reset_n, status_led};
  assign sdram_pins = {sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n,
                       sdram_ba, sdram_addr, sdram_dqm};
  assign core_strobes = {dut.rst_finger, dut.sample_strobe, dut.time_loaded, dut.core_reg_valid,
                         dut.core_reg_done, dut.report_valid, dut.report_ready, dut.dump_valid,
                         dut.dump_ready, dut.soft_valid, dut.retime, dut.soft_fault};

  // run settings, in ns
  longint release_ns = 1000;
  longint check_ns = 16000;
  longint request_ns = 22000;
  longint end_ns = 40000;
  int     errors = 0;
  int     checks = 0;
  int     tx_frames = 0;
  bit     checking = 1'b0;

  function automatic bit dq_bad(logic [31:0] dq);
    // DQ is either released on every bit or driven with known values
    return !(dq === 32'hzzzzzzzz) && (^dq === 1'bx);
  endfunction

  task automatic check_outputs(string when);
    checks++;
    if ($isunknown(shell_pins)) report("shell pins", $sformatf("%b", shell_pins), when);
    if ($isunknown(sdram_pins)) report("SDRAM pins", $sformatf("%b", sdram_pins), when);
    if ($isunknown(core_strobes)) report("core strobes", $sformatf("%b", core_strobes), when);
    if (dq_bad(sdram_dq)) report("SDRAM DQ", $sformatf("%b", sdram_dq), when);
  endtask

  task automatic report(string group, string value, string when);
    errors++;
    if (errors <= 20) $display("ERROR %0d ns unknown %s %s (%s)", $time / 1000, group, value, when);
  endtask

  // Every change is checked 1 ps later, once the delta cycles of its edge
  // have settled, so a value that is unknown for any time at all is caught.
  always @(shell_pins or sdram_pins or core_strobes or sdram_dq)
    if (checking) #1 check_outputs("on change");

  // one register read, to drive the receive, endpoint and transmit paths
  logic [7:0] frame[72];

  task automatic send_read(logic [15:0] address);
    logic [95:0] fields;
    logic [31:0] crc;
    logic [7:0] byte_out;
    fields = {8'h01, 8'h00, 16'd0, 16'd0, address, 32'd0};
    for (int i = 0; i < 7; i++) frame[i] = 8'h55;
    frame[7] = 8'hD5;
    for (int i = 0; i < 6; i++) frame[8 + i] = DEV_MAC[8*(5-i)+:8];
    for (int i = 0; i < 6; i++) frame[14 + i] = HOST_MAC[8*(5-i)+:8];
    frame[20] = 8'h88;
    frame[21] = 8'hB5;
    for (int i = 0; i < 12; i++) frame[22 + i] = fields[8*(11-i)+:8];
    for (int i = 34; i < 68; i++) frame[i] = 8'h00;

    crc = 32'hFFFFFFFF;
    for (int i = 8; i < 68; i++) begin
      crc ^= {24'd0, frame[i]};
      for (int b = 0; b < 8; b++) crc = crc[0] ? (crc >> 1) ^ 32'hEDB88320 : crc >> 1;
    end
    crc = ~crc;
    for (int i = 0; i < 4; i++) frame[68 + i] = crc[8*i+:8];

    @(posedge rx_base);
    for (int i = 0; i < 72; i++) begin
      byte_out = frame[i];
      rgmii_rxd = byte_out[3:0];
      rgmii_rx_ctl = 1'b1;
      @(negedge rx_base);
      rgmii_rxd = byte_out[7:4];
      @(posedge rx_base);
    end
    rgmii_rx_ctl = 1'b0;
    rgmii_rxd = 4'b1101;
  endtask

  always @(posedge rgmii_tx_ctl) if (checking) tx_frames++;

  initial begin
    string path;
    if ($value$plusargs("check_ns=%d", check_ns)) ;
    if ($value$plusargs("end_ns=%d", end_ns)) ;
    // The shell's own signals from 1 us before the checks start, for tracing
    // an unknown value back. Dumping them from time zero is far too slow.
    if ($value$plusargs("vcd=%s", path)) begin
      $dumpfile(path);
      $dumpvars(1, tb_four_state);
      $dumpvars(1, dut.base);
      $dumpoff;
      fork
        #((check_ns - 1000) * 1000) $dumpon;
      join_none
    end

    board_reset_n = 1'b0;
    rgmii_rx_ctl = 1'b0;
    rgmii_rxd = 4'b1101;
    #(release_ns * 1000);
    board_reset_n = 1'b1;
    $display("board reset released at %0d ns", $time / 1000);

    #((check_ns - release_ns) * 1000);
    checking = 1'b1;
    check_outputs("at check start");
    $display("checks start at %0d ns, PHY reset %b, status %b", $time / 1000, phy_reset_n, status_led);

    #((request_ns - check_ns) * 1000);
    if (phy_reset_n !== 1'b1) begin
      errors++;
      $display("ERROR %0d ns PHY still in reset, so the register request cannot be sent", $time / 1000);
    end else begin
      $display("register read of ID sent at %0d ns", $time / 1000);
      send_read(16'h0000);
    end
  end

  initial begin
    #1;
    #((end_ns * 1000) - $time);
    check_outputs("at end");
    if (tx_frames == 0) begin
      errors++;
      $display("ERROR no frame left the transmitter, so its path was not exercised");
    end
    $display("%0d checks, %0d transmitted frames, status %b at %0d ns", checks, tx_frames,
             status_led, $time / 1000);
    if (errors == 0) $display("PASS four-state variant %s", VARIANT == 1 ? "B" : "A");
    else $display("FAIL four-state variant %s: %0d unknown values", VARIANT == 1 ? "B" : "A",
                  errors);
    $finish;
  end

endmodule
