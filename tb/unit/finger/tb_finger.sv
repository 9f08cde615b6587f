// Finger unit testbench: user table, sample words with uneven spacing, records
// at their issue samples, and a log of every soft symbol
module tb_finger;
  import stps_pkg::*;

  parameter int VARIANT = VARIANT_A;
  parameter int UNIT = 0;
  parameter bit ADAPT = 1'b1;
  parameter int SLOTS_PER_USER = FINGERS_PER_USER;
  localparam int MAX_SAMPLES = 1 << 17;
  localparam int MAX_RECORDS = 256;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #6.25 clk = !clk;

  logic           sample_valid, sample_ready;
  logic [31:0]    sample_time;
  logic [FINGER_WORD_BITS-1:0] sample_data;
  logic           user_write;
  logic [5:0]     user_index;
  logic [23:0]    user_code;
  logic [16:0]    user_offset;
  logic           record_valid, record_ready;
  assign_record_t record;
  logic [3:0]     lms_step;
  logic           soft_valid;
  logic [5:0]     soft_user;
  logic [26:0]    soft_slot;
  logic [15:0]    soft_i, soft_q;
  logic           sample_gap, symbol_lost;

  logic           window_write, round_ready, round_start, round_running, sums_ready;
  logic [8:0]     window_address;
  logic [16*FINGER_PART_BITS-1:0] window_data;
  logic [3:0]     round_position;
  logic [30:0]    round_now;
  logic [15:0]    frame_chip;

  finger_front front (.*, .units_ready(sums_ready));

  finger_unit #(.VARIANT(VARIANT), .UNIT(UNIT), .SLOTS_PER_USER(SLOTS_PER_USER), .ADAPT(ADAPT)) dut (.*);

  // inputs
  logic [FINGER_WORD_BITS+31:0] samples [MAX_SAMPLES];
  logic [255:0] records [MAX_RECORDS];
  logic [63:0]  users [64];
  int sample_count, record_count, user_count, log_file;

  initial begin
    string path;
    if (!$value$plusargs("samples=%s", path)) $fatal(1, "no +samples");
    $readmemh(path, samples);
    if (!$value$plusargs("records=%s", path)) $fatal(1, "no +records");
    $readmemh(path, records);
    if (!$value$plusargs("users=%s", path)) $fatal(1, "no +users");
    $readmemh(path, users);
    if (!$value$plusargs("sample_count=%d", sample_count)) $fatal(1, "no +sample_count");
    if (!$value$plusargs("record_count=%d", record_count)) $fatal(1, "no +record_count");
    if (!$value$plusargs("user_count=%d", user_count)) $fatal(1, "no +user_count");
    if (!$value$plusargs("log=%s", path)) $fatal(1, "no +log");
    log_file = $fopen(path, "w");
  end

  // stimulus
  int sent, next_record;

  initial begin
    sample_valid = 1'b0;
    user_write = 1'b0;
    record_valid = 1'b0;
    lms_step = 4'd4;
    sent = 0;
    next_record = 0;
    repeat (20) @(posedge clk);
    rst <= 1'b0;
    for (int u = 0; u < user_count; u++) begin
      @(posedge clk);
      user_write <= 1'b1;
      {user_index, user_code, user_offset} <= users[u][46:0];
    end
    @(posedge clk);
    user_write <= 1'b0;

    // eight cycles per word on average, as from the crossing FIFO, in stretches
    // of even spacing and of pairs, and a stretch offered faster than the unit
    // takes words, which keeps its rounds back to back
    while (sent < sample_count) begin
      int spacing;
      case (sent / 4096 % 3)
        0: spacing = sent % 3 == 0 ? 7 : sent % 3 == 1 ? 9 : 8;
        1: spacing = sent % 2 == 0 ? 1 : 15;
        default: spacing = 4;
      endcase
      {sample_time, sample_data} <= samples[sent];
      sample_valid <= 1'b1;
      @(posedge clk);
      while (!sample_ready) @(posedge clk);
      sample_valid <= 1'b0;
      sent++;
      repeat (spacing - 1) @(posedge clk);
    end
    repeat (400) @(posedge clk);
    $fwrite(log_file, "E %0d %0d %0d\n", int'(sample_gap), next_record, int'(symbol_lost));
    $fclose(log_file);
    $finish;
  end

  // records, each sent once its issue sample has gone in
  always @(posedge clk) begin
    if (record_valid && record_ready) begin
      record_valid <= 1'b0;
      next_record <= next_record + 1;
    end else if (!record_valid && next_record < record_count
                 && sent >= int'(records[next_record][255:224])) begin
      record <= records[next_record][$bits(assign_record_t)-1:0];
      record_valid <= 1'b1;
    end
  end

  // The unit's outputs hold their power-on content until the first edge of
  // its reset, so a symbol is taken only outside the reset, as the bank does.
  always @(posedge clk)
    if (soft_valid && !rst)
      $fwrite(log_file, "S %0d %0d %0d %0d\n", soft_user, soft_slot, $signed(soft_i), $signed(soft_q));

  // the sample count at which each user's code load ends
  localparam int UNIT_USERS = stps_pkg::users(VARIANT) / 4;
  logic [UNIT_USERS-1:0] loaded_seen = '0;

  always @(posedge clk)
    if (!rst)
      for (int u = 0; u < UNIT_USERS; u++)
        if (dut.user_loaded[u] && !loaded_seen[u]) begin
          loaded_seen[u] <= 1'b1;
          $fwrite(log_file, "L %0d %0d\n", UNIT * UNIT_USERS + u, sent);
        end

  initial begin
    #(64'd50_000_000_000);
    $fwrite(log_file, "X watchdog\n");
    $fclose(log_file);
    $fatal(1, "watchdog");
  end

endmodule
