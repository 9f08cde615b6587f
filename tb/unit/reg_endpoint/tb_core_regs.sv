// Unit testbench of core_regs: write refusals and the commit answer after both copies
`timescale 1ns / 1ps

module tb_core_regs;

  import stps_pkg::*;

  localparam int COPY_CYCLES = 130;
  localparam int TIMEOUT = 2000;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #4 clk = ~clk;

  logic        reg_valid = 1'b0, reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_done;
  logic [2:0]  reg_status;
  logic [31:0] reg_rdata, reg_aux;

  logic [31:0] sample_time = 32'h1000;
  logic [5:0]  latency;
  logic        retime;
  logic [4:0]  filter_shift;
  logic        dump_request;
  logic [5:0]  dump_user;
  logic        dump_started = 1'b0;
  logic [3:0]  table_row = '0;
  logic [1:0][41:0] table_entries;
  logic        user_we;
  logic [5:0]  user_index;
  logic [1:0]  user_field;
  logic [23:0] user_wdata;
  logic [31:0]       user_active;
  logic [31:0][23:0] user_code;
  logic [31:0][16:0] user_offset;
  logic [7:0]  accum_count, threshold;
  logic [3:0]  lms_step;
  logic        steer_we, steer_engine;
  logic [3:0]  steer_beam;
  logic [2:0]  steer_antenna;
  logic [19:0] steer_weight;
  logic        commit_req;
  logic [1:0]  commit_ack = '0;
  logic [1:0][31:0] commit_time = '0;
  logic [1:0]  copy_busy = '0;
  logic [1:0][15:0] table_version = '0;

  core_regs #(.VARIANT(VARIANT_A)) dut (.*);

  // the user table as an engine sees it, rebuilt from the write-through
  user_table_model #(.NU(32), .FIRST(0)) users (
    .clk, .rst, .user_we, .user_index, .user_field, .user_wdata,
    .shadow_active(user_active), .shadow_code(user_code), .shadow_offset(user_offset)
  );

  int errors = 0;
  int cycle = 0;
  int steer_writes = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (steer_we)
      steer_writes <= steer_writes + 1;
  end

  task automatic fail(string message);
    $display("FAIL cycle %0d: %s", cycle, message);
    errors++;
  endtask

  // answers, in arrival order
  typedef struct {
    logic [2:0]  status;
    logic [31:0] data;
    logic [31:0] aux;
    int          cycle;
  } answer_t;

  answer_t answers[$];

  always @(posedge clk)
    if (reg_done)
      answers.push_back('{reg_status, reg_rdata, reg_aux, cycle});

  task automatic issue(bit write, logic [15:0] address, logic [31:0] value);
    @(negedge clk);
    reg_valid = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = value;
    @(negedge clk);
    reg_valid = 1'b0;
  endtask

  task automatic await(output answer_t answer);
    int waited = 0;
    while (answers.size() == 0 && waited < TIMEOUT) begin
      @(posedge clk);
      waited++;
    end
    if (answers.size() == 0) begin
      fail("no answer");
      answer = '{3'd7, 32'd0, 32'd0, cycle};
    end else begin
      answer = answers.pop_front();
    end
  endtask

  task automatic access(bit write, logic [15:0] address, logic [31:0] value,
                        logic [2:0] status, output logic [31:0] data);
    answer_t answer;
    issue(write, address, value);
    await(answer);
    if (answer.status != status)
      fail($sformatf("%s %04h: status %0d, expected %0d", write ? "write" : "read", address,
                     answer.status, status));
    data = answer.data;
  endtask

  task automatic expect_read(logic [15:0] address, logic [31:0] value, logic [31:0] mask);
    logic [31:0] data;
    access(0, address, 0, 0, data);
    if ((data & mask) != (value & mask))
      fail($sformatf("read %04h: %08h, expected %08h", address, data, value));
  endtask

  // Answer latency in cycles from the request, one figure per kind of read. A
  // change is a change of the register block's timing, which the bridge
  // tolerates, but it must be made on purpose.
  localparam int DIRECT_LATENCY = 2;
  localparam int STEER_LATENCY = 3;
  localparam int USER_LATENCY = 3;

  task automatic timed_read(logic [15:0] address, logic [31:0] value, logic [2:0] status, int latency);
    answer_t answer;
    int start;
    @(negedge clk);
    start = cycle;
    reg_valid = 1'b1;
    reg_write = 1'b0;
    reg_addr = address;
    reg_wdata = '0;
    @(negedge clk);
    reg_valid = 1'b0;
    await(answer);
    if (answer.status != status || answer.data != value)
      fail($sformatf("read %04h: status %0d data %08h, expected %0d and %08h", address, answer.status,
                     answer.data, status, value));
    if (answer.cycle - start != latency)
      fail($sformatf("read %04h answered after %0d cycles, expected %0d", address, answer.cycle - start,
                     latency));
  endtask

  // engine stand-in: acknowledge at the boundary, copy busy from the next cycle
  task automatic engine_switch(int engine, logic [31:0] time_value, int copy_delay);
    @(negedge clk);
    commit_ack[engine] = 1'b1;
    commit_time[engine] = time_value;
    table_version[engine] = table_version[engine] + 16'd1;
    @(negedge clk);
    commit_ack[engine] = 1'b0;
    repeat (copy_delay) @(negedge clk);
    copy_busy[engine] = 1'b1;
    repeat (COPY_CYCLES) @(negedge clk);
    copy_busy[engine] = 1'b0;
  endtask

  localparam logic [15:0] STEER_LAST = 16'h047F;
  localparam logic [15:0] USER_CODE_0 = 16'h0101;

  initial begin
    logic [31:0] data;
    answer_t answer;
    int copies_end, writes_before;

    repeat (4) @(negedge clk);
    rst = 1'b0;
    repeat (2) @(negedge clk);

    // shadow writes outside a commit
    access(1, STEER_LAST, 32'h0155_0077, 0, data);
    access(1, USER_CODE_0, 32'h00AB_CDEF, 0, data);
    access(1, 16'h0021, 32'h33, 0, data);
    expect_read(STEER_LAST, 32'h0155_0077, 32'h03FF_03FF);

    // user table read-back: written fields, and zero for fields not written
    // since the reset
    access(1, 16'h017E, 32'h0001_2345, 0, data);
    expect_read(USER_CODE_0, 32'h00AB_CDEF, 32'hFFFF_FFFF);
    expect_read(16'h0102, 32'h0, 32'hFFFF_FFFF);
    expect_read(16'h0100, 32'h0, 32'hFFFF_FFFF);
    expect_read(16'h017E, 32'h0001_2345, 32'hFFFF_FFFF);
    expect_read(16'h017D, 32'h0, 32'hFFFF_FFFF);
    if (user_offset[31] != 17'h1_2345 || user_code[31] != 24'd0)
      fail("user write-through did not reach the shadow copy");

    // every direct register, the decode of unknown addresses, and the answer latencies
    access(1, 16'h0006, 32'hFFFF_FF27, 0, data);
    timed_read(16'h0006, 32'h27, 0, DIRECT_LATENCY);
    access(1, 16'h000C, 32'hFFFF_FFE9, 0, data);
    timed_read(16'h000C, 32'h09, 0, DIRECT_LATENCY);
    access(1, 16'h0012, 32'h0000_0125, 0, data);
    timed_read(16'h0012, 32'h0000_0125, 0, DIRECT_LATENCY);
    if (!dump_request || dump_user != 6'h25)
      fail("DUMP_REQUEST write did not reach its outputs");
    timed_read(16'h0005, 32'h1000, 0, DIRECT_LATENCY);
    timed_read(16'h0021, 32'h33, 0, DIRECT_LATENCY);
    timed_read(16'h0022, 32'(LMS_STEP_DEFAULT), 0, DIRECT_LATENCY);
    timed_read(16'h0010, 32'h0, 0, DIRECT_LATENCY);
    timed_read(16'h0007, 32'h0, 0, DIRECT_LATENCY);
    timed_read(16'h0008, 32'h0, 3, DIRECT_LATENCY);
    timed_read(16'h0206, 32'h0, 3, DIRECT_LATENCY);
    timed_read(16'h0103, 32'h0, 3, DIRECT_LATENCY);
    timed_read(16'h0180, 32'h0, 3, DIRECT_LATENCY);
    timed_read(STEER_LAST, 32'h0155_0077, 0, STEER_LATENCY);
    access(1, 16'h0400, 32'h0201_0103, 0, data);
    timed_read(16'h0400, 32'h0201_0103, 0, STEER_LATENCY);
    timed_read(USER_CODE_0, 32'h00AB_CDEF, 0, USER_LATENCY);
    timed_read(16'h017E, 32'h0001_2345, 0, USER_LATENCY);
    fork
      begin
        @(posedge retime);
        repeat (2) @(negedge clk);
        if (retime)
          fail("RETIME pulse longer than a cycle");
      end
      access(1, 16'h0007, 32'h1, 0, data);
    join
    access(1, 16'h0012, 32'h0, 0, data);

    // read-only registers
    access(1, 16'h0005, 32'h1234, 4, data);
    access(1, 16'h0011, 32'h1234, 4, data);
    expect_read(16'h0011, 32'h0, 32'hFFFF_FFFF);

    // accumulation count below the smallest legal value
    access(1, 16'h0020, 32'(ACCUM_COUNT_MIN - 1), 6, data);
    access(1, 16'h0020, 32'h0, 6, data);
    expect_read(16'h0020, 32'(ACCUM_COUNT_DEFAULT), 32'hFF);
    access(1, 16'h0020, 32'(ACCUM_COUNT_MIN), 0, data);
    expect_read(16'h0020, 32'(ACCUM_COUNT_MIN), 32'hFF);

    // commit open: every shadow write is refused and changes nothing
    issue(1, 16'h0010, 32'h1);
    repeat (10) @(posedge clk);
    if (answers.size() != 0)
      fail("COMMIT answered before any engine switched");
    writes_before = steer_writes;
    access(1, STEER_LAST, 32'h0000_0001, 5, data);
    access(1, USER_CODE_0, 32'h0000_0001, 5, data);
    access(1, 16'h0100, 32'h1, 5, data);
    access(1, 16'h0020, 32'h9, 5, data);
    access(1, 16'h0021, 32'h9, 5, data);
    access(1, 16'h0022, 32'h9, 5, data);
    access(1, 16'h0010, 32'h1, 5, data);
    if (steer_writes != writes_before)
      fail("a refused steering write reached the engines");
    if (user_code[0] != 24'hABCDEF || user_active[0] != 1'b0)
      fail("a refused user write reached the user table");
    expect_read(STEER_LAST, 32'h0155_0077, 32'h03FF_03FF);
    expect_read(16'h0020, 32'(ACCUM_COUNT_MIN), 32'hFF);
    expect_read(16'h0021, 32'h33, 32'hFF);
    expect_read(16'h0022, 32'(LMS_STEP_DEFAULT), 32'hF);

    // Engine 0 copies with its acknowledgement, engine 1 starts its copy a
    // few cycles after it. The answer must wait for the later copy to end.
    fork
      engine_switch(0, 32'h0001_2345, 0);
      begin
        repeat (40) @(negedge clk);
        engine_switch(1, 32'h0001_2400, 6);
      end
      begin
        repeat (20) @(negedge clk);
        access(1, STEER_LAST, 32'h0000_0002, 5, data);
        repeat (40) @(negedge clk);
        access(1, 16'h0021, 32'h9, 5, data);
      end
    join
    copies_end = cycle;
    await(answer);
    if (answer.status != 0)
      fail($sformatf("COMMIT status %0d", answer.status));
    if (answer.data != 32'h0001_2345 || answer.aux != 32'h0001_2400)
      fail($sformatf("COMMIT times %08h %08h", answer.data, answer.aux));
    if (answer.cycle < copies_end)
      fail($sformatf("COMMIT answered in cycle %0d, before the copies ended in %0d", answer.cycle,
                     copies_end));
    if (answer.cycle > copies_end + 4)
      fail($sformatf("COMMIT answered %0d cycles after the copies ended", answer.cycle - copies_end));

    // after the answer the shadow takes writes again
    writes_before = steer_writes;
    access(1, STEER_LAST, 32'h0000_0003, 0, data);
    access(1, 16'h0100, 32'h1, 0, data);
    repeat (2) @(posedge clk);
    if (steer_writes != writes_before + 1)
      fail("steering write after the commit did not reach the engines");
    if (user_active[0] != 1'b1)
      fail("user write after the commit was lost");
    expect_read(STEER_LAST, 32'h0000_0003, 32'h03FF_03FF);

    // the finger bank's row read, then a reset clears both copies, and a read
    // sent in the first cycle after the release waits for the sweep
    access(1, 16'h015D, 32'h00C3_5A17, 0, data);
    access(1, 16'h015E, 32'h0001_86A0, 0, data);
    access(1, 16'h015C, 32'h1, 0, data);
    table_row = 4'd7;
    repeat (2) @(negedge clk);
    if (table_entries[1] != {1'b1, 24'hC3_5A17, 17'h1_86A0} || table_entries[0] != '0)
      fail($sformatf("table row 7: %h %h", table_entries[1], table_entries[0]));
    @(negedge clk);
    rst = 1'b1;
    repeat (3) @(negedge clk);
    rst = 1'b0;
    writes_before = cycle;
    for (int word = 0; word < 3; word++)
      expect_read(16'h015C + 16'(word), 32'h0, 32'hFFFF_FFFF);
    if (cycle - writes_before < 4 * 32)
      fail($sformatf("reads after the reset answered %0d cycles after the release, before the sweep ended",
                     cycle - writes_before));
    if (table_entries != '0)
      fail($sformatf("table row 7 after the reset: %h", table_entries));
    expect_read(STEER_LAST, 32'h0000_0003, 32'h03FF_03FF);

    repeat (10) @(posedge clk);
    if (answers.size() != 0)
      fail("answers left over");
    if (errors == 0)
      $display("PASS core_regs");
    $finish;
  end

  initial begin
    #1_000_000;
    $display("FAIL watchdog");
    $finish;
  end

endmodule
