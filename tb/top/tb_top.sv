// Top-level testbench: front end, RGMII PHY and host around stps_top
`timescale 1ps / 1ps

module tb_top;

  parameter int VARIANT = 0;
  parameter int GROUP_RESET_STAGES = 5;
  parameter int RGMII_RX_STAGES = 2;

  localparam logic [47:0] DEV_MAC = 48'h020000535053;
  localparam logic [47:0] HOST_MAC = 48'h020000000001;
  localparam logic [47:0] PAUSE_MAC = 48'h0180C2000001;
  localparam logic [15:0] ETHERTYPE = 16'h88B5;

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
  logic       rgmii_txc;
  logic       rgmii_tx_ctl;
  logic [3:0] rgmii_txd;
  logic       mdc;
  wire        mdio;
  logic       phy_reset_n;
  logic       sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  logic [1:0] sdram_ba;
  logic [12:0] sdram_addr;
  logic [3:0] sdram_dqm;
  wire [31:0] sdram_dq;
  logic [3:0] status_led;

  pullup (mdio);

  // The PHY's power-on reset is cut from 10 ms to 10 us so that short cases
  // can talk to the device; nothing else in the design is shortened.
  stps_top #(
      .VARIANT(VARIANT),
      .PHY_RESET_CYCLES(1250),
      .GROUP_RESET_STAGES(GROUP_RESET_STAGES),
      .RGMII_RX_STAGES(RGMII_RX_STAGES)
  ) dut (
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

  // SDRAM on the board, with the flight times of the snapshot unit bench
  localparam int SDRAM_CLOCK_FLIGHT_PS = 2000;
  localparam real SDRAM_DATA_FLIGHT_NS = 1.5;

  logic sdram_model_clk;
  assign #(SDRAM_CLOCK_FLIGHT_PS) sdram_model_clk = sdram_clk;

  sdram_model #(.DATA_FLIGHT(SDRAM_DATA_FLIGHT_NS)) sdram_device (
      .clk  (sdram_model_clk),
      .cke  (sdram_cke),
      .cs_n (sdram_cs_n),
      .ras_n(sdram_ras_n),
      .cas_n(sdram_cas_n),
      .we_n (sdram_we_n),
      .ba   (sdram_ba),
      .addr (sdram_addr),
      .dqm  (sdram_dqm),
      .dq   (sdram_dq)
  );

  // log
  int log_fd;
  initial begin
    string path;
    if (!$value$plusargs("log=%s", path)) path = "tb_top.log";
    log_fd = $fopen(path, "w");
    if (log_fd == 0) $fatal(1, "cannot open log %s", path);
    $fwrite(log_fd, "# tb_top log, variant %0d\n", VARIANT);
  end

  // station reference
  initial begin
    ref_clk_10m = 1'b0;
    forever #50000 ref_clk_10m = ~ref_clk_10m;
  end

  // front end
  logic        group_enable[2];
  int          group_row[2];
  logic [23:0] group_frame[2];
  logic        group_exhausted[2];

  initial begin
    group_enable[0] = 1'b1;
    group_enable[1] = 1'b1;
  end

  tb_lvds_group #(.GROUP(0)) group0 (
      .enable    (group_enable[0]),
      .lvds_clk  (lvds0_clk_p),
      .lvds_frame(lvds0_frame_p),
      .lvds_data (lvds0_data_p),
      .row_now   (group_row[0]),
      .frame_now (group_frame[0]),
      .exhausted (group_exhausted[0])
  );

  tb_lvds_group #(.GROUP(1)) group1 (
      .enable    (group_enable[1]),
      .lvds_clk  (lvds1_clk_p),
      .lvds_frame(lvds1_frame_p),
      .lvds_data (lvds1_data_p),
      .row_now   (group_row[1]),
      .frame_now (group_frame[1]),
      .exhausted (group_exhausted[1])
  );

  always @(posedge group_exhausted[0] or posedge group_exhausted[1])
    $fwrite(log_fd, "ERROR %0d stimulus exhausted\n", $time);

  // every timing violation that the SDRAM model counts
  always @(sdram_device.errors)
    if (sdram_device.errors > 0)
      $fwrite(log_fd, "ERROR %0d SDRAM model violation %0d\n", $time, sdram_device.errors);

  // pin watch
  always @(status_led) $fwrite(log_fd, "EV %0d status_led %h\n", $time, status_led);
  always @(phy_reset_n) $fwrite(log_fd, "EV %0d phy_reset_n %b\n", $time, phy_reset_n);

  // Allocator records, finished and announced grids, report hand-offs and the
  // commit request inside the core, stamped with sample_time, because the
  // records do not reach a pin until the finger bank exists.
  logic [1:0] announced = '0;
  logic       commit_open = 1'b0;

  always @(posedge dut.core.clk_core) begin
    if (dut.core.detector.record_valid && dut.core.detector.record_ready)
      $fwrite(log_fd, "EV %0d record %0d %0d %0d %0d %0d %040h %08h %08h\n", $time,
              dut.core.detector.record.user, dut.core.detector.record.slot,
              dut.core.detector.record.action, dut.core.detector.record.delay,
              dut.core.detector.record.beam, dut.core.detector.record.weights,
              dut.core.detector.record.effect_time, dut.core.sample_time);
    for (int e = 0; e < 2; e++)
      if (dut.core.grid_ready[e] && !announced[e])
        $fwrite(log_fd, "EV %0d grid_ready %0d %08h\n", $time, e, dut.core.sample_time);
    announced <= dut.core.grid_ready;
    if (dut.core.search[0].engine.grid_done)
      $fwrite(log_fd, "EV %0d grid_done 0 %08h\n", $time, dut.core.sample_time);
    if (dut.core.search[1].engine.grid_done)
      $fwrite(log_fd, "EV %0d grid_done 1 %08h\n", $time, dut.core.sample_time);
    if (dut.core.detector.report_start)
      $fwrite(log_fd, "EV %0d report_start %0d %0d %0d %08h\n", $time, dut.core.detector.engine,
              dut.core.detector.desc.user, dut.core.detector.grid_count, dut.core.sample_time);
    if (dut.core.commit_req != commit_open)
      $fwrite(log_fd, "EV %0d commit_req %0d %08h\n", $time, dut.core.commit_req,
              dut.core.sample_time);
    commit_open <= dut.core.commit_req;
  end

  // Every strobe that the core takes, with both groups' blanking and the
  // samples that go to the chip filters, so the checker can tell each sample
  // from the front end's current one and from an older copy of its stamp.
  // The board reset gates it, because the strobe flops hold random content
  // until the first reset reaches them.
  always @(posedge dut.core.clk_core)
    if (board_reset_n && dut.core.sample_strobe && dut.core.time_loaded)
      $fwrite(log_fd, "AS %0d %08h %0d %048h\n", $time, dut.core.aligned_time,
              dut.core.aligned_blanked, dut.core.aligned_sample);

  // frame helpers
  typedef byte unsigned bytes_t[$];

  function automatic logic [31:0] crc32(bytes_t data);
    logic [31:0] c;
    c = 32'hFFFFFFFF;
    foreach (data[i]) begin
      c ^= {24'd0, data[i]};
      for (int b = 0; b < 8; b++) c = c[0] ? (c >> 1) ^ 32'hEDB88320 : c >> 1;
    end
    return ~c;
  endfunction

  function automatic bytes_t ethernet_frame(logic [47:0] destination, logic [15:0] ethertype,
                                            bytes_t payload);
    bytes_t f;
    logic [31:0] fcs;
    for (int i = 5; i >= 0; i--) f.push_back(destination[8*i+:8]);
    for (int i = 5; i >= 0; i--) f.push_back(HOST_MAC[8*i+:8]);
    f.push_back(ethertype[15:8]);
    f.push_back(ethertype[7:0]);
    foreach (payload[i]) f.push_back(payload[i]);
    while (f.size() < 60) f.push_back(8'h00);
    fcs = crc32(f);
    for (int i = 0; i < 4; i++) f.push_back(fcs[8*i+:8]);
    return f;
  endfunction

  function automatic void log_bytes(string tag, longint t, bytes_t data, string note);
    $fwrite(log_fd, "%s %0d ", tag, t);
    foreach (data[i]) $fwrite(log_fd, "%02x", data[i]);
    $fwrite(log_fd, " %s\n", note);
  endfunction

  // PHY receive side, host to device
  typedef struct {
    bytes_t frame;
    int     error_byte;
    string  note;
  } host_frame_t;

  host_frame_t rx_queue[$];
  logic        rx_base;
  longint      last_rx_start = 0;

  // The PHY adds its own receive clock delay, so RXC trails the data by a
  // quarter period as a center-aligned source.
  initial begin
    rx_base = 1'b0;
    forever #4000 rx_base = ~rx_base;
  end

  initial begin
    rgmii_rxc = 1'b0;
    #2000;
    forever #4000 rgmii_rxc = ~rgmii_rxc;
  end

  initial begin
    host_frame_t item;
    bytes_t wire_bytes;
    rgmii_rx_ctl = 1'b0;
    rgmii_rxd = 4'b1101;
    forever begin
      wait (rx_queue.size() > 0 && phy_reset_n === 1'b1);
      @(posedge rx_base);
      last_rx_start = $time;
      item = rx_queue.pop_front();
      wire_bytes = {8'h55, 8'h55, 8'h55, 8'h55, 8'h55, 8'h55, 8'h55, 8'hD5};
      foreach (item.frame[i]) wire_bytes.push_back(item.frame[i]);
      log_bytes("RX", $time, item.frame, item.note);
      foreach (wire_bytes[i]) begin
        rgmii_rxd = wire_bytes[i][3:0];
        rgmii_rx_ctl = 1'b1;
        @(negedge rx_base);
        rgmii_rxd = wire_bytes[i][7:4];
        rgmii_rx_ctl = (item.error_byte >= 0 && i - 8 == item.error_byte) ? 1'b0 : 1'b1;
        @(posedge rx_base);
      end
      rgmii_rx_ctl = 1'b0;
      rgmii_rxd = 4'b1101;
      repeat (12) @(posedge rx_base);
    end
  end

  // PHY transmit side, device to host
  bytes_t response_queue[$];
  int     drop_responses = 0;

  initial begin
    bytes_t wire_bytes;
    logic [3:0] low;
    logic enable, error, in_frame, frame_error;
    longint start_time, last_end;
    int idle_bytes;
    in_frame = 1'b0;
    frame_error = 1'b0;
    idle_bytes = 100;
    last_end = 0;
    forever begin
      @(posedge rgmii_txc);
      #1500;
      low = rgmii_txd;
      enable = rgmii_tx_ctl;
      @(negedge rgmii_txc);
      #1500;
      error = rgmii_tx_ctl ^ enable;
      if (phy_reset_n !== 1'b1) begin
        in_frame = 1'b0;
        continue;
      end
      if (enable === 1'b1) begin
        if (!in_frame) begin
          in_frame = 1'b1;
          frame_error = 1'b0;
          wire_bytes.delete();
          start_time = $time;
          if (idle_bytes < 12)
            $fwrite(log_fd, "ERROR %0d inter-frame gap of %0d bytes\n", $time, idle_bytes);
        end
        if (error !== 1'b0 || $isunknown({rgmii_txd, low})) frame_error = 1'b1;
        wire_bytes.push_back({rgmii_txd, low});
      end else begin
        if (in_frame) begin
          in_frame = 1'b0;
          idle_bytes = 0;
          tx_frame_done(start_time, wire_bytes, frame_error);
        end
        if (enable !== 1'b0) $fwrite(log_fd, "ERROR %0d unknown TX_CTL\n", $time);
        if (error === 1'b1) $fwrite(log_fd, "ERROR %0d TX_ER outside a frame\n", $time);
        idle_bytes++;
      end
    end
  end

  function automatic bit preamble_ok(bytes_t wire_bytes);
    if (wire_bytes.size() < 8 || wire_bytes[7] != 8'hD5) return 1'b0;
    for (int i = 0; i < 7; i++) if (wire_bytes[i] != 8'h55) return 1'b0;
    return 1'b1;
  endfunction

  task automatic tx_frame_done(longint start_time, bytes_t wire_bytes, logic frame_error);
    bytes_t frame;
    logic [31:0] fcs;
    string note;
    note = "ok";
    if (!preamble_ok(wire_bytes)) note = "bad_preamble";
    else if (frame_error) note = "tx_error";
    else begin
      frame = wire_bytes[8:$];
      if (frame.size() < 64) note = "runt";
      else begin
        fcs = crc32(frame[0:frame.size()-5]);
        if (fcs != {frame[$], frame[$-1], frame[$-2], frame[$-3]}) note = "bad_fcs";
      end
    end
    if (note != "ok") frame = wire_bytes;

    if (note == "ok" && frame[12] == 8'h88 && frame[13] == 8'hB5 && frame[14] == 8'h81) begin
      if (drop_responses > 0) begin
        drop_responses--;
        note = "dropped";
      end else response_queue.push_back(frame[14:$]);
    end
    log_bytes("TX", start_time, frame, note);
  endtask

  // host
  logic [15:0] host_sequence = 16'd0;
  logic [15:0] host_epoch = 16'd0;
  longint      response_timeout = 40_000_000;
  longint      op_deadline = 64'd4_000_000_000;

  typedef struct {
    int          status;
    logic [15:0] sequence_number;
    logic [15:0] epoch;
    logic [15:0] address;
    logic [31:0] data;
    logic [31:0] aux;
  } response_t;

  function automatic bytes_t request_payload(logic write, logic [15:0] sequence_number,
                                             logic [15:0] epoch, logic [15:0] address,
                                             logic [31:0] data);
    bytes_t p;
    logic [95:0] fields;
    fields = {8'h01, 7'd0, write, sequence_number, epoch, address, data};
    for (int i = 11; i >= 0; i--) p.push_back(fields[8*i+:8]);
    return p;
  endfunction

  task automatic send_request(logic write, logic [15:0] address, logic [31:0] data,
                              logic [47:0] destination, string note);
    host_frame_t item;
    item.frame = ethernet_frame(destination, ETHERTYPE,
                                request_payload(write, host_sequence, host_epoch, address, data));
    item.error_byte = -1;
    item.note = note;
    rx_queue.push_back(item);
  endtask

  function automatic response_t parse_response(bytes_t p);
    response_t r;
    r.status = p[1];
    r.sequence_number = {p[2], p[3]};
    r.epoch = {p[4], p[5]};
    r.address = {p[6], p[7]};
    r.data = {p[8], p[9], p[10], p[11]};
    r.aux = {p[12], p[13], p[14], p[15]};
    return r;
  endfunction

  // Waits for the response to the current sequence number. Returns 0 on
  // success, 1 on an epoch or sequence error, 2 on timeout. After an error the
  // host keeps its own number and takes a newer epoch, so a request whose
  // response was lost across an endpoint reset is answered from the stored
  // response instead of running twice.
  task automatic await_response(longint timeout, output int outcome, output response_t r);
    longint limit;
    limit = $time + timeout;
    outcome = 2;
    while ($time < limit) begin
      if (response_queue.size() > 0) begin
        r = parse_response(response_queue.pop_front());
        if (r.status == 1) begin
          if (r.epoch != host_epoch) begin
            $fwrite(log_fd, "HOST %0d adopt epoch %0d\n", $time, r.epoch);
            host_epoch = r.epoch;
          end
          if (r.sequence_number != host_sequence && r.sequence_number != host_sequence + 16'd1) begin
            $fwrite(log_fd, "HOST %0d adopt sequence %0d\n", $time, r.sequence_number);
            host_sequence = r.sequence_number;
          end
          outcome = 1;
          return;
        end
        if (r.sequence_number == host_sequence) begin
          host_sequence++;
          outcome = 0;
          return;
        end
        $fwrite(log_fd, "HOST %0d stale response %0d\n", $time, r.sequence_number);
      end else #8000;
    end
  endtask

  // One register access, retried on timeout and on an epoch or sequence error
  task automatic transaction(logic write, logic [15:0] address, logic [31:0] data,
                             longint timeout, logic [47:0] destination, output response_t r,
                             output bit ok);
    int outcome;
    longint limit;
    limit = $time + op_deadline;
    ok = 1'b0;
    while ($time < limit) begin
      send_request(write, address, data, destination, "request");
      await_response(timeout, outcome, r);
      if (outcome == 0) begin
        ok = 1'b1;
        return;
      end
      if (outcome == 2) $fwrite(log_fd, "HOST %0d timeout, retry %0d\n", $time, host_sequence);
    end
  endtask

  task automatic send_bad_frame(string kind, logic [15:0] address, logic [31:0] data);
    host_frame_t item;
    bytes_t payload;
    payload = request_payload(1'b1, host_sequence, host_epoch, address, data);
    item.error_byte = -1;
    item.note = {"bad_", kind};
    case (kind)
      "fcs": begin
        item.frame = ethernet_frame(DEV_MAC, ETHERTYPE, payload);
        item.frame[$] ^= 8'h01;
      end
      "mac": item.frame = ethernet_frame(DEV_MAC ^ 48'h1, ETHERTYPE, payload);
      "type": item.frame = ethernet_frame(DEV_MAC, 16'h88B6, payload);
      "trunc": begin
        item.frame = ethernet_frame(DEV_MAC, ETHERTYPE, payload);
        item.frame = item.frame[0:23];
      end
      "er": begin
        item.frame = ethernet_frame(DEV_MAC, ETHERTYPE, payload);
        item.error_byte = 20;
      end
      default: $fatal(1, "unknown bad frame kind %s", kind);
    endcase
    rx_queue.push_back(item);
  endtask

  task automatic send_pause(int quanta);
    host_frame_t item;
    bytes_t payload;
    payload = {8'h00, 8'h01, 8'(quanta >> 8), 8'(quanta)};
    item.frame = ethernet_frame(PAUSE_MAC, 16'h8808, payload);
    item.error_byte = -1;
    item.note = $sformatf("pause %0d", quanta);
    rx_queue.push_back(item);
  endtask

  task automatic log_group(string what, int group);
    $fwrite(log_fd, "EV %0d %s %0d row %0d frame %h\n", $time, what, group, group_row[group],
            group_frame[group]);
  endtask

  // script
  initial begin
    string path, line, op;
    int fd, line_number, count;
    longint a, b, c, d, e;
    response_t r;
    bit ok;
    longint watchdog;

    board_reset_n = 1'b0;
    if (!$value$plusargs("script=%s", path)) $fatal(1, "no +script");
    fd = $fopen(path, "r");
    if (fd == 0) $fatal(1, "cannot open script %s", path);
    if (!$value$plusargs("watchdog_ns=%d", watchdog)) watchdog = 20_000_000;
    fork
      begin
        #(watchdog * 1000);
        $fwrite(log_fd, "ERROR %0d watchdog\n", $time);
        $fwrite(log_fd, "END %0d\n", $time);
        $fclose(log_fd);
        $finish;
      end
    join_none

    #200_000;
    board_reset_n = 1'b1;
    $fwrite(log_fd, "EV %0d board_reset_release\n", $time);

    line_number = 0;
    while ($fgets(line, fd) > 0) begin
      line_number++;
      if ($sscanf(line, "%s", op) != 1 || op[0] == "#") continue;
      $fwrite(log_fd, "OP %0d %0d %s", $time, line_number, line);
      a = 0;
      b = 0;
      c = 0;
      d = 0;
      e = 0;
      count = $sscanf(line, "%s %h %h %h %h", op, a, b, c, d);
      case (op)
        "wait": begin
          count = $sscanf(line, "%s %d", op, a);
          #(a * 1000);
        end
        "at": begin
          count = $sscanf(line, "%s %d", op, a);
          if (a * 1000 > $time) #(a * 1000 - $time);
        end
        "read", "write", "bread", "bwrite": begin
          transaction(op == "write" || op == "bwrite", a[15:0], b[31:0], response_timeout,
                      op[0] == "b" ? 48'hFFFFFFFFFFFF : DEV_MAC, r, ok);
          if (!ok) $fwrite(log_fd, "ERROR %0d no response for line %0d\n", $time, line_number);
          else
            $fwrite(log_fd, "DONE %0d %0d %0d %h %h\n", $time, line_number, r.status, r.data,
                    r.aux);
        end
        "commit": begin
          transaction(1'b1, 16'h0010, 32'd1, 10 * response_timeout, DEV_MAC, r, ok);
          if (!ok) $fwrite(log_fd, "ERROR %0d no response for line %0d\n", $time, line_number);
          else
            $fwrite(log_fd, "DONE %0d %0d %0d %h %h\n", $time, line_number, r.status, r.data,
                    r.aux);
        end
        "poll": begin
          // poll address mask value timeout_ns
          count = $sscanf(line, "%s %h %h %h %d", op, a, b, c, d);
          ok = 1'b0;
          d = $time + d * 1000;
          while ($time < d) begin
            transaction(1'b0, a[15:0], 32'd0, response_timeout, DEV_MAC, r, ok);
            if (ok && r.status == 0 && (r.data & b[31:0]) == c[31:0]) break;
            ok = 1'b0;
            #2_000_000;
          end
          if (!ok) $fwrite(log_fd, "ERROR %0d poll timeout on line %0d\n", $time, line_number);
          else $fwrite(log_fd, "DONE %0d %0d %0d %h %h\n", $time, line_number, r.status, r.data,
                       r.aux);
        end
        "led": begin
          // led mask value timeout_ns, looked at every 100 ns
          count = $sscanf(line, "%s %h %h %d", op, a, b, c);
          c = $time + c * 1000;
          while ((status_led & a[3:0]) !== b[3:0] && $time < c) #100_000;
          if ((status_led & a[3:0]) !== b[3:0])
            $fwrite(log_fd, "ERROR %0d LEDs %b on line %0d, expected %b under mask %b\n", $time,
                    status_led, line_number, b[3:0], a[3:0]);
          else $fwrite(log_fd, "DONE %0d %0d 0 %h 0\n", $time, line_number, status_led);
        end
        "probe": begin
          // probe reset_mask address gap_ns [data]: reset write, then a pipelined
          // read, or a write of data when it is given
          count = $sscanf(line, "%s %h %h %d %h", op, a, b, c, d);
          probe(a[31:0], b[15:0], c, count >= 5, d[31:0], line_number);
        end
        "commit_write": begin
          // commit_write gap_ns address data [address data]: COMMIT, then writes
          // sent behind it before its response arrives
          count = $sscanf(line, "%s %d %h %h %h %h", op, a, b, c, d, e);
          commit_write(a, b[15:0], c[31:0], count >= 6, d[15:0], e[31:0], line_number);
        end
        "bad": begin
          string kind;
          count = $sscanf(line, "%s %s %h %h", op, kind, a, b);
          send_bad_frame(kind, a[15:0], b[31:0]);
        end
        "pause": begin
          count = $sscanf(line, "%s %d", op, a);
          send_pause(int'(a));
        end
        "drop": begin
          count = $sscanf(line, "%s %d", op, a);
          drop_responses = int'(a);
        end
        "timeout": begin
          count = $sscanf(line, "%s %d", op, a);
          response_timeout = a * 1000;
        end
        "stop": begin
          count = $sscanf(line, "%s %d", op, a);
          group_enable[a] = 1'b0;
          log_group("clock_stop", int'(a));
        end
        "start": begin
          count = $sscanf(line, "%s %d", op, a);
          group_enable[a] = 1'b1;
          log_group("clock_start", int'(a));
        end
        "board_reset": begin
          count = $sscanf(line, "%s %d", op, a);
          board_reset_n = 1'b0;
          $fwrite(log_fd, "EV %0d board_reset\n", $time);
          #(a * 1000);
          board_reset_n = 1'b1;
          $fwrite(log_fd, "EV %0d board_reset_release\n", $time);
        end
        "calibrate_reset": begin
          count = $sscanf(line, "%s %d", op, a);
          calibrate_reset(int'(a), line_number);
        end
        "aim_reset": begin
          count = $sscanf(line, "%s %d", op, a);
          aim_reset(int'(a), line_number);
        end
        "mark": begin
          log_group("mark", 0);
          log_group("mark", 1);
        end
        "end": begin
          count = $sscanf(line, "%s %d", op, a);
          #(a * 1000);
          log_group("mark", 0);
          log_group("mark", 1);
          $fwrite(log_fd, "END %0d\n", $time);
          $fclose(log_fd);
          $finish;
        end
        default: $fwrite(log_fd, "ERROR %0d unknown script op %s\n", $time, op);
      endcase
    end
    $fwrite(log_fd, "ERROR %0d script ended without end\n", $time);
    $fwrite(log_fd, "END %0d\n", $time);
    $fclose(log_fd);
    $finish;
  end

  // Reset write followed by a read that is sent before the reset response
  // arrives, so the read reaches the domain close to its release.
  task automatic probe(logic [31:0] mask, logic [15:0] address, longint gap, bit write,
                       logic [31:0] data, int line_number);
    int outcome;
    response_t r;
    bit ok;
    logic [15:0] first;
    first = host_sequence;
    send_request(1'b1, 16'h0004, mask, DEV_MAC, "request");
    #(gap * 1000);
    host_sequence = first + 16'd1;
    send_request(write, address, data, DEV_MAC, "request");
    host_sequence = first;
    await_response(response_timeout, outcome, r);
    if (outcome != 0) begin
      $fwrite(log_fd, "HOST %0d probe fell back to retries\n", $time);
      transaction(1'b1, 16'h0004, mask, response_timeout, DEV_MAC, r, ok);
    end
    $fwrite(log_fd, "DONE %0d %0d %0d %h %h\n", $time, line_number, r.status, r.data, r.aux);
    await_response(response_timeout, outcome, r);
    if (outcome != 0) transaction(write, address, data, response_timeout, DEV_MAC, r, ok);
    $fwrite(log_fd, "DONE %0d %0d %0d %h %h\n", $time, line_number, r.status, r.data, r.aux);
  endtask

  // COMMIT followed by up to two writes that leave before its response, so
  // they wait in the receive FIFO and run right after the commit completes.
  task automatic commit_write(longint gap, logic [15:0] address0, logic [31:0] data0,
                              bit second, logic [15:0] address1, logic [31:0] data1,
                              int line_number);
    int outcome;
    response_t r;
    logic [15:0] first;
    first = host_sequence;
    send_request(1'b1, 16'h0010, 32'd1, DEV_MAC, "request");
    #(gap * 1000);
    host_sequence = first + 16'd1;
    send_request(1'b1, address0, data0, DEV_MAC, "request");
    if (second) begin
      host_sequence = first + 16'd2;
      send_request(1'b1, address1, data1, DEV_MAC, "request");
    end
    host_sequence = first;
    for (int n = 0; n < (second ? 3 : 2); n++) begin
      await_response(n == 0 ? 10 * response_timeout : response_timeout, outcome, r);
      if (outcome != 0) begin
        $fwrite(log_fd, "ERROR %0d no response %0d for line %0d\n", $time, n, line_number);
        return;
      end
      $fwrite(log_fd, "DONE %0d %0d %0d %h %h\n", $time, line_number, r.status, r.data, r.aux);
    end
  endtask

  // Aimed core resets. A RESET write reaches the engines a fixed time after
  // its frame starts on the wire, because every clock on its way is a fixed
  // multiple of the reference or of the PHY clock. That time is measured once,
  // and a later write is then started so that the reset lands between the edge
  // at which the code generator takes a pass's go and the next edge, where it
  // is about to give that pass's first chip.
  localparam longint PASS_CYCLES = stps_pkg::PASS_CYCLES_MAX;
  localparam longint PASSES = stps_pkg::PASSES_PER_SYMBOL;
  localparam longint CORE_PS = 8333;
  localparam longint LANDING_MARGIN_PS = 500;

  longint reset_latency = -1;
  longint engine_reset_rise[2] = '{-1, -1};
  longint pass_go_edge[2] = '{-1, -1};

  always @(posedge dut.core.rst_core[2]) engine_reset_rise[0] = $time;
  always @(posedge dut.core.rst_core[3]) engine_reset_rise[1] = $time;
  always @(posedge dut.core.search[0].engine.u_code.stepping) pass_go_edge[0] = $time;
  always @(posedge dut.core.search[1].engine.u_code.stepping) pass_go_edge[1] = $time;

  function automatic logic code_go(int engine);
    return engine == 0 ? dut.core.search[0].engine.code_go : dut.core.search[1].engine.code_go;
  endfunction

  function automatic int pass_index(int engine);
    return engine == 0 ? int'(dut.core.search[0].engine.u_correlator.pass)
                       : int'(dut.core.search[1].engine.u_correlator.pass);
  endfunction

  task automatic reset_write(output longint start, output bit ok, output response_t r);
    int outcome;
    send_request(1'b1, 16'h0004, 32'h4, DEV_MAC, "request");
    wait (rx_queue.size() == 0);
    start = last_rx_start;
    await_response(response_timeout, outcome, r);
    ok = outcome == 0;
  endtask

  task automatic calibrate_reset(int engine, int line_number);
    longint start;
    response_t r;
    bit ok;
    wait (rx_queue.size() == 0);
    reset_write(start, ok, r);
    #2_000_000;
    if (!ok || engine_reset_rise[engine] < start) begin
      $fwrite(log_fd, "ERROR %0d no core reset seen for line %0d\n", $time, line_number);
      return;
    end
    reset_latency = engine_reset_rise[engine] - start;
    $fwrite(log_fd, "EV %0d reset_latency %0d %0d\n", $time, engine, reset_latency);
    $fwrite(log_fd, "DONE %0d %0d %0d %h %h\n", $time, line_number, r.status, r.data, r.aux);
  endtask

  task automatic aim_reset(int engine, int line_number);
    longint go_edge, target, send, started, ahead;
    int pass_now;
    response_t r;
    bit ok, hit;
    string verdict;
    if (reset_latency < 0) begin
      $fwrite(log_fd, "ERROR %0d aim_reset on line %0d without calibrate_reset\n", $time,
              line_number);
      return;
    end
    ahead = (reset_latency + 50_000) / (PASS_CYCLES * CORE_PS) + 1;

    // a go early enough in its job that the target pass still follows
    forever begin
      @(negedge dut.core.clk_core);
      if (!code_go(engine) || rx_queue.size() != 0) continue;
      pass_now = pass_index(engine);
      @(posedge dut.core.clk_core);
      go_edge = $time;
      if (pass_now + ahead >= PASSES - 1) continue;
      target = go_edge + ahead * PASS_CYCLES * 100_000 / 12;

      // frames start on a posedge of rx_base, at 4 ns + 8 ns x n
      send = target + LANDING_MARGIN_PS - reset_latency - 4000;
      send = 4000 + ((send + 7999) / 8000) * 8000;
      if (send + reset_latency > target + CORE_PS - LANDING_MARGIN_PS || send < $time + 8000)
        continue;
      break;
    end

    #(send - 4000 - $time);
    reset_write(started, ok, r);
    #2_000_000;
    hit = pass_go_edge[engine] > target - 1000 && pass_go_edge[engine] < target + 1000 &&
          engine_reset_rise[engine] > pass_go_edge[engine] &&
          engine_reset_rise[engine] < pass_go_edge[engine] + CORE_PS;
    verdict = hit ? "hit" : "miss";
    $fwrite(log_fd, "EV %0d aimed_reset %0d %s %0d %0d %0d\n", $time, engine, verdict, target,
            pass_go_edge[engine], engine_reset_rise[engine]);
    if (!ok) $fwrite(log_fd, "ERROR %0d no response for line %0d\n", $time, line_number);
    else $fwrite(log_fd, "DONE %0d %0d %0d %h %h\n", $time, line_number, r.status, r.data, r.aux);
  endtask

endmodule
