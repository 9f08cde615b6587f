// Snapshot controller with sdram_io and the SDRAM model: capture, readout, rate and resets
`timescale 1ns / 1ps
module tb_sdram #(
  parameter int T_RCD = 2,
  parameter int T_RP = 2,
  parameter int T_RAS = 5,
  parameter int T_RC = 7,
  parameter int T_WR = 2,
  parameter int T_RRD = 2,
  parameter int T_RFC = 7,
  parameter int T_MRD = 2,
  parameter int CAS_LATENCY = 3,
  parameter int READ_LATENCY = 7,
  parameter int REFRESH_CYCLES = 750,
  parameter int POWER_UP_CYCLES = 20000,
  // board flight of the SDRAM clock out and of the read data back
  parameter real CLOCK_FLIGHT = 2.0,
  parameter real DATA_FLIGHT = 1.5
);

  // clocks
  logic clk_core = 1'b0, clk_sdram = 1'b0, clk_sdram_pin = 1'b0, clk_sys = 1'b0;

  always #4.1667 clk_core = !clk_core;
  always #5.0 clk_sdram = !clk_sdram;
  initial begin
    #5.0;
    forever #5.0 clk_sdram_pin = !clk_sdram_pin;
  end
  always #4.0 clk_sys = !clk_sys;

  logic rst_core = 1'b1, rst_sdram = 1'b1, rst_sys = 1'b1;

  // samples
  function automatic logic [23:0] antenna_sample(logic [31:0] time_stamp, int antenna);
    logic [31:0] x;
    x = (time_stamp * 32'h9E3779B1) ^ (32'(antenna) * 32'h85EBCA6B);
    x = x ^ (x >> 15);
    x = x * 32'h2C1B3C6D;
    x = x ^ (x >> 12);
    return x[23:0];
  endfunction

  // Reference packing, written bit by bit: bit j of word k of a sample is bit
  // (32k + j) mod 24 of antenna (32k + j) / 24.
  function automatic logic [31:0] expected_word(logic [31:0] start_time, int word_index);
    logic [31:0] word;
    logic [23:0] antenna_word;
    int sample, k, position;
    sample = word_index / 6;
    k = word_index % 6;
    for (int j = 0; j < 32; j++) begin
      position = 32 * k + j;
      antenna_word = antenna_sample(start_time + 32'(sample), position / 24);
      word[j] = antenna_word[position % 24];
    end
    return word;
  endfunction

  logic         sample_strobe, strobe_real, strobe_fast, saturate = 1'b0, fast = 1'b0;
  logic [2:0]   fast_phase = '0;
  logic [31:0]  aligned_time = 32'h7FFF_FF00;
  logic [191:0] aligned_sample;
  logic [3:0]   phase = '0;

  always_comb
    for (int a = 0; a < 8; a++)
      aligned_sample[24*a +: 24] = antenna_sample(aligned_time, a);

  always @(posedge clk_core) begin
    phase <= phase == 4'd11 ? 4'd0 : phase + 4'd1;
    strobe_real <= phase == 4'd10;
    fast_phase <= fast_phase == 3'd6 ? 3'd0 : fast_phase + 3'd1;
    strobe_fast <= fast_phase == 3'd6;
    if (sample_strobe)
      aligned_time <= aligned_time + 32'd1;
  end

  // In the rate test a sample is offered in every cycle that the serializer
  // can take one, so the capture FIFO never runs empty.
  assign sample_strobe = saturate ? dut.words_left == 3'd0 : fast ? strobe_fast : strobe_real;

  // commands
  logic        capture_start = 1'b0, capture_stop = 1'b0, readout_start = 1'b0;
  logic [21:0] capture_samples = '0;
  logic        command_ready, snapshot_ready, snapshot_busy, snapshot_capturing, snapshot_reading;
  logic        snapshot_stored, snapshot_overflow, snapshot_cut;
  logic [31:0] snapshot_start_time;
  logic [21:0] snapshot_samples;

  // SDRAM
  logic        cke, cs_n, ras_n, cas_n, we_n, dq_drive;
  logic [1:0]  ba;
  logic [12:0] addr;
  logic [3:0]  dqm;
  logic [31:0] dq_out, dq_in;
  wire         sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  wire  [1:0]  sdram_ba;
  wire  [12:0] sdram_addr;
  wire  [3:0]  sdram_dqm;
  wire  [31:0] sdram_dq;
  wire         model_clk;

  // readout
  logic        readout_valid, readout_last, readout_ready = 1'b1;
  logic [31:0] readout_data;

  sdram_snapshot #(
    .T_RCD           (T_RCD),
    .T_RP            (T_RP),
    .T_RAS           (T_RAS),
    .T_RC            (T_RC),
    .T_WR            (T_WR),
    .T_RRD           (T_RRD),
    .T_RFC           (T_RFC),
    .T_MRD           (T_MRD),
    .CAS_LATENCY     (CAS_LATENCY),
    .READ_LATENCY    (READ_LATENCY),
    .REFRESH_CYCLES  (REFRESH_CYCLES),
    .POWER_UP_CYCLES (POWER_UP_CYCLES)
  ) dut (
    .clk_core            (clk_core),
    .rst_core            (rst_core),
    .sample_strobe       (sample_strobe),
    .aligned_time        (aligned_time),
    .aligned_sample      (aligned_sample),
    .capture_start       (capture_start),
    .capture_samples     (capture_samples),
    .capture_stop        (capture_stop),
    .readout_start       (readout_start),
    .command_ready       (command_ready),
    .snapshot_ready      (snapshot_ready),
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
    .cke                 (cke),
    .cs_n                (cs_n),
    .ras_n               (ras_n),
    .cas_n               (cas_n),
    .we_n                (we_n),
    .ba                  (ba),
    .addr                (addr),
    .dqm                 (dqm),
    .dq_out              (dq_out),
    .dq_drive            (dq_drive),
    .dq_in               (dq_in),
    .clk_sys             (clk_sys),
    .rst_sys             (rst_sys),
    .readout_valid       (readout_valid),
    .readout_data        (readout_data),
    .readout_last        (readout_last),
    .readout_ready       (readout_ready)
  );

  sdram_io io (
    .clk_sdram     (clk_sdram),
    .rst_sdram     (rst_sdram),
    .clk_sdram_pin (clk_sdram_pin),
    .cke           (cke),
    .cs_n          (cs_n),
    .ras_n         (ras_n),
    .cas_n         (cas_n),
    .we_n          (we_n),
    .ba            (ba),
    .addr          (addr),
    .dqm           (dqm),
    .dq_out        (dq_out),
    .dq_drive      (dq_drive),
    .dq_in         (dq_in),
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

  assign #(CLOCK_FLIGHT) model_clk = sdram_clk;

  sdram_model #(.DATA_FLIGHT(DATA_FLIGHT)) model (
    .clk   (model_clk),
    .cke   (sdram_cke),
    .cs_n  (sdram_cs_n),
    .ras_n (sdram_ras_n),
    .cas_n (sdram_cas_n),
    .we_n  (sdram_we_n),
    .ba    (sdram_ba),
    .addr  (sdram_addr),
    .dqm   (sdram_dqm),
    .dq    (sdram_dq)
  );

  // results
  int failures = 0;

  task automatic fail(string what);
    failures++;
    if (failures <= 30)
      $display("FAIL %0t: %s", $time, what);
  endtask

  // readout checker on clk_sys
  int          frame_word = 0, frame_data = 0, frames = 0, words_received = 0, data_received = 0;
  int          block_expected = 0;
  logic [31:0] expect_start = '0;
  logic [21:0] expect_samples = '0;
  logic        expect_overflow = 1'b0;
  logic        checking = 1'b0;
  logic        stall_readout = 1'b0;

  task automatic expect_readout(logic [31:0] start_time, logic [21:0] samples, logic overflow);
    expect_start = start_time;
    expect_samples = samples;
    expect_overflow = overflow;
    frame_word = 0;
    frame_data = 0;
    frames = 0;
    words_received = 0;
    data_received = 0;
    block_expected = 0;
    checking = 1'b1;
  endtask

  always @(posedge clk_sys) begin
    if (stall_readout)
      readout_ready <= 1'($urandom_range(0, 1));
    else
      readout_ready <= 1'b1;

    if (readout_valid && readout_ready) begin
      int total, in_block, index;
      words_received++;
      total = 6 * int'(expect_samples);
      if (!checking)
        fail($sformatf("readout word 0x%08h with no readout expected", readout_data));
      else if (frame_word == 0 && readout_data != {8'h30, 7'd0, expect_overflow, 16'(block_expected)})
        fail($sformatf("frame %0d header word 0 is 0x%08h", block_expected, readout_data));
      else if (frame_word == 1 && readout_data != expect_start)
        fail($sformatf("frame %0d start time 0x%08h, expected 0x%08h", block_expected, readout_data,
                       expect_start));
      else if (frame_word == 2 && readout_data != 32'(expect_samples))
        fail($sformatf("frame %0d sample count %0d", block_expected, readout_data));
      else if (frame_word >= 3) begin
        index = 256 * block_expected + frame_data;
        in_block = total - 256 * block_expected < 256 ? total - 256 * block_expected : 256;
        if (index >= total)
          fail($sformatf("word %0d beyond the capture of %0d words", index, total));
        else if (readout_data != expected_word(expect_start, index))
          fail($sformatf("word %0d is 0x%08h, expected 0x%08h", index, readout_data,
                         expected_word(expect_start, index)));
        if (readout_last != (frame_data == in_block - 1))
          fail($sformatf("last flag %0d on word %0d of frame %0d", readout_last, frame_data, block_expected));
        frame_data++;
        data_received++;
      end
      if (frame_word < 3 && readout_last)
        fail("last flag on a header word");
      frame_word++;
      if (readout_last) begin
        frame_word = 0;
        frame_data = 0;
        frames++;
        block_expected++;
      end
    end
  end

  // command tasks on clk_core
  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  typedef enum {START, STOP, READOUT} command_t;

  // Inputs change 1 ns after the edge and command_ready is read there too, so
  // the bench sees the same value that the controller takes at the next edge.
  task automatic step();
    @(posedge clk_core);
    #1;
  endtask

  task automatic drive(command_t command, logic value);
    case (command)
      START: capture_start = value;
      STOP: capture_stop = value;
      default: readout_start = value;
    endcase
  endtask

  task automatic pulse(command_t command);
    step();
    while (!command_ready)
      step();
    drive(command, 1'b1);
    step();
    drive(command, 1'b0);
  endtask

  task automatic wait_idle(string what, int limit_us);
    int waited;
    waited = 0;
    @(posedge clk_core);
    while (snapshot_busy && waited < limit_us * 120) begin
      @(posedge clk_core);
      waited++;
    end
    if (snapshot_busy)
      fail($sformatf("%s not finished after %0d us", what, limit_us));
  endtask

  task automatic capture(int samples);
    capture_samples = 22'(samples);
    pulse(START);
  endtask

  task automatic check_status(string what, logic stored, logic overflow, logic cut, int samples);
    if (snapshot_stored !== stored || snapshot_overflow !== overflow || snapshot_cut !== cut)
      fail($sformatf("%s: stored %0d overflow %0d cut %0d, expected %0d %0d %0d", what, snapshot_stored,
                     snapshot_overflow, snapshot_cut, stored, overflow, cut));
    if (samples >= 0 && int'(snapshot_samples) != samples)
      fail($sformatf("%s: %0d samples, expected %0d", what, snapshot_samples, samples));
  endtask

  // capture and readout, checked word by word
  task automatic capture_and_read(string what, int samples);
    logic [31:0] command_time;
    wait_core(20);
    while (!snapshot_ready)
      @(posedge clk_core);
    command_time = aligned_time;
    capture(samples);
    wait_idle({what, " capture"}, 1000);
    check_status({what, " capture"}, 1'b1, 1'b0, 1'b0, samples);
    if (snapshot_start_time - command_time > 32'd2)
      fail($sformatf("%s: start time %0d, command at %0d", what, snapshot_start_time, command_time));
    read_back(what);
  endtask

  task automatic read_back(string what);
    expect_readout(snapshot_start_time, snapshot_samples, snapshot_overflow);
    pulse(READOUT);
    wait_idle({what, " readout"}, 2000);
    for (int i = 0; i < 20000 && data_received < 6 * int'(snapshot_samples); i++)
      @(posedge clk_sys);
    repeat (20) @(posedge clk_sys);
    if (data_received != 6 * int'(snapshot_samples) || frames != (6 * int'(snapshot_samples) + 255) / 256)
      fail($sformatf("%s: %0d words in %0d frames, expected %0d", what, data_received, frames,
                     6 * int'(snapshot_samples)));
    else
      $display("%s: %0d samples read back in %0d frames, start time 0x%08h", what, snapshot_samples,
               frames, snapshot_start_time);
    checking = 1'b0;
  endtask

  // every timer flag of the engine reads the same as a compare of its timer
  always @(posedge clk_sdram) begin
    for (int b = 0; b < 4; b++)
      if (!rst_sdram && (dut.engine.activate_free[b] != (dut.engine.activate_wait[b] == 0)
          || dut.engine.precharge_free[b] != (dut.engine.precharge_wait[b] == 0)))
        fail($sformatf("timer flag of bank %0d differs from its timer", b));
    if (!rst_sdram && (dut.engine.bank_to_bank_free != (dut.engine.bank_to_bank_wait == 0)
        || dut.engine.command_free != (dut.engine.command_wait == 0)
        || dut.engine.pipe_empty != (dut.engine.pipe_valid == 0)))
      fail("engine timer flag differs from its timer");
  end

  // the engine's copies for the bank in use and the next one, and its column and header flags
  always @(posedge clk_sdram)
    if (!rst_sdram) begin
      if (dut.engine.current_open != dut.engine.bank_open[dut.engine.bank]
          || dut.engine.current_activate_free != dut.engine.activate_free[dut.engine.bank]
          || dut.engine.current_column_free != (dut.engine.column_wait[dut.engine.bank] == 0))
        fail($sformatf("copy of bank %0d differs from its flags", dut.engine.bank));
      if (dut.engine.next_open != dut.engine.bank_open[dut.engine.next_bank]
          || dut.engine.next_activate_free != dut.engine.activate_free[dut.engine.next_bank])
        fail($sformatf("copy of next bank %0d differs from its flags", dut.engine.next_bank));
      if (dut.engine.column_last != (dut.engine.column == 9'd511))
        fail("last-column flag differs from the address");
      if (dut.engine.mode == 2'd2 && dut.engine.header_due
          != (dut.engine.block_final && !dut.engine.final_word))
        fail("header flag differs from the block counts");
    end

  // the capture side's push flags against words_left and the state (CAPTURE is 2)
  always @(posedge clk_core)
    if (!rst_core) begin
      if (dut.has_words != (dut.words_left != 3'd0))
        fail("word flag differs from words_left");
      if (dut.word_select != (dut.words_left == 3'd0 ? 6'd0 : 6'd1 << (3'd6 - dut.words_left)))
        fail("word select differs from words_left");
      if (dut.end_due && !(dut.state == 3'd2 && dut.ending))
        fail("end flag up outside the end of a capture");
    end

  // reset of clk_sdram alone; the pins must be idle throughout
  int reset_cycles = 0;

  always @(posedge clk_sdram)
    if (rst_sdram && reset_cycles > 2) begin
      if (sdram_cke !== 1'b0 || sdram_cs_n !== 1'b1 || io.dq_drive_q !== 1'b0)
        fail("SDRAM pins not idle in reset");
      if (reset_cycles > 6 && (command_ready || readout_valid))
        fail("a port is ready while clk_sdram is in reset");
    end

  task automatic reset_sdram_alone(int cycles);
    @(posedge clk_sdram);
    rst_sdram <= 1'b1;
    for (int i = 0; i < cycles; i++) begin
      reset_cycles = i + 1;
      @(posedge clk_sdram);
    end
    rst_sdram <= 1'b0;
    reset_cycles = 0;
  endtask

  // R4: not ready while the SDRAM side is in reset, and a request made in the
  // first core cycle after the release is held until the crossing is ready
  task automatic first_cycle_request(command_t command, output int waited);
    step();
    while (rst_sdram)
      step();
    drive(command, 1'b1);
    waited = 0;
    while (!command_ready) begin
      waited++;
      step();
    end
    step();
    drive(command, 1'b0);
  endtask

  // tests
  string test;

  task automatic test_short();
    capture_and_read("short", 100);

    // a readout asked for during a capture waits for its end, and a capture
    // asked for during the readout waits for the readout's last frame
    begin
      logic read_seen;
      capture(0);
      wait_core(120 * 30);
      expect_readout('0, '0, 1'b0);
      checking = 1'b0;
      pulse(READOUT);
      if (!snapshot_capturing || snapshot_reading)
        fail("readout did not wait for the capture");
      wait_core(120 * 10);
      pulse(STOP);
      while (snapshot_capturing)
        @(posedge clk_core);
      if (!snapshot_stored)
        fail("stopped capture not stored");
      expect_readout(snapshot_start_time, snapshot_samples, 1'b0);
      read_seen = 1'b0;
      while (!snapshot_reading && snapshot_busy)
        @(posedge clk_core);
      read_seen = snapshot_reading;
      if (!read_seen)
        fail("pending readout did not start");
      capture_samples = 22'd30;
      pulse(START);
      if (snapshot_capturing)
        fail("capture started during the readout");
      while (snapshot_reading)
        @(posedge clk_core);
      if (snapshot_capturing && data_received + 512 < 6 * int'(expect_samples))
        fail("capture started before the readout's last frame was handed over");
      for (int i = 0; i < 20000 && data_received < 6 * int'(expect_samples); i++)
        @(posedge clk_sys);
      if (data_received != 6 * int'(expect_samples))
        fail($sformatf("stopped capture: %0d of %0d words read back", data_received,
                       6 * int'(expect_samples)));
      else
        $display("stopped capture: %0d samples read back, start time 0x%08h", expect_samples, expect_start);
      checking = 1'b0;
      wait_idle("capture after readout", 1000);
      check_status("capture after readout", 1'b1, 1'b0, 1'b0, 30);
      read_back("capture after readout");
    end

    // 128 samples are exactly three frames, so the last word of the
    // readout is also the last of a frame and no header may follow it
    capture_and_read("whole frames", 128);
    capture_and_read("after whole frames", 10);
  endtask

  task automatic test_rate();
    longint words_before, words_after, refresh_before, refresh_after;
    real    time_before, time_after, rate;
    int     total, wrong;

    wait_core(20);
    saturate = 1'b1;
    capture(0);
    #100us;
    words_before = model.write_count;
    refresh_before = model.refresh_count;
    time_before = $realtime;
    #1000us;
    words_after = model.write_count;
    refresh_after = model.refresh_count;
    time_after = $realtime;
    rate = real'(words_after - words_before) * 32.0 / (time_after - time_before);
    $display("write rate %.3f Gb/s over %0d refresh intervals (%.1f us), longest refresh gap %.1f ns",
             rate, refresh_after - refresh_before, (time_after - time_before) / 1000.0,
             model.longest_refresh_gap);
    if (rate < 2.2)
      fail($sformatf("write rate %.3f Gb/s below 2.2 Gb/s", rate));
    pulse(STOP);
    wait_idle("saturated capture", 100);
    saturate = 1'b0;
    check_status("saturated capture", 1'b1, 1'b0, 1'b0, -1);

    // every stored word against the reference, straight from the model
    total = 6 * int'(snapshot_samples);
    wrong = 0;
    for (int w = 0; w < total; w++)
      if (model.stored_word(24'(w)) != expected_word(snapshot_start_time, w))
        wrong++;
    if (wrong != 0)
      fail($sformatf("%0d of %0d stored words wrong", wrong, total));
    else
      $display("saturated capture: %0d words stored correctly", total);
  endtask

  task automatic test_reset_capture();
    int waited;
    wait_core(20);
    capture(0);
    #50us;
    if (!snapshot_capturing)
      fail("capture not running before the reset");
    fork
      reset_sdram_alone(20);
      begin
        // commands sent into the reset must never run later
        wait_core(12);
        if (command_ready)
          fail("command port ready while clk_sdram is in reset");
        step();
        drive(START, 1'b1);
        drive(READOUT, 1'b1);
        step();
        drive(START, 1'b0);
        drive(READOUT, 1'b0);
      end
    join
    check_status("capture cut by rst_sdram", 1'b0, 1'b0, 1'b1, -1);
    if (snapshot_busy)
      fail("busy after the reset");
    capture_samples = 22'd50;
    first_cycle_request(START, waited);
    $display("capture asked for in the first cycle after the release, taken %0d core cycles later", waited);
    wait_idle("capture after reset", 1000);
    check_status("capture after reset", 1'b1, 1'b0, 1'b0, 50);
    read_back("capture after reset");
  endtask

  task automatic test_reset_readout();
    int waited, seen;
    capture_and_read("before reset", 20);
    wait_core(20);
    capture(600);
    wait_idle("long capture", 1000);
    expect_readout(snapshot_start_time, snapshot_samples, 1'b0);
    stall_readout = 1'b1;
    pulse(READOUT);
    while (frames < 2)
      @(posedge clk_sys);
    repeat (40) @(posedge clk_sys);
    fork
      begin
        reset_sdram_alone(20);
        // the snapshot is gone, so a readout asked for in the first cycle is empty
        first_cycle_request(READOUT, waited);
      end
      begin
        repeat (10) @(posedge clk_sys);
        seen = words_received;
        repeat (200) @(posedge clk_sys);
        if (words_received != seen)
          fail("readout words after the reset");
      end
    join
    $display("readout cut after %0d frames and %0d words", frames, words_received);
    stall_readout = 1'b0;
    checking = 1'b0;
    wait_core(20);
    check_status("readout cut by rst_sdram", 1'b0, 1'b0, 1'b1, -1);
    if (snapshot_busy)
      fail("busy after the reset");

    seen = words_received;
    wait_core(120 * 20);
    if (words_received != seen || snapshot_busy)
      fail("readout of a lost snapshot");
    $display("readout asked for in the first cycle after the release, taken %0d core cycles later, no words",
             waited);
    capture_and_read("after reset", 40);
  endtask

  // a reset of clk_core alone forgets the capture, and the SDRAM side closes it
  task automatic test_reset_core();
    int waited;
    wait_core(20);
    capture(0);
    #30us;
    @(posedge clk_core);
    rst_core <= 1'b1;
    wait_core(20);
    rst_core <= 1'b0;
    check_status("capture cut by rst_core", 1'b0, 1'b0, 1'b0, 0);
    capture_samples = 22'd50;
    first_cycle_request(START, waited);
    $display("capture asked for in the first cycle after the core release, taken %0d core cycles later", waited);
    wait_idle("capture after core reset", 1000);
    check_status("capture after core reset", 1'b1, 1'b0, 1'b0, 50);
    read_back("capture after core reset");
  endtask

  // a reset of clk_sys alone cuts the readout but keeps the snapshot
  task automatic test_reset_sys();
    int seen;
    wait_core(20);
    capture(300);
    wait_idle("capture", 1000);
    expect_readout(snapshot_start_time, snapshot_samples, 1'b0);
    stall_readout = 1'b1;
    pulse(READOUT);
    while (frames < 2)
      @(posedge clk_sys);
    @(posedge clk_sys);
    rst_sys <= 1'b1;
    repeat (16) @(posedge clk_sys);
    if (readout_valid)
      fail("readout valid while clk_sys is in reset");
    seen = words_received;
    rst_sys <= 1'b0;
    wait_idle("cut readout", 100);
    $display("readout cut by rst_sys after %0d words", seen);
    stall_readout = 1'b0;
    checking = 1'b0;
    repeat (2000) @(posedge clk_sys);
    check_status("readout cut by rst_sys", 1'b1, 1'b0, 1'b1, 300);
    read_back("readout after sys reset");
  endtask

  // samples every 7 cycles outrun the SDRAM, so the FIFO fills and a sample
  // is lost; the capture must end there and keep what it has
  task automatic test_overflow();
    wait_core(20);
    fast = 1'b1;
    capture(0);
    wait_idle("overflowing capture", 1000);
    fast = 1'b0;
    check_status("overflowing capture", 1'b1, 1'b1, 1'b0, -1);
    $display("overflowing capture ended after %0d samples", snapshot_samples);
    read_back("overflowing capture");
  endtask

  // the whole device at the real sample rate, checked in the model's memory
  task automatic test_full();
    int wrong, total;
    wait_core(20);
    capture(0);
    wait_idle("full capture", 300000);
    check_status("full capture", 1'b1, 1'b0, 1'b0, (1 << 24) / 6);
    total = 6 * int'(snapshot_samples);
    wrong = 0;
    for (int w = 0; w < total; w++)
      if (model.stored_word(24'(w)) != expected_word(snapshot_start_time, w))
        wrong++;
    if (wrong != 0)
      fail($sformatf("%0d of %0d stored words wrong", wrong, total));
    else
      $display("full capture: %0d samples, all %0d words stored correctly", snapshot_samples, total);
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test))
      test = "short";

    repeat (4) @(posedge clk_sys);
    rst_sys <= 1'b0;
    @(posedge clk_sdram);
    rst_sdram <= 1'b0;
    @(posedge clk_core);
    rst_core <= 1'b0;
    while (!snapshot_ready)
      @(posedge clk_core);
    $display("SDRAM ready after %.1f us", $realtime / 1000.0);

    case (test)
      "short": test_short();
      "rate": test_rate();
      "reset_capture": test_reset_capture();
      "reset_readout": test_reset_readout();
      "reset_core": test_reset_core();
      "reset_sys": test_reset_sys();
      "full": test_full();
      "overflow": test_overflow();
      default: fail({"unknown test ", test});
    endcase

    wait_core(100);
    if (model.errors != 0)
      fail($sformatf("%0d SDRAM timing violations", model.errors));
    $display("model: %0d writes, %0d reads, %0d activates, %0d refreshes", model.write_count,
             model.read_count, model.activate_count, model.refresh_count);
    if (failures == 0)
      $display("PASS %s", test);
    else
      $display("FAIL %s: %0d failures", test, failures);
    $finish;
  end

  // a hung run is a failure
  initial begin
    #1;
    if (test == "full")
      #400ms;
    else
      #5ms;
    $display("FAIL %s: time-out", test);
    $finish;
  end

endmodule
