// Timing harness for the receive path on its real pins. The wide core-side
// outputs are folded into the LED pins so that nothing is optimized away.
module rx_align_timing (
  input  logic       ref_clk_10m,
  input  logic       board_reset_n,
  input  logic       lvds0_clk_p,
  input  logic       lvds0_frame_p,
  input  logic [3:0] lvds0_data_p,
  input  logic       lvds1_clk_p,
  input  logic       lvds1_frame_p,
  input  logic [3:0] lvds1_data_p,
  input  logic       rgmii_rxc,
  input  logic       rgmii_rx_ctl,
  input  logic [3:0] rgmii_rxd,
  output logic [3:0] status_led
);

  logic       clk_core, clk_finger, clk_sys, clk_sdram, clk_sdram_pin;
  logic       pll_core_locked, pll_sys_locked;
  logic [1:0] rst_rx, clock_present;
  logic       rst_core, rst_finger, rst_sdram, rst_sys, rst_eth_rx;
  logic [3:0] rst_core_unit;

  clocks_resets clocks (
    .ref_clk_10m      (ref_clk_10m),
    .board_reset_n    (board_reset_n),
    .clk_rx           ({lvds1_clk_p, lvds0_clk_p}),
    .clk_eth_rx       (rgmii_rxc),
    .rx_clock_present (clock_present),
    .reset_request    ({rgmii_rxd, 3'd0}),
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
    .rst_sdram_pins   (),
    .rst_sys          (rst_sys),
    .rst_eth_rx       (rst_eth_rx)
  );

  // latency and RETIME from a pin, as a register would drive them
  logic [5:0] latency;
  logic       retime, setting;

  sync_bits sync_setting (.clk(clk_core), .d(rgmii_rx_ctl), .q(setting));

  always_ff @(posedge clk_core) begin
    retime <= setting && latency == 6'd40;
    if (rst_core)
      latency <= 6'd16;
    else if (setting)
      latency <= latency + 6'd1;
  end

  logic             sample_strobe, time_loaded;
  logic [31:0]      aligned_time, sample_time;
  logic [2:0]       aligned_frame;
  logic [16:0]      aligned_index;
  logic [8*24-1:0]  aligned_sample;
  logic [1:0]       aligned_blanked;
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

  always_ff @(posedge clk_core) begin
    status_led[0] <= ^aligned_sample[95:0] ^ sample_strobe;
    status_led[1] <= ^aligned_sample[191:96] ^ ^aligned_blanked;
    status_led[2] <= ^{aligned_time, aligned_frame, aligned_index, sample_time, time_loaded};
    status_led[3] <= ^{group_locked, group_joined, clock_lost, frame_lost, slip, pll_sys_locked,
                       rst_finger, rst_sdram, rst_sys, rst_eth_rx};
  end

endmodule
