// Ethernet unit through its RGMII pins: requests, responses, filtering, PAUSE, reports, dumps,
// soft-symbol blocks, resets
`timescale 1ns / 1ps
module tb_eth;

  localparam logic [47:0] HOST_MAC = 48'h020000000001;
  localparam logic [47:0] DEV_MAC = 48'h020000535053;
  localparam logic [47:0] OTHER_MAC = 48'h020000535054;
  localparam logic [47:0] BROADCAST = 48'hFFFFFFFFFFFF;
  localparam logic [47:0] PAUSE_MAC = 48'h0180C2000001;

  // clocks, the PHY receive clock runs 200 ppm fast
  logic clk_sys = 0, clk_core = 0, clk_finger = 0, phy_clk = 0;
  always #4.000 clk_sys = !clk_sys;
  always #4.167 clk_core = !clk_core;
  always #6.25 clk_finger = !clk_finger;
  always #3.9992 phy_clk = !phy_clk;

  // resets, from the testbench or from the RESET register
  logic [6:0] reset_request;
  logic sys_hold = 1, core_hold = 1, rx_hold = 1, finger_hold = 1;
  logic rst_sys, rst_core, rst_eth_rx, rst_finger;
  logic rgmii_rxc;
  reset_sync sys_reset (.clk(clk_sys), .rst_async(sys_hold || reset_request[5]), .rst(rst_sys));
  reset_sync core_reset (.clk(clk_core), .rst_async(core_hold || reset_request[2]), .rst(rst_core));
  reset_sync rx_reset (.clk(rgmii_rxc), .rst_async(rx_hold || reset_request[6]), .rst(rst_eth_rx));
  reset_sync finger_reset (.clk(clk_finger), .rst_async(finger_hold || reset_request[3]),
                           .rst(rst_finger));

  // the PHY delays RXC by 2 ns and samples TXD 2 ns after each TXC edge
  logic [3:0] rgmii_rxd = 0, rgmii_txd;
  logic       rgmii_rx_ctl = 0, rgmii_txc, rgmii_tx_ctl;
  assign #2 rgmii_rxc = phy_clk;

  logic        mdc, mdio_out, mdio_oe, phy_reset_n, link_up;
  logic        core_reg_valid, core_reg_write, core_reg_done = 0;
  logic [15:0] core_reg_addr;
  logic [31:0] core_reg_wdata, core_reg_rdata = 0, core_reg_aux = 0;
  logic [2:0]  core_reg_status = 0;
  logic        report_valid = 0, report_last = 0, report_ready, report_overflow;
  logic [31:0] report_data = 0;
  logic        dump_valid = 0, dump_last = 0, dump_ready;
  logic [31:0] dump_data = 0;
  logic [8:0]  sticky_set_core = 0, sticky_set_sys = 0;
  logic        soft_valid = 0, soft_last = 0, soft_fault = 0;
  logic [31:0] soft_data = 0;

  eth_unit #(.PHY_RESET_CYCLES(100)) dut (
    .clk_sys, .rst_sys, .clk_eth_rx(rgmii_rxc), .rst_eth_rx, .clk_core, .rst_core,
    .clk_finger, .rst_finger, .soft_valid, .soft_data, .soft_last, .soft_fault,
    .rgmii_rxd, .rgmii_rx_ctl, .rgmii_txc, .rgmii_txd, .rgmii_tx_ctl,
    .mdc, .mdio_out, .mdio_oe, .mdio_in(1'b1), .phy_reset_n,
    .core_reg_valid, .core_reg_write, .core_reg_addr, .core_reg_wdata,
    .core_reg_done, .core_reg_status, .core_reg_rdata, .core_reg_aux,
    .report_valid, .report_data, .report_last, .report_ready, .report_overflow,
    .dump_valid, .dump_data, .dump_last, .dump_ready,
    .snapshot_valid(1'b0), .snapshot_data(32'd0), .snapshot_last(1'b0), .snapshot_ready(),
    .variant_id(8'd0), .status_bits(7'h35), .sticky_set_core, .sticky_set_sys, .reset_request, .link_up);

  int errors = 0;

  function automatic void fail(string message);
    $display("FAIL %0t: %s", $time, message);
    errors++;
  endfunction

  function automatic logic [31:0] crc_bytes(byte unsigned data [$]);
    logic [31:0] crc = '1;
    foreach (data[i]) begin
      crc ^= 32'(data[i]);
      for (int k = 0; k < 8; k++)
        crc = (crc >> 1) ^ (crc[0] ? 32'hEDB88320 : 32'd0);
    end
    return ~crc;
  endfunction



  // core register target: 64 words, status 3 above 0x1000
  logic [31:0] core_regs [64];
  int          core_executed = 0;
  always @(posedge clk_core) begin
    core_reg_done <= 0;
    if (core_reg_valid) begin
      core_executed++;
      core_reg_done <= 1;
      core_reg_status <= core_reg_addr >= 16'h1000 ? 3'd3 : 3'd0;
      core_reg_rdata <= core_reg_write ? 32'd0 : core_regs[core_reg_addr[5:0]];
      if (core_reg_write)
        core_regs[core_reg_addr[5:0]] <= core_reg_wdata;
    end
  end

  typedef byte unsigned byte_queue_t [$];

  // PHY receive side: frames go out with preamble, SFD and FCS
  task automatic send_bytes(byte unsigned data [$], bit corrupt_fcs = 0);
    byte unsigned line [$];
    logic [31:0] fcs = crc_bytes(data) ^ (corrupt_fcs ? 32'h0000_0100 : 32'd0);
    line = {8'h55, 8'h55, 8'h55, 8'h55, 8'h55, 8'h55, 8'h55, 8'hD5};
    line = {line, data, fcs[7:0], fcs[15:8], fcs[23:16], fcs[31:24]};
    foreach (line[i]) begin
      @(posedge phy_clk);
      rgmii_rxd <= line[i][3:0];
      rgmii_rx_ctl <= 1;
      @(negedge phy_clk);
      rgmii_rxd <= line[i][7:4];
    end
    @(posedge phy_clk);
    rgmii_rx_ctl <= 0;
    rgmii_rxd <= 0;
    repeat (12) @(posedge phy_clk);
  endtask

  function automatic byte_queue_t header(logic [47:0] dst, logic [15:0] ether_type);
    byte unsigned data [$];
    for (int i = 5; i >= 0; i--) data.push_back(dst[8*i +: 8]);
    for (int i = 5; i >= 0; i--) data.push_back(HOST_MAC[8*i +: 8]);
    data.push_back(ether_type[15:8]);
    data.push_back(ether_type[7:0]);
    return data;
  endfunction

  int unsigned sequence_number = 0;

  task automatic send_request(bit write, logic [15:0] address, logic [31:0] value,
                              logic [47:0] dst = DEV_MAC, logic [15:0] ether_type = 16'h88B5,
                              bit corrupt_fcs = 0);
    byte unsigned data [$] = header(dst, ether_type);
    sequence_number++;
    data = {data, 8'h01, 8'(write), 8'(sequence_number >> 8), 8'(sequence_number), 8'h00, 8'h00,
            address[15:8], address[7:0], value[31:24], value[23:16], value[15:8], value[7:0]};
    while (data.size() < 60) data.push_back(0);
    send_bytes(data, corrupt_fcs);
  endtask

  task automatic send_pause(logic [15:0] quanta, logic [47:0] dst = PAUSE_MAC);
    byte unsigned data [$] = header(dst, 16'h8808);
    data = {data, 8'h00, 8'h01, quanta[15:8], quanta[7:0]};
    while (data.size() < 60) data.push_back(0);
    send_bytes(data);
  endtask

  // PHY transmit side: decode, check preamble, FCS and gap, keep the payloads
  typedef struct {
    byte unsigned payload [$];
    logic [47:0]  dst, src;
    logic [15:0]  ether_type;
    realtime      start;
  } frame_t;

  frame_t      received [$];
  byte unsigned tx_bytes [$];
  logic        tx_en_rise;
  logic [3:0]  tx_low;
  int          idle_bytes = 100;
  realtime     tx_start;

  always @(posedge rgmii_txc) begin
    #2;
    tx_en_rise = rgmii_tx_ctl;
    tx_low = rgmii_txd;
  end

  always @(negedge rgmii_txc) begin
    #2;
    if (rgmii_tx_ctl != tx_en_rise)
      fail("TX_ER asserted");
    if (tx_en_rise) begin
      if (tx_bytes.size() == 0) begin
        tx_start = $realtime;
        if (idle_bytes < 12)
          fail($sformatf("inter-frame gap of %0d bytes", idle_bytes));
      end
      tx_bytes.push_back({rgmii_txd, tx_low});
      idle_bytes = 0;
    end else begin
      if (tx_bytes.size() != 0)
        take_frame();
      idle_bytes++;
    end
  end

  function automatic void take_frame();
    frame_t frame;
    byte unsigned body [$];
    logic [31:0] fcs;
    for (int i = 0; i < 7; i++)
      if (tx_bytes[i] != 8'h55) fail("preamble");
    if (tx_bytes[7] != 8'hD5) fail("SFD");
    body = tx_bytes[8:$-4];
    fcs = {tx_bytes[$], tx_bytes[$-1], tx_bytes[$-2], tx_bytes[$-3]};
    if (fcs != crc_bytes(body)) fail("FCS of a transmitted frame");
    if (body.size() < 60) fail($sformatf("short frame of %0d bytes", body.size()));
    for (int i = 0; i < 6; i++) begin
      frame.dst = {frame.dst[39:0], body[i]};
      frame.src = {frame.src[39:0], body[6 + i]};
    end
    frame.ether_type = {body[12], body[13]};
    frame.payload = body[14:$];
    frame.start = tx_start;
    received.push_back(frame);
    tx_bytes.delete();
  endfunction

  // wait for one response and check its fields
  task automatic expect_response(logic [2:0] status, logic [31:0] value, bit check_value = 1,
                                 logic [47:0] src = DEV_MAC, logic [47:0] dst = HOST_MAC);
    frame_t frame;
    int waited = 0;
    while (received.size() == 0 || received[0].payload[0] != 8'h81) begin
      if (received.size() != 0) void'(received.pop_front());
      @(posedge clk_sys);
      waited++;
      if (waited > 20000) begin
        fail("no response");
        return;
      end
    end
    frame = received.pop_front();
    if (frame.dst != dst || frame.src != src || frame.ether_type != 16'h88B5)
      fail($sformatf("response header %h %h %h", frame.dst, frame.src, frame.ether_type));
    if (frame.payload.size() != 46)
      fail($sformatf("response payload of %0d bytes", frame.payload.size()));
    if (frame.payload[1] != 8'(status))
      fail($sformatf("response status %0d, expected %0d", frame.payload[1], status));
    if ({frame.payload[2], frame.payload[3]} != 16'(sequence_number))
      fail("response sequence_number number");
    if (check_value && {frame.payload[8], frame.payload[9], frame.payload[10], frame.payload[11]} != value)
      fail($sformatf("response data %h, expected %h", {frame.payload[8], frame.payload[9],
           frame.payload[10], frame.payload[11]}, value));
  endtask

  task automatic expect_silence(int cycles);
    repeat (cycles) @(posedge clk_sys);
    if (received.size() != 0) begin
      fail("unexpected frame");
      received.delete();
    end
  endtask

  task automatic access(bit write, logic [15:0] address, logic [31:0] value,
                        logic [2:0] status, logic [31:0] expected);
    send_request(write, address, value);
    expect_response(status, expected, !write);
  endtask

  // core streams: reports of 31 words, dumps of 258, numbered in their first word
  int overflows = 0;
  always @(posedge clk_core)
    if (report_overflow) overflows++;

  task automatic push_report(int number);
    @(posedge clk_core);
    for (int i = 0; i < 31; i++) begin
      report_valid <= 1;
      report_data <= i == 0 ? {8'h10, 8'h00, 16'(number)} : 32'(number * 1000 + i);
      report_last <= i == 30;
      @(posedge clk_core);
      while (!report_ready) @(posedge clk_core);
    end
    report_valid <= 0;
    report_last <= 0;
  endtask

  task automatic push_dump(int number);
    @(posedge clk_core);
    for (int i = 0; i < 258; i++) begin
      dump_valid <= 1;
      dump_data <= i == 0 ? {8'h11, 8'h00, 16'(number)} : 32'(number * 1000 + i);
      dump_last <= i == 257;
      @(posedge clk_core);
      while (!dump_ready) @(posedge clk_core);
    end
    dump_valid <= 0;
    dump_last <= 0;
  endtask

  // soft-symbol blocks of 259 words, one word per finger cycle without a pause
  task automatic push_block(int number);
    @(posedge clk_finger);
    for (int i = 0; i < 259; i++) begin
      soft_valid <= 1;
      soft_data <= i == 0 ? {8'h20, 8'h00, 16'(number)} : 32'(number * 1000 + i);
      soft_last <= i == 258;
      @(posedge clk_finger);
    end
    soft_valid <= 0;
    soft_last <= 0;
  endtask

  function automatic void check_stream(frame_t frame, byte unsigned kind, int number, int words);
    if (frame.payload[0] != kind || {frame.payload[2], frame.payload[3]} != 16'(number)) begin
      fail($sformatf("expected frame %h number %0d, got %h %0d", kind, number, frame.payload[0],
           {frame.payload[2], frame.payload[3]}));
      return;
    end
    if (frame.payload.size() != 4 * words)
      fail($sformatf("frame %h of %0d bytes", kind, frame.payload.size()));
    for (int i = 1; i < words; i++)
      if ({frame.payload[4*i], frame.payload[4*i+1], frame.payload[4*i+2], frame.payload[4*i+3]}
          != 32'(number * 1000 + i)) begin
        fail($sformatf("frame %h number %0d word %0d", kind, number, i));
        return;
      end
  endfunction

  task automatic wait_frames(int count, int limit);
    int waited = 0;
    while (received.size() < count && waited < limit) begin
      @(posedge clk_sys);
      waited++;
    end
    if (received.size() < count)
      fail($sformatf("%0d of %0d frames arrived", received.size(), count));
  endtask

  realtime pause_end;

  initial begin
    #100 sys_hold = 0;
    core_hold = 0;
    finger_hold = 0;
    rx_hold = 0;
    repeat (200) @(posedge clk_sys);
    if (!phy_reset_n) fail("PHY still in reset");

    $display("requests and responses");
    access(0, 16'h0000, 0, 0, 32'h53545053);
    access(0, 16'h0001, 0, 0, 32'h00000100);
    access(0, 16'h0002, 0, 0, 32'h00000035);
    access(1, 16'h0006, 32'h28, 0, 0);
    access(0, 16'h0006, 0, 0, 32'h28);
    access(0, 16'h2000, 0, 3, 0);
    access(0, 16'h0008, 0, 0, 32'h0200);
    access(0, 16'h0009, 0, 0, 32'h00000001);

    $display("filtering");
    send_request(0, 16'h0000, 0, DEV_MAC, 16'h88B5, 1);
    expect_silence(3000);
    send_request(0, 16'h0000, 0, OTHER_MAC);
    expect_silence(3000);
    send_request(0, 16'h0000, 0, DEV_MAC, 16'h0800);
    expect_silence(3000);
    send_request(0, 16'h0000, 0, BROADCAST);
    expect_response(0, 32'h53545053);

    $display("DEV_MAC change");
    send_request(1, 16'h000B, 32'h00535054);
    expect_response(0, 0, 0, OTHER_MAC);
    send_request(0, 16'h0000, 0, DEV_MAC);
    expect_silence(3000);
    send_request(0, 16'h0000, 0, OTHER_MAC);
    expect_response(0, 32'h53545053, 1, OTHER_MAC);
    send_request(1, 16'h000B, 32'h00535053, OTHER_MAC);
    expect_response(0, 0, 0);

    $display("PAUSE holds transmit");
    send_pause(16'd200);
    pause_end = $realtime + 200 * 512.0;
    push_report(1);
    wait_frames(1, 20000);
    if (received.size() != 0) begin
      if (received[0].start < pause_end || received[0].start > pause_end + 2000.0)
        fail($sformatf("report left at %0t, pause ends at %0t", received[0].start, pause_end));
      check_stream(received.pop_front(), 8'h10, 1, 31);
    end

    $display("report overflow while paused");
    send_pause(16'd3000);
    for (int i = 0; i < 20; i++)
      push_report(100 + i);
    repeat (100) @(posedge clk_core);
    if (received.size() != 0) fail("frame sent while paused");
    if (overflows != 4) fail($sformatf("%0d overflow pulses, expected 4", overflows));
    send_pause(16'd0);
    wait_frames(16, 40000);
    for (int i = 0; i < 16 && received.size() != 0; i++)
      check_stream(received.pop_front(), 8'h10, 100 + i, 31);
    expect_silence(2000);
    access(0, 16'h0003, 0, 0, 32'h80);
    access(1, 16'h0003, 32'h80, 0, 0);
    access(0, 16'h0003, 0, 0, 32'h00);

    $display("dumps and reports interleaved");
    fork
      for (int i = 0; i < 3; i++) push_dump(200 + i);
      for (int i = 0; i < 3; i++) push_report(300 + i);
    join
    wait_frames(6, 40000);
    begin
      int dumps = 0, reports = 0;
      frame_t frame;
      while (received.size() != 0) begin
        frame = received.pop_front();
        if (frame.payload[0] == 8'h11) begin
          check_stream(frame, 8'h11, 200 + dumps, 258);
          dumps++;
        end else begin
          check_stream(frame, 8'h10, 300 + reports, 31);
          reports++;
        end
      end
      if (dumps != 3 || reports != 3) fail("dump or report missing");
    end

    $display("soft-symbol blocks held back until SOFT_ENABLE");
    access(0, 16'h000D, 0, 0, 32'h0);
    push_block(400);
    expect_silence(4000);
    access(1, 16'h000D, 32'h1, 0, 0);
    access(0, 16'h000D, 0, 0, 32'h1);
    push_block(401);
    push_block(402);
    wait_frames(2, 20000);
    if (received.size() == 2) begin
      check_stream(received.pop_front(), 8'h20, 401, 259);
      check_stream(received.pop_front(), 8'h20, 402, 259);
    end

    $display("soft-symbol blocks ahead of the other streams");
    send_pause(16'd3000);
    push_report(500);
    push_dump(501);
    push_report(502);
    for (int i = 0; i < 3; i++) push_block(510 + i);
    repeat (200) @(posedge clk_core);
    if (received.size() != 0) fail("frame sent while paused");
    send_pause(16'd0);
    wait_frames(6, 40000);
    if (received.size() == 6) begin
      for (int i = 0; i < 3; i++) check_stream(received.pop_front(), 8'h20, 510 + i, 259);
      check_stream(received.pop_front(), 8'h10, 500, 31);
      check_stream(received.pop_front(), 8'h11, 501, 258);
      check_stream(received.pop_front(), 8'h10, 502, 31);
    end
    received.delete();

    $display("soft-symbol blocks dropped while paused");
    send_pause(16'd3000);
    for (int i = 0; i < 9; i++) push_block(600 + i);
    repeat (100) @(posedge clk_sys);
    if (received.size() != 0) fail("frame sent while paused");
    send_pause(16'd0);
    wait_frames(7, 40000);
    for (int i = 0; i < 7 && received.size() != 0; i++)
      check_stream(received.pop_front(), 8'h20, 600 + i, 259);
    expect_silence(4000);
    access(0, 16'h0003, 0, 0, 32'h200);
    @(posedge clk_finger) soft_fault <= 1;
    @(posedge clk_finger) soft_fault <= 0;
    repeat (50) @(posedge clk_sys);
    access(0, 16'h0003, 0, 0, 32'h600);
    access(1, 16'h0003, 32'h600, 0, 0);

    $display("soft-symbol blocks cut by a finger reset");
    fork
      push_block(700);
      begin
        repeat (100) @(posedge clk_finger);
        finger_hold = 1;
        repeat (20) @(posedge clk_finger);
        finger_hold = 0;
      end
    join
    repeat (50) @(posedge clk_finger);
    push_block(701);
    wait_frames(1, 20000);
    if (received.size() != 0)
      check_stream(received.pop_front(), 8'h20, 701, 259);
    expect_silence(4000);
    access(0, 16'h0003, 0, 0, 32'h0);
    access(1, 16'h000D, 32'h0, 0, 0);

    $display("core in reset");
    core_hold = 1;
    repeat (20) @(posedge clk_sys);
    access(0, 16'h0006, 0, 2, 0);
    access(1, 16'h0006, 32'h11, 2, 0);
    core_hold = 0;
    repeat (50) @(posedge clk_sys);
    access(0, 16'h0006, 0, 0, 32'h28);

    $display("reset requests from RESET");
    access(1, 16'h0004, 32'h04, 0, 0);
    access(0, 16'h0006, 0, 0, 32'h28);
    access(1, 16'h0004, 32'h40, 0, 0);
    access(0, 16'h0000, 0, 0, 32'h53545053);
    send_request(1, 16'h0009, 32'h00000002);
    expect_response(0, 0, 0, DEV_MAC, 48'h020000000002);
    send_request(1, 16'h0004, 32'h20);
    expect_response(0, 0, 0, DEV_MAC, 48'h020000000002);
    repeat (100) @(posedge clk_sys);
    access(0, 16'h0009, 0, 0, 32'h00000001);

    $display("tb_eth: %0d core register accesses", core_executed);
    if (errors != 0)
      $fatal(1, "FAIL tb_eth: %0d errors", errors);
    $display("PASS tb_eth");
    $finish;
  end

  initial begin
    #20ms;
    $fatal(1, "FAIL tb_eth: timeout");
  end

endmodule
