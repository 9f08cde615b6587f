// Finger bank testbench: finger samples at the core's strobe rate, records as
// the allocator offers them, shadow writes, commit acknowledgements and
// resets at given samples, and a log of every unit's soft symbols and every
// block word
`timescale 1ps/1ps
module tb_bank;
  import stps_pkg::*;

  parameter int VARIANT = VARIANT_A;
  localparam int USERS = users(VARIANT);
  localparam int MAX_SAMPLES = 1 << 17;
  localparam int MAX_RECORDS = 512;
  localparam int MAX_EVENTS = 512;

  // The core clock runs slightly slow, so that the units, whose fastest rate
  // equals the sample rate, never fall behind the samples.
  logic clk_core = 1'b0, clk_finger = 1'b0;
  always #4167 clk_core = !clk_core;
  always #6250 clk_finger = !clk_finger;

  logic rst_core = 1'b1, rst_finger = 1'b1;
  logic                   sample_valid;
  logic [31:0]            sample_time;
  logic [FINGER_WORD_BITS-1:0] sample_data;
  logic                   record_valid, record_ready;
  assign_record_t         record;
  logic [USERS-1:0]       shadow_active;
  logic [USERS-1:0][23:0] shadow_code;
  logic [USERS-1:0][16:0] shadow_offset;
  logic [3:0]             shadow_lms_step;
  logic [1:0]             commit_ack;
  logic                   block_valid, block_last, fault;
  logic [31:0]            block_data;

  // the register block's mirror read: every bank's entry of a row, a cycle later
  logic [3:0]                      table_row;
  logic [USERS/16-1:0][41:0]       table_entries;

  always_ff @(posedge clk_core)
    for (int k = 0; k < USERS / 16; k++)
      table_entries[k] <= {shadow_active[16 * k + int'(table_row)],
                           shadow_code[16 * k + int'(table_row)],
                           shadow_offset[16 * k + int'(table_row)]};

  finger_bank #(.VARIANT(VARIANT)) dut (.*);

  // inputs
  logic [FINGER_WORD_BITS+31:0] samples [MAX_SAMPLES];
  logic [255:0] records [MAX_RECORDS];
  logic [127:0] events [MAX_EVENTS];
  int sample_count, record_count, event_count, log_file;

  initial begin
    string path;
    if (!$value$plusargs("samples=%s", path)) $fatal(1, "no +samples");
    $readmemh(path, samples);
    if (!$value$plusargs("records=%s", path)) $fatal(1, "no +records");
    $readmemh(path, records);
    if (!$value$plusargs("events=%s", path)) $fatal(1, "no +events");
    $readmemh(path, events);
    if (!$value$plusargs("sample_count=%d", sample_count)) $fatal(1, "no +sample_count");
    if (!$value$plusargs("record_count=%d", record_count)) $fatal(1, "no +record_count");
    if (!$value$plusargs("event_count=%d", event_count)) $fatal(1, "no +event_count");
    if (!$value$plusargs("log=%s", path)) $fatal(1, "no +log");
    log_file = $fopen(path, "w");
  end

  // samples, one every 12 core cycles as from the chip filters
  int sent, next_record, next_event;

  initial begin
    sample_valid = 1'b0;
    sent = 0;
    repeat (30) @(posedge clk_core);
    rst_core <= 1'b0;
    rst_finger <= 1'b0;
    while (sent < sample_count) begin
      {sample_time, sample_data} <= samples[sent];
      sample_valid <= 1'b1;
      @(posedge clk_core);
      sample_valid <= 1'b0;
      sent++;
      repeat (11) @(posedge clk_core);
    end
    repeat (3000) @(posedge clk_core);
    $fwrite(log_file, "E %0d %0d %0d\n", next_record, next_event, record_wait_max);
    $fclose(log_file);
    $finish;
  end

  // events at their samples: 0 shadow user, 1 LMS_STEP, 2 commit
  // acknowledgement, 3 finger reset, 4 core reset
  int reset_hold;

  initial begin
    shadow_active = '0;
    shadow_code = '0;
    shadow_offset = '0;
    shadow_lms_step = 4'(LMS_STEP_DEFAULT);
    commit_ack = '0;
    next_event = 0;
  end

  always @(posedge clk_core) begin
    commit_ack <= '0;
    if (next_event < event_count && sent >= int'(events[next_event][127:96])) begin
      logic [87:0] value;
      value = events[next_event][87:0];
      case (events[next_event][95:88])
        8'd0: begin
          shadow_active[value[47:42]] <= value[41];
          shadow_code[value[47:42]] <= value[40:17];
          shadow_offset[value[47:42]] <= value[16:0];
        end
        8'd1: shadow_lms_step <= value[3:0];
        8'd2: commit_ack[value[0]] <= 1'b1;
        8'd3: begin
          $fwrite(log_file, "R finger %0d\n", sent);
          fork begin
            rst_finger <= 1'b1;
            repeat (int'(value[15:0])) @(posedge clk_finger);
            rst_finger <= 1'b0;
          end join_none
        end
        8'd4: begin
          $fwrite(log_file, "R core %0d\n", sent);
          fork begin
            rst_core <= 1'b1;
            repeat (int'(value[15:0])) @(posedge clk_core);
            rst_core <= 1'b0;
          end join_none
        end
        default: $fatal(1, "unknown event kind");
      endcase
      next_event <= next_event + 1;
    end
  end

  // records, each offered once its issue sample has gone in and held until
  // taken, and the longest wait of one outside the resets
  int record_wait, record_wait_max;

  always @(posedge clk_core) begin
    if (record_valid && !record_ready && !rst_core && !rst_finger)
      record_wait <= record_wait + 1;
    else
      record_wait <= 0;
    if (record_wait > record_wait_max)
      record_wait_max <= record_wait;
    if (record_valid && record_ready) begin
      record_valid <= 1'b0;
      next_record <= next_record + 1;
    end else if (!record_valid && next_record < record_count
                 && sent >= int'(records[next_record][255:224])) begin
      record <= records[next_record][$bits(assign_record_t)-1:0];
      record_valid <= 1'b1;
    end
  end

  initial begin
    record_valid = 1'b0;
    next_record = 0;
    record_wait = 0;
    record_wait_max = 0;
  end

  // no transfer while the logic behind a port is in reset
  always @(posedge clk_core)
    if (rst_core && record_ready)
      $fwrite(log_file, "X record taken in core reset\n");

  for (genvar k = 0; k < 4; k++) begin : watch
    always @(posedge clk_finger) begin
      if (dut.unit[k].finger.soft_valid)
        $fwrite(log_file, "S %0d %0d %0d %0d %0d\n", k, dut.unit[k].finger.soft_user,
                dut.unit[k].finger.soft_slot, $signed(dut.unit[k].finger.soft_i),
                $signed(dut.unit[k].finger.soft_q));
      if (rst_finger && (dut.unit[k].finger.record_valid || dut.unit[k].finger.user_write))
        $fwrite(log_file, "X unit %0d given a transfer in finger reset\n", k);
    end
  end

  always @(posedge clk_finger) begin
    if (block_valid)
      $fwrite(log_file, "W %08x %0d\n", block_data, block_last);
    if (fault)
      $fwrite(log_file, "F %0d %b %b %b\n", sent, dut.sample_gap, dut.unit_lost, dut.symbol_late);
  end

  initial begin
    #(64'd60_000_000_000);
    $fwrite(log_file, "X watchdog\n");
    $fclose(log_file);
    $fatal(1, "watchdog");
  end

endmodule
