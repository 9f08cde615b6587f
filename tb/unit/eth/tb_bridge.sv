// Register bridge: answers, status 2 on a target in reset, no late execution, first cycle after release
`timescale 1ns / 1ps
module tb_bridge;

  logic clk_sys = 0, clk_target = 0;
  always #4.000 clk_sys = !clk_sys;
  always #4.167 clk_target = !clk_target;

  logic sys_rst_request = 1, target_rst_request = 1;
  logic rst_sys, rst_target;
  reset_sync sys_reset (.clk(clk_sys), .rst_async(sys_rst_request), .rst(rst_sys));
  reset_sync target_reset (.clk(clk_target), .rst_async(target_rst_request), .rst(rst_target));

  logic        sys_valid = 0, sys_write = 1, sys_done;
  logic [15:0] sys_addr = 16'h0006;
  logic [31:0] sys_wdata = 0, sys_rdata, sys_aux;
  logic [2:0]  sys_status;
  logic        target_valid, target_write, target_done = 0;
  logic [15:0] target_addr;
  logic [31:0] target_wdata, target_rdata = 0, target_aux = 0;
  logic [2:0]  target_status = 0;
  logic        copy_valid, copy_write;
  logic [15:0] copy_addr;
  logic [31:0] copy_wdata;

  reg_bridge #(.WAIT_CYCLES(32)) dut (.*);

  int errors = 0;

  // the kept copy follows the request in every cycle
  always @(posedge clk_target)
    if (copy_valid !== target_valid
        || target_valid && {copy_write, copy_addr, copy_wdata} !== {target_write, target_addr, target_wdata}) begin
      $display("FAIL request copy %b %h %h against %b %h %h", copy_valid, copy_addr, copy_wdata,
               target_valid, target_addr, target_wdata);
      errors++;
    end

  // target: every request is logged, answered after target_latency cycles
  int unsigned executed [int unsigned];
  realtime     executed_at [int unsigned];
  int          target_latency = 2;
  int          target_count = -1;
  logic [31:0] target_id;

  always @(posedge clk_target) begin
    target_done <= 0;
    if (rst_target) begin
      target_count = -1;
    end else begin
      if (target_valid) begin
        if (target_count >= 0) begin
          $display("FAIL target: request %h while busy", target_wdata);
          errors++;
        end
        executed[target_wdata] = executed.exists(target_wdata) ? executed[target_wdata] + 1 : 1;
        executed_at[target_wdata] = $realtime;
        target_id = target_wdata;
        target_count = target_latency;
      end else if (target_count > 0) begin
        target_count--;
      end else if (target_count == 0) begin
        target_done <= 1;
        target_rdata <= ~target_id;
        target_count = -1;
      end
    end
  end

  // system side
  int unsigned next_id = 1;
  int unsigned status2_ids [$];
  realtime     status2_at [$];

  task automatic access(output logic [2:0] status, output int cycles, input bit expect_ok);
    int unsigned id = next_id++;
    sys_wdata <= id;
    sys_valid <= 1;
    @(posedge clk_sys);
    sys_valid <= 0;
    cycles = 0;
    while (!sys_done) begin
      @(posedge clk_sys);
      cycles++;
      if (cycles > 100000) $fatal(1, "FAIL bridge: no answer to %0d", id);
    end
    status = sys_status;
    if (status == 2'd0 && sys_rdata != ~id) begin
      $display("FAIL bridge: request %0d got the answer %h", id, sys_rdata);
      errors++;
    end
    if (status == 2'd0 && (!executed.exists(id) || executed[id] != 1)) begin
      $display("FAIL bridge: request %0d answered 0 but executed %0d times", id,
               executed.exists(id) ? executed[id] : 0);
      errors++;
    end
    if (status == 2'd2) begin
      status2_ids.push_back(id);
      status2_at.push_back($realtime);
    end
    if (expect_ok && status != 2'd0) begin
      $display("FAIL bridge: request %0d got status %0d", id, status);
      errors++;
    end
    @(posedge clk_sys);
  endtask

  logic [2:0] status;
  int cycles, worst;

  initial begin
    #40 sys_rst_request = 0;
    #7 target_rst_request = 0;
    repeat (30) @(posedge clk_sys);

    // normal traffic
    for (int i = 0; i < 20; i++) begin
      target_latency = i % 5;
      access(status, cycles, 1);
    end

    // target held in reset
    target_rst_request = 1;
    repeat (10) @(posedge clk_sys);
    worst = 0;
    for (int i = 0; i < 5; i++) begin
      access(status, cycles, 0);
      if (status != 2'd2) begin
        $display("FAIL bridge: target in reset answered %0d", status);
        errors++;
      end
      worst = cycles > worst ? cycles : worst;
    end
    $display("bridge: target in reset answered status 2 after %0d cycles", worst);
    if (worst > 40) begin
      $display("FAIL bridge: status 2 took %0d cycles", worst);
      errors++;
    end

    // first target cycle after release
    @(posedge clk_target) target_rst_request = 0;
    @(negedge rst_target);
    @(posedge clk_sys);
    access(status, cycles, 1);
    $display("bridge: first access after target release took %0d cycles", cycles);

    // target reset landing anywhere around a request
    for (int offset = 0; offset < 40; offset++) begin
      target_latency = offset % 3;
      fork
        access(status, cycles, 0);
        begin
          repeat (offset / 2) @(posedge clk_sys);
          #(offset % 2 ? 1.3 : 0.0);
          target_rst_request = 1;
          repeat (1 + offset % 4) @(posedge clk_target);
          target_rst_request = 0;
        end
      join
      repeat (60) @(posedge clk_sys);
      access(status, cycles, 1);
    end

    // target reset during a long request
    target_latency = 400;
    fork
      begin
        access(status, cycles, 0);
        if (status != 2'd2) begin
          $display("FAIL bridge: reset during a request answered %0d", status);
          errors++;
        end
        if (cycles > 60) begin
          $display("FAIL bridge: reset during a request answered after %0d cycles", cycles);
          errors++;
        end
      end
      begin
        repeat (50) @(posedge clk_sys);
        target_rst_request = 1;
        repeat (3) @(posedge clk_target);
        target_rst_request = 0;
      end
    join
    target_latency = 1;
    repeat (20) @(posedge clk_sys);
    access(status, cycles, 1);

    // clk_sys reset during a long request, then a new one
    target_latency = 300;
    fork
      begin
        sys_wdata <= next_id++;
        sys_valid <= 1;
        @(posedge clk_sys);
        sys_valid <= 0;
      end
      begin
        repeat (40) @(posedge clk_sys);
        sys_rst_request = 1;
        repeat (3) @(posedge clk_sys);
        sys_rst_request = 0;
      end
    join
    @(negedge rst_sys);
    target_latency = 1;
    @(posedge clk_sys);
    access(status, cycles, 1);
    $display("bridge: first access after clk_sys release took %0d cycles", cycles);
    repeat (600) @(posedge clk_sys);
    for (int i = 0; i < 5; i++)
      access(status, cycles, 1);

    // nothing answered with status 2 may run later
    repeat (200) @(posedge clk_sys);
    foreach (status2_ids[i])
      if (executed.exists(status2_ids[i]) && executed_at[status2_ids[i]] > status2_at[i]) begin
        $display("FAIL bridge: request %0d answered 2 but executed later", status2_ids[i]);
        errors++;
      end
    $display("bridge: %0d requests, %0d answered status 2", next_id - 1, status2_ids.size());
    if (errors != 0)
      $fatal(1, "FAIL tb_bridge: %0d errors", errors);
    $display("PASS tb_bridge");
    $finish;
  end

endmodule
