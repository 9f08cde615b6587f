// Snapshot registers: every register, the command wait and its timeout, resets on both sides
`timescale 1ns / 1ps
module tb_snapshot_regs;

  localparam int WAIT = 32;       // cycles a command write waits for command_ready
  localparam int RELINK = 8;      // command_ready after a controller release
  localparam int READY_DROP = 2;  // command_ready low after a controller reset

  logic clk = 0;
  always #4.167 clk = !clk;

  logic rst = 1;

  logic        bus_valid = 0, bus_write = 0;
  logic [15:0] bus_addr = 0;
  logic [31:0] bus_wdata = 0;
  logic        bus_done;
  logic [2:0]  bus_status;
  logic [31:0] bus_rdata, bus_aux;
  logic        copy_valid = 0, copy_write = 0;
  logic [15:0] copy_addr = 0;
  logic [21:0] copy_wdata = 0;
  logic        core_valid, core_done = 0;
  logic [2:0]  core_status = 0;
  logic [31:0] core_rdata = 0, core_aux = 0;
  logic        capture_start, capture_stop, readout_start;
  logic [21:0] capture_samples;
  logic        command_ready = 0;
  logic        snapshot_ready = 0, snapshot_busy = 0, snapshot_capturing = 0, snapshot_reading = 0;
  logic        snapshot_stored = 0, snapshot_overflow = 0, snapshot_cut = 0;
  logic [31:0] snapshot_start_time = 0;
  logic [21:0] snapshot_samples = 0;

  snapshot_regs #(.WAIT_CYCLES(WAIT)) dut (.*);

  typedef enum int {CAPTURE, STOP, READOUT, NONE} command_t;

  typedef struct {
    int          at;
    command_t    kind;
    logic [21:0] samples;
    logic        ready;
  } pulse_t;

  typedef struct {
    int          at;
    logic [2:0]  status;
    logic [31:0] rdata;
    logic [31:0] aux;
  } answer_t;

  int errors = 0;
  int edge_count = 0;
  int request_at = -1;
  pulse_t  pulses [$];
  answer_t answers [$];
  logic    rst_before = 1;

  function automatic void fail(string message);
    $display("FAIL %s (edge %0d)", message, edge_count);
    errors++;
  endfunction

  function automatic bit own_address(logic [15:0] address);
    return address >= 16'h0030 && address <= 16'h0037;
  endfunction

  // core stand-in, answering after core_latency cycles
  int          core_latency = 1;
  int          core_count = -1;
  int          core_requests = 0;
  logic [2:0]  core_next_status;
  logic [31:0] core_next_rdata, core_next_aux;

  always @(posedge clk) begin
    core_done <= 0;
    if (rst) begin
      core_count = -1;
    end else if (core_valid) begin
      core_requests++;
      core_count = core_latency;
    end else if (core_count > 0) begin
      core_count--;
    end else if (core_count == 0) begin
      core_done <= 1;
      core_status <= core_next_status;
      core_rdata <= core_next_rdata;
      core_aux <= core_next_aux;
      core_count = -1;
    end
  end

  // monitor: every pulse and answer with its edge
  always @(posedge clk) begin
    if (bus_valid)
      request_at = edge_count;

    if (core_valid !== (bus_valid && !own_address(bus_addr)))
      fail($sformatf("core_valid %b for a request %b at %h", core_valid, bus_valid, bus_addr));

    if (capture_start + capture_stop + readout_start > 1)
      fail("two commands in one cycle");
    if (capture_start || capture_stop || readout_start) begin
      pulses.push_back('{edge_count, capture_start ? CAPTURE : capture_stop ? STOP : READOUT,
                         capture_samples, command_ready});
      if (rst_before)
        fail("command given from a cycle in reset");
    end

    if (bus_done) begin
      answers.push_back('{edge_count, bus_status, bus_rdata, bus_aux});
      if (rst_before)
        fail("answer from a cycle in reset");
    end

    rst_before = rst;
    edge_count++;
  end

  // Stimulus changes on the falling edge, so every check above sees it
  // settled for a whole cycle.
  task automatic send(input bit write, input logic [15:0] address, input logic [31:0] data);
    bus_valid = 1;
    bus_write = write;
    bus_addr = address;
    bus_wdata = data;
    copy_valid = 1;
    copy_write = write;
    copy_addr = address;
    copy_wdata = data[21:0];
    @(negedge clk);
    bus_valid = 0;
    copy_valid = 0;
  endtask

  task automatic await_answer(output answer_t answer, input int limit);
    int waited = 0;
    while (answers.size() == 0) begin
      @(negedge clk);
      if (++waited > limit) begin
        fail($sformatf("no answer to the request at edge %0d", request_at));
        answer = '{-1, 3'd7, '0, '0};
        return;
      end
    end
    answer = answers.pop_front();
  endtask

  // quiet: nothing more answered and no command given for a while
  task automatic expect_quiet(input int cycles, input string context_name);
    repeat (cycles) @(negedge clk);
    if (answers.size() != 0) begin
      fail($sformatf("%s: %0d stray answers, the first at edge %0d", context_name, answers.size(),
                     answers[0].at));
      answers.delete();
    end
    if (pulses.size() != 0) begin
      fail($sformatf("%s: %0d stray commands, the first at edge %0d", context_name, pulses.size(),
                     pulses[0].at));
      pulses.delete();
    end
  endtask

  function automatic command_t command_of(logic [15:0] address);
    case (address)
      16'h0030: return CAPTURE;
      16'h0031: return STOP;
      16'h0032: return READOUT;
      default:  return NONE;
    endcase
  endfunction

  // One command write. A write answered 0 must have given its command
  // exactly once in a cycle with command_ready high, no later than the
  // answer, and one answered 2 none at all.
  task automatic command(input logic [15:0] address, input logic [31:0] data,
                         output answer_t answer, input string context_name);
    int sent_at;
    send(1, address, data);
    sent_at = request_at;
    await_answer(answer, 200);
    answer.at -= sent_at;
    if (answer.status == 3'd0) begin
      if (pulses.size() != 1) begin
        fail($sformatf("%s: %0d commands for a write answered 0", context_name, pulses.size()));
      end else begin
        if (pulses[0].kind != command_of(address))
          fail($sformatf("%s: command %s for a write of %h", context_name, pulses[0].kind.name(),
                         address));
        if (pulses[0].kind == CAPTURE && pulses[0].samples != data[21:0])
          fail($sformatf("%s: capture of %0d samples for a write of %0d", context_name,
                         pulses[0].samples, data[21:0]));
        if (!pulses[0].ready)
          fail($sformatf("%s: command given with command_ready low", context_name));
        if (pulses[0].at > sent_at + answer.at)
          fail($sformatf("%s: answered before the command was given", context_name));
      end
    end else if (answer.status == 3'd2) begin
      if (pulses.size() != 0)
        fail($sformatf("%s: a write answered 2 gave its command", context_name));
    end else begin
      fail($sformatf("%s: command write answered %0d", context_name, answer.status));
    end
    pulses.delete();
  endtask

  // one read or write that gives no command
  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data,
                        input logic [2:0] status, input logic [31:0] rdata, input bit check_rdata,
                        input int latency_limit);
    answer_t answer;
    int requests = core_requests;
    send(write, address, data);
    await_answer(answer, 200);
    answer.at -= request_at;
    if (answer.status != status)
      fail($sformatf("%s of %h answered %0d, not %0d", write ? "write" : "read", address,
                     answer.status, status));
    if (check_rdata && answer.rdata != rdata)
      fail($sformatf("read of %h gave %h, not %h", address, answer.rdata, rdata));
    if (answer.at > latency_limit)
      fail($sformatf("%s of %h answered after %0d cycles", write ? "write" : "read", address,
                     answer.at));
    if (own_address(address) && core_requests != requests)
      fail($sformatf("request to %h reached the core", address));
    if (pulses.size() != 0) begin
      fail($sformatf("%s of %h gave a command", write ? "write" : "read", address));
      pulses.delete();
    end
  endtask

  // the status inputs at random, held until the next call
  task automatic random_status();
    {snapshot_ready, snapshot_busy, snapshot_capturing, snapshot_reading, snapshot_stored,
     snapshot_overflow, snapshot_cut} = 7'($urandom);
    snapshot_start_time = $urandom;
    snapshot_samples = 22'($urandom);
  endtask

  function automatic logic [31:0] status_word();
    return {24'd0, command_ready, snapshot_cut, snapshot_overflow, snapshot_stored,
            snapshot_reading, snapshot_capturing, snapshot_busy, snapshot_ready};
  endfunction

  // every register read and written once, with the status inputs at random
  task automatic register_round(input int latency_limit);
    random_status();
    for (logic [15:0] address = 16'h0030; address <= 16'h0032; address++)
      access(0, address, $urandom, 3'd0, 32'd0, 1, latency_limit);
    access(0, 16'h0033, 0, 3'd0, status_word(), 1, latency_limit);
    access(0, 16'h0034, 0, 3'd0, snapshot_start_time, 1, latency_limit);
    access(0, 16'h0035, 0, 3'd0, {10'd0, snapshot_samples}, 1, latency_limit);
    for (logic [15:0] address = 16'h0033; address <= 16'h0035; address++)
      access(1, address, $urandom, 3'd4, 0, 0, latency_limit);
    for (logic [15:0] address = 16'h0036; address <= 16'h0037; address++) begin
      access(0, address, 0, 3'd3, 0, 0, latency_limit);
      access(1, address, $urandom, 3'd3, 0, 0, latency_limit);
    end
  endtask

  // a request outside the block, answered by the core stand-in
  task automatic core_access(input bit write, input logic [15:0] address);
    answer_t answer;
    int requests = core_requests;
    core_latency = $urandom_range(0, 6);
    core_next_status = 3'($urandom);
    core_next_rdata = $urandom;
    core_next_aux = $urandom;
    send(write, address, $urandom);
    await_answer(answer, 200);
    if (core_requests != requests + 1)
      fail($sformatf("request to %h reached the core %0d times", address, core_requests - requests));
    if ({answer.status, answer.rdata, answer.aux} != {core_next_status, core_next_rdata, core_next_aux})
      fail($sformatf("core answer %0d %h %h passed on as %0d %h %h", core_next_status,
                     core_next_rdata, core_next_aux, answer.status, answer.rdata, answer.aux));
    if (pulses.size() != 0) begin
      fail($sformatf("request to %h gave a command", address));
      pulses.delete();
    end
  endtask

  // controller side: command_ready falls READY_DROP cycles after its reset
  // and rises RELINK cycles after the release
  task automatic controller_reset(input int cycles);
    fork
      begin
        repeat (READY_DROP) @(negedge clk);
        command_ready = 0;
      end
    join_none
    repeat (cycles) @(negedge clk);
    fork
      begin
        repeat (RELINK) @(negedge clk);
        command_ready = 1;
      end
    join_none
  endtask

  // addresses around the block and across the map
  logic [15:0] address_list [] = '{16'h0000, 16'h0005, 16'h0010, 16'h002f, 16'h0038, 16'h003f,
                                   16'h0130, 16'h0430, 16'h8030, 16'hffff};

  answer_t answer;
  logic [15:0] command_address;
  int last_run, timeout_latency;

  initial begin
    repeat (4) @(negedge clk);
    rst = 0;
    repeat (RELINK) @(negedge clk);
    command_ready = 1;
    repeat (4) @(negedge clk);

    // every register, controller ready
    for (int round = 0; round < 20; round++)
      register_round(2);
    for (int round = 0; round < 60; round++) begin
      command_address = 16'h0030 + 16'($urandom_range(0, 2));
      command(command_address, $urandom, answer, "ready");
      if (answer.status != 0 || answer.at > 3)
        fail($sformatf("ready: write of %h answered %0d after %0d cycles", command_address,
                       answer.status, answer.at));
    end
    command(16'h0030, 32'hffc0_0000, answer, "capture of 0");
    command(16'h0030, 32'h003f_ffff, answer, "largest capture");
    foreach (address_list[i]) begin
      core_access(0, address_list[i]);
      core_access(1, address_list[i]);
    end
    expect_quiet(20, "after the register rounds");
    $display("registers: 20 rounds of every address, 62 commands, %0d core requests passed on",
             core_requests);

    // controller not ready: reads run at once, commands wait and time out
    command_ready = 0;
    @(negedge clk);
    register_round(2);
    for (int kind = 0; kind < 3; kind++) begin
      command(16'h0030 + 16'(kind), $urandom, answer, "not ready");
      if (answer.status != 2)
        fail($sformatf("not ready: write of %h answered %0d", 16'h0030 + kind, answer.status));
      if (answer.at < WAIT || answer.at > WAIT + 4)
        fail($sformatf("not ready: status 2 after %0d cycles", answer.at));
      timeout_latency = answer.at;
    end
    command_ready = 1;
    expect_quiet(3 * WAIT, "ready after a timeout");
    $display("not ready: status 2 after %0d cycles, no command given after command_ready rose",
             timeout_latency);

    // command_ready rising k cycles after the request
    last_run = -1;
    for (int k = 1; k <= WAIT + 8; k++) begin
      command_ready = 0;
      repeat (2) @(negedge clk);
      fork
        begin
          repeat (k) @(negedge clk);
          command_ready = 1;
        end
      join_none
      command(16'h0030 + 16'(k % 3), $urandom, answer, $sformatf("ready after %0d", k));
      if (answer.status == 0)
        last_run = k;
      if (k <= WAIT && answer.status != 0)
        fail($sformatf("ready after %0d cycles: answered %0d", k, answer.status));
      if (k > WAIT + 1 && answer.status != 2)
        fail($sformatf("ready after %0d cycles: answered %0d", k, answer.status));
      expect_quiet(WAIT + 8, $sformatf("ready after %0d", k));
    end
    $display("ready after k cycles: runs up to k = %0d, status 2 beyond", last_run);

    // core reset at every point of a wait: no answer, no command, then normal service
    for (int offset = 1; offset <= WAIT + 1; offset++) begin
      command_ready = 0;
      @(negedge clk);
      send(1, 16'h0030 + 16'(offset % 3), $urandom);
      repeat (offset - 1) @(negedge clk);
      rst = 1;
      repeat (5) @(negedge clk);
      rst = 0;
      repeat (RELINK) @(negedge clk);
      command_ready = 1;
      expect_quiet(2 * WAIT, $sformatf("core reset %0d cycles into a wait", offset));
      command(16'h0031, 0, answer, "after a core reset");
      if (answer.status != 0)
        fail($sformatf("core reset %0d cycles into a wait: next write answered %0d", offset,
                       answer.status));
    end
    $display("core reset 1 to %0d cycles into a wait: never answered or given later", WAIT + 1);

    // first cycle after a core release, with the controller relinking behind it
    for (int kind = 0; kind < 5; kind++) begin
      rst = 1;
      command_ready = 0;
      repeat (10) @(negedge clk);
      fork
        begin
          repeat (RELINK) @(negedge clk);
          command_ready = 1;
        end
      join_none
      rst = 0;
      random_status();
      if (kind < 3) begin
        command(16'h0030 + 16'(kind), 300, answer, "first cycle after a core release");
        if (answer.status != 0)
          fail($sformatf("first cycle after a core release: answered %0d", answer.status));
      end else if (kind == 3) begin
        access(0, 16'h0033, 0, 3'd0, status_word(), 1, 2);
      end else begin
        core_access(0, 16'h0005);
      end
      expect_quiet(WAIT, "first cycle after a core release");
    end
    $display("first cycle after a core release: every command run once, reads answered at once");

    // controller reset alone around a command
    for (int offset = -4; offset <= 4; offset++) begin
      fork
        begin
          repeat (offset + 4) @(negedge clk);
          controller_reset(12);
        end
      join_none
      repeat (4) @(negedge clk);
      command(16'h0030 + 16'((offset + 4) % 3), 100, answer,
              $sformatf("controller reset at %0d", offset));
      if (answer.status != 0)
        fail($sformatf("controller reset at %0d: answered %0d", offset, answer.status));
      expect_quiet(40, $sformatf("controller reset at %0d", offset));
    end

    // controller reset past the wait, then the first cycle after its release
    command_ready = 0;
    @(negedge clk);
    command(16'h0030, 1000, answer, "controller in reset");
    if (answer.status != 2)
      fail($sformatf("controller in reset: answered %0d", answer.status));
    fork
      begin
        repeat (RELINK) @(negedge clk);
        command_ready = 1;
      end
    join_none
    command(16'h0032, 0, answer, "first cycle after a controller release");
    if (answer.status != 0 || answer.at < RELINK)
      fail($sformatf("first cycle after a controller release: answered %0d after %0d cycles",
                     answer.status, answer.at));
    expect_quiet(2 * WAIT, "after a controller release");
    $display("controller reset: commands around it run once, one past the wait answered 2");

    if (errors == 0)
      $display("PASS tb_snapshot_regs");
    else
      $display("FAIL tb_snapshot_regs: %0d errors", errors);
    $finish;
  end

  initial begin
    #2ms;
    $display("FAIL tb_snapshot_regs: time limit");
    $finish;
  end

endmodule
