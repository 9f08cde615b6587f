// Shell receive path testbench, one scenario per run (+test=name)
`timescale 1ns / 1ps
module tb_shell;

  import stps_pkg::*;

  // clocks, resets and front ends
  logic       ref_clk = 1'b0;
  bit         ref_running = 1'b1;
  logic       eth_clk = 1'b0;
  logic       board_reset_n = 1'b0;
  logic [6:0] reset_request = '0;
  logic [5:0] latency = 6'(LATENCY_DEFAULT);
  logic       retime = 1'b0;

  initial forever begin
    #50;
    ref_clk = ref_running ? !ref_clk : 1'b0;
  end

  initial forever begin
    #4;
    eth_clk = !eth_clk;
  end

  logic [1:0]      clk_rx, frame_pin;
  logic [1:0][3:0] data_pins;

  frontend #(.GROUP(0)) fe0 (.clk_pin(clk_rx[0]), .frame_pin(frame_pin[0]), .data_pins(data_pins[0]));
  frontend #(.GROUP(1)) fe1 (.clk_pin(clk_rx[1]), .frame_pin(frame_pin[1]), .data_pins(data_pins[1]));

  logic       clk_core, clk_finger, clk_sys, clk_sdram, clk_sdram_pin;
  logic       pll_core_locked, pll_sys_locked;
  logic [1:0] rst_rx;
  logic       rst_core, rst_finger, rst_sdram, rst_sys, rst_eth_rx;
  logic [3:0] rst_core_unit;
  logic [1:0] clock_present;

  clocks_resets clocks (
    .ref_clk_10m      (ref_clk),
    .board_reset_n    (board_reset_n),
    .clk_rx           (clk_rx),
    .clk_eth_rx       (eth_clk),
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
    .rst_sdram_pins   (),
    .rst_sys          (rst_sys),
    .rst_eth_rx       (rst_eth_rx)
  );

  logic             sample_strobe, time_loaded;
  logic [31:0]      aligned_time, sample_time;
  logic [2:0]       aligned_frame;
  logic [16:0]      aligned_index;
  logic [8*24-1:0]  aligned_sample;
  logic [1:0]       aligned_blanked;
  logic [1:0]       group_locked, group_joined, clock_lost, frame_lost, slip;

  rx_align dut (
    .clk_rx          (clk_rx),
    .rst_rx          (rst_rx),
    .frame_pin       (frame_pin),
    .data_pins       (data_pins),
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

  // scoreboard
  int  errors = 0;
  int  strobes = 0;
  int  checked [2] = '{0, 0};
  int  blanked_strobes [2] = '{0, 0};
  int  clock_lost_count [2] = '{0, 0};
  int  frame_lost_count [2] = '{0, 0};
  int  slip_count [2] = '{0, 0};
  int  baseline [2] = '{-1, -1};
  int  stale [2] = '{0, 0};
  int  time_limit_ms = 5;
  logic [19:0] stale_first [2];
  logic [19:0] stale_last [2];
  bit  check_latency = 1'b1;
  bit  groups_agree = 1'b1;
  bit  have_previous = 1'b0;
  real joined_at [2] = '{-1.0, -1.0};
  logic [31:0] previous_time;
  logic [19:0] previous_stamp;

  function automatic int stamp_time(logic [19:0] stamp);
    return 100000 * int'(stamp[19:17]) + int'(stamp[16:0]);
  endfunction

  task automatic fail(string message);
    errors++;
    if (errors <= 20)
      $display("%0t ERROR %s", $time, message);
  endtask

  bit trace = 1'b0;
  logic [1:0] last_locked, last_joined;
  logic last_loaded;

  always @(posedge clk_core) begin
    if (trace && (group_locked != last_locked || group_joined != last_joined || time_loaded != last_loaded))
      $display("%0t locked %b joined %b loaded %b", $time, group_locked, group_joined, time_loaded);
    last_locked = group_locked;
    last_joined = group_joined;
    last_loaded = time_loaded;
    for (int group = 0; group < 2; group++) begin
      clock_lost_count[group] += int'(clock_lost[group]);
      frame_lost_count[group] += int'(frame_lost[group]);
      slip_count[group] += int'(slip[group]);
      if (group_joined[group] && joined_at[group] < 0.0)
        joined_at[group] = $realtime;
    end

    if (!time_loaded || rst_core)
      have_previous = 1'b0;

    // only a four-state simulator can trip this
    if (rst_core === 1'b0 && ^{sample_strobe, time_loaded, aligned_blanked, group_locked,
                               group_joined, clock_present, clock_lost, frame_lost, slip} === 1'bx)
      fail($sformatf("unknown control output %b %b %b %b %b %b %b %b %b", sample_strobe, time_loaded,
                     aligned_blanked, group_locked, group_joined, clock_present, clock_lost, frame_lost, slip));

    if (sample_strobe && time_loaded) begin
      logic [19:0] stamp;
      strobes++;
      stamp = {aligned_frame, aligned_index};

      if (aligned_time != sample_time - 32'(latency))
        fail($sformatf("aligned_time %0d with sample_time %0d and L %0d", aligned_time, sample_time, latency));
      if (have_previous && (aligned_time != previous_time + 1 || stamp != fe0.step(previous_stamp, 1)))
        fail($sformatf("time step %0d/%05x after %0d/%05x", aligned_time, stamp, previous_time, previous_stamp));
      have_previous = 1'b1;
      previous_time = aligned_time;
      previous_stamp = stamp;

      for (int group = 0; group < 2; group++) begin
        if (aligned_blanked[group]) begin
          blanked_strobes[group]++;
          if (aligned_sample[96*group +: 96] != '0)
            fail($sformatf("group %0d blanked but not zero", group));
        end else begin
          int lag;
          bit wrong, older;
          checked[group]++;

          // samples of the current epoch, or of the one before it
          wrong = 1'b0;
          older = (group == 0 ? fe0.epoch : fe1.epoch) > 0;
          for (int antenna = 0; antenna < 4; antenna++) begin
            logic [23:0] value;
            value = aligned_sample[24*(4*group + antenna) +: 24];
            if (group == 0) begin
              wrong |= value != fe0.sample_value(antenna, stamp);
              older &= value == fe0.value_in(antenna, stamp, fe0.epoch - 1);
            end else begin
              wrong |= value != fe1.sample_value(4 + antenna, stamp);
              older &= value == fe1.value_in(4 + antenna, stamp, fe1.epoch - 1);
            end
          end
          if (wrong && older) begin
            if (stale[group] == 0)
              stale_first[group] = stamp;
            stale_last[group] = stamp;
            stale[group]++;
          end else if (wrong) begin
            fail($sformatf("group %0d at stamp %05x", group, stamp));
          end

          lag = stamp_time(group == 0 ? fe0.stamp : fe1.stamp) - stamp_time(stamp);
          if (lag < 0)
            lag += 800000;
          if (baseline[group] < 0)
            baseline[group] = lag;
          else if (check_latency && lag != baseline[group])
            fail($sformatf("group %0d latency %0d, was %0d", group, lag, baseline[group]));
        end
      end
    end
  end

  // helpers
  task automatic run_us(real microseconds);
    #(microseconds * 1000.0);
  endtask

  task automatic wait_joined(int group, real limit_us);
    real start;
    start = $realtime;
    while (!group_joined[group] && $realtime - start < limit_us * 1000.0)
      #100;
    if (!group_joined[group])
      fail($sformatf("group %0d not joined within %0.0f us", group, limit_us));
  endtask

  task automatic expect_count(input logic [8*16-1:0] name, int count0, int count1, int expected0, int expected1);
    if (count0 != expected0 || count1 != expected1)
      fail($sformatf("%0s events %0d/%0d, expected %0d/%0d", name, count0, count1, expected0, expected1));
  endtask

  task automatic clear_counts();
    clock_lost_count = '{0, 0};
    frame_lost_count = '{0, 0};
    slip_count = '{0, 0};
    blanked_strobes = '{0, 0};
    checked = '{0, 0};
  endtask

  task automatic start_up();
    #2000;
    board_reset_n = 1'b1;
    wait_joined(0, 1000.0);
    wait_joined(1, 1000.0);
    $display("%0t joined at %0.1f / %0.1f us, latency %0d / %0d", $time,
             joined_at[0] / 1000.0, joined_at[1] / 1000.0, baseline[0], baseline[1]);
    run_us(20.0);
    clear_counts();
  endtask

  // scenarios
  // a plain vector, because Icarus compares string variables badly
  logic [8*16-1:0] test_name;

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "lock";
    $display("test %0s", test_name);
    trace = $test$plusargs("trace");

    case (test_name)
      // one data lane skewed by 0.9 ns, group 1 launched 1.3 ns late
      "lock": begin
        fe0.lane_skew[3] = 0.9;
        fe1.launch_delay = 1.3;
        fe1.lane_skew[1] = -0.4;
        groups_agree = 1'b0;
        fe0.stamp = 20'h0_1000;
        fe1.stamp = 20'h0_1000;
        start_up();
        run_us(100.0);
        expect_count("clock loss", clock_lost_count[0], clock_lost_count[1], 0, 0);
        expect_count("frame loss", frame_lost_count[0], frame_lost_count[1], 0, 0);
        expect_count("slip", slip_count[0], slip_count[1], 0, 0);
        expect_count("blanked", blanked_strobes[0], blanked_strobes[1], 0, 0);
      end

      // Frame 5 and index below 65,536 put 1010 in bits 19:16. The front
      // end slips its word boundary a few times, so that the receiver meets
      // the false position before the true one on some of the relocks.
      "mimic": begin
        fe0.stamp = {3'd5, 17'd200};
        fe1.stamp = {3'd5, 17'd200};
        check_latency = 1'b0;
        start_up();
        for (int slip = 1; slip <= 6; slip++) begin
          fe0.slip_bits = 3 * slip;
          fe1.slip_bits = 5 * slip % 24;
          run_us(10.0);
          joined_at = '{-1.0, -1.0};
          wait_joined(0, 1000.0);
          wait_joined(1, 1000.0);
          run_us(20.0);
        end
        expect_count("slip", slip_count[0], slip_count[1], 0, 0);
        if (frame_lost_count[0] != 6 || frame_lost_count[1] != 6)
          fail($sformatf("%0d/%0d frame losses for 6 front-end slips", frame_lost_count[0], frame_lost_count[1]));
      end

      // one flipped index bit must not disturb anything
      "index_error": begin
        fe0.stamp = 20'h2_0000;
        fe1.stamp = 20'h2_0000;
        start_up();
        fe0.error_word = fe0.word_count + 50;
        run_us(100.0);
        expect_count("frame loss", frame_lost_count[0], frame_lost_count[1], 0, 0);
        expect_count("slip", slip_count[0], slip_count[1], 0, 0);
        expect_count("blanked", blanked_strobes[0], blanked_strobes[1], 0, 0);
      end

      // the whole front end restarts its count, RETIME brings it back
      "restart": begin
        int passed [2];
        start_up();
        check_latency = 1'b0;
        fe0.jump = 12345;
        fe1.jump = 12345;
        run_us(10.0);
        passed[0] = checked[0];
        passed[1] = checked[1];
        run_us(600.0);
        if (frame_lost_count[0] < 1 || frame_lost_count[1] < 1)
          fail("count restart not seen as frame loss");
        if (slip_count[0] < 1 || slip_count[1] < 1)
          fail("count restart not flagged as slip");
        if (checked[0] != passed[0] || checked[1] != passed[1])
          fail("group passed samples after a count restart");
        @(negedge clk_core);
        retime = 1'b1;
        @(negedge clk_core);
        retime = 1'b0;
        baseline = '{-1, -1};
        check_latency = 1'b1;
        joined_at = '{-1.0, -1.0};
        wait_joined(0, 1000.0);
        wait_joined(1, 1000.0);
        clear_counts();
        run_us(100.0);
        expect_count("slip", slip_count[0], slip_count[1], 0, 0);
        expect_count("blanked", blanked_strobes[0], blanked_strobes[1], 0, 0);
      end

      // group 1 clock stops for 50 us, group 0 keeps running
      "clock_stop": begin
        real restart_time;
        start_up();
        fe1.clock_stopped = 1'b1;
        run_us(50.0);
        fe1.clock_stopped = 1'b0;
        restart_time = $realtime;
        joined_at[1] = -1.0;
        #100;
        wait_joined(1, 1000.0);
        $display("%0t group 1 rejoined %0.1f us after the clock returned",
                 $time, (joined_at[1] - restart_time) / 1000.0);
        run_us(50.0);
        expect_count("clock loss", clock_lost_count[0], clock_lost_count[1], 0, 1);
        expect_count("slip", slip_count[0], slip_count[1], 0, 0);
        if (blanked_strobes[0] != 0)
          fail("group 0 blanked while group 1 was lost");
        if (blanked_strobes[1] < 500)
          fail("group 1 not blanked during its loss");
      end

      // across a radio frame wrap and the frame number wrap at L = 40
      "wrap": begin
        latency = 6'(LATENCY_MAX);
        fe0.stamp = {3'd7, 17'(SAMPLES_PER_FRAME - 4000)};
        fe1.stamp = {3'd7, 17'(SAMPLES_PER_FRAME - 4000)};
        start_up();
        wait (time_loaded && aligned_frame == 3'd0 && aligned_index == 17'd200);
        expect_count("slip", slip_count[0], slip_count[1], 0, 0);
        expect_count("blanked", blanked_strobes[0], blanked_strobes[1], 0, 0);
      end

      // slow opposite drift stays aligned, a fast one slips group 1 alone
      "drift": begin
        fe0.ppm = 150.0;
        fe1.ppm = -150.0;
        check_latency = 1'b0;
        groups_agree = 1'b0;
        start_up();
        run_us(500.0);
        expect_count("slip", slip_count[0], slip_count[1], 0, 0);
        expect_count("blanked", blanked_strobes[0], blanked_strobes[1], 0, 0);
        fe1.ppm = 20000.0;
        run_us(400.0);
        if (slip_count[1] < 1)
          fail("fast drift of group 1 not flagged");
        if (slip_count[0] != 0)
          fail("group 0 slipped with group 1");
        if (blanked_strobes[0] != 0)
          fail("group 0 blanked by the drift of group 1");
      end

      // a reset of each receive domain alone, then of the core
      "resets": begin
        start_up();
        for (int group = 0; group < 2; group++) begin
          reset_request[group] = 1'b1;
          #200;
          reset_request[group] = 1'b0;
          joined_at[group] = -1.0;
          #1000;
          wait_joined(group, 1000.0);
          run_us(20.0);
          if (blanked_strobes[1 - group] != 0)
            fail($sformatf("group %0d blanked by a reset of group %0d", 1 - group, group));
          clear_counts();
        end
        // a core reset may move the sample phase, so only the two groups
        // must still agree with each other
        reset_request[2] = 1'b1;
        #200;
        reset_request[2] = 1'b0;
        joined_at = '{-1.0, -1.0};
        baseline = '{-1, -1};

        // RETIME in the first cycle after the core reset ends
        @(negedge rst_core);
        retime = 1'b1;
        @(posedge clk_core);
        @(negedge clk_core);
        retime = 1'b0;
        #1000;
        wait_joined(0, 1000.0);
        wait_joined(1, 1000.0);
        run_us(20.0);
        expect_count("slip", slip_count[0], slip_count[1], 0, 0);
      end

      // Group 0 stops for about one stamp period, so the entries that its
      // buffer keeps from before the stop carry the stamps the reader expects
      // when the group locks again. The front end's signal changes once the
      // group is blanked, which tells those entries from the current samples.
      "outage": begin
        real outage_us, restart_time;
        if (!$value$plusargs("outage_us=%f", outage_us))
          outage_us = 79818.0;
        time_limit_ms = 90;
        start_up();

        // The front end's clock runs a little off clk_core, so over 80 ms the
        // sample being read can move by one against the front end's count.
        check_latency = 1'b0;
        fe0.clock_stopped = 1'b1;
        run_us(1.0);
        fe0.epoch = 1;
        run_us(outage_us - 1.0);
        fe0.clock_stopped = 1'b0;
        restart_time = $realtime;
        joined_at[0] = -1.0;
        #100;
        wait_joined(0, 1000.0);
        $display("%0t group 0 rejoined %0.1f us after a stop of %0.1f us", $time,
                 (joined_at[0] - restart_time) / 1000.0, outage_us);
        run_us(50.0);
        expect_count("clock loss", clock_lost_count[0], clock_lost_count[1], 1, 0);
        expect_count("slip", slip_count[0], slip_count[1], 0, 0);
        if (blanked_strobes[1] != 0)
          fail("group 1 blanked while group 0 was lost");
      end

      // the reference stops, PLL A drops lock and the core reloads its time
      "reference": begin
        start_up();
        ref_running = 1'b0;
        wait (!pll_core_locked);
        if (!rst_core)
          #20 if (!rst_core) fail("core not reset on loss of PLL lock");
        run_us(20.0);
        ref_running = 1'b1;
        wait (pll_core_locked);
        joined_at = '{-1.0, -1.0};
        baseline = '{-1, -1};
        wait_joined(0, 1000.0);
        wait_joined(1, 1000.0);
        run_us(20.0);
      end

      default:
        fail($sformatf("unknown test %0s", test_name));
    endcase

    if (strobes == 0)
      fail("no strobes checked");
    for (int group = 0; group < 2; group++)
      if (stale[group] != 0)
        fail($sformatf("group %0d passed %0d entries written before its lock, stamps %05x to %05x",
                       group, stale[group], stale_first[group], stale_last[group]));
    if (baseline[0] != baseline[1] && groups_agree)
      fail($sformatf("groups end with latencies %0d and %0d", baseline[0], baseline[1]));
    $display("%0t %0s: %0d strobes, %0d/%0d group samples checked, %0d errors",
             $time, test_name, strobes, checked[0], checked[1], errors);
    if (errors != 0)
      $fatal(1, "FAIL %0s", test_name);
    $display("PASS %0s", test_name);
    $finish;
  end

  // a scenario that hangs fails
  initial begin
    for (int elapsed = 0; elapsed < time_limit_ms; elapsed++)
      #1ms;
    $fatal(1, "FAIL %0s: time limit", test_name);
  end

endmodule
