// Record queues of A in block RAM against a model queue per unit: random
// records and takes, runs of full queues, and a restart in mid-traffic.
module tb_queues;
  import stps_pkg::*;

  parameter int SLOTS_PER_USER = FINGERS_PER_USER;
  localparam int CYCLES = 200_000;

  logic           clk = 1'b0;
  logic           rst = 1'b1;
  logic           in_valid;
  logic [1:0]     in_unit;
  logic [3:0]     in_ready, out_valid, out_ready;
  assign_record_t in_data;
  assign_record_t out_data [4];

  finger_queues #(.SLOTS_PER_USER(SLOTS_PER_USER)) queues (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (in_valid),
    .in_unit   (in_unit),
    .in_ready  (in_ready),
    .in_data   (in_data),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  (out_data)
  );

  always #5 clk = !clk;

  // The queues keep only the slot bits that SLOTS_PER_USER needs.
  function automatic assign_record_t random_record();
    logic [$bits(assign_record_t)-1:0] bits;
    assign_record_t record;
    for (int i = 0; i < $bits(bits); i += 32)
      bits[i +: 32] = $urandom;
    record = assign_record_t'(bits);
    record.slot = FINGER_SLOT_BITS'(record.slot % (1 << $clog2(SLOTS_PER_USER)));
    return record;
  endfunction

  // model: the records each unit holds, oldest first
  assign_record_t expected [4][$];
  int errors = 0, taken = 0, full_cycles = 0, longest_wait = 0;
  int waiting [4];
  int pressure;

  initial begin
    in_valid = 1'b0;
    in_unit = '0;
    in_data = '0;
    out_ready = '0;
    repeat (4) @(negedge clk);
    rst = 1'b0;

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      // Phases in which the units take nothing fill their queues.
      pressure = (cycle / 5_000) % 3;
      @(negedge clk);
      in_valid = $urandom_range(0, 2) != 0;
      in_unit = 2'($urandom);
      in_data = random_record();
      for (int k = 0; k < 4; k++)
        out_ready[k] = pressure == 0 ? 1'b0 : $urandom_range(0, pressure == 1 ? 7 : 1) == 0;
      if (cycle == CYCLES / 2)
        rst = 1'b1;
      else if (cycle == CYCLES / 2 + 3)
        rst = 1'b0;

      #1;
      if (rst) begin
        for (int k = 0; k < 4; k++)
          expected[k].delete();
        continue;
      end

      // capacity as a queue of 16 records with its head
      for (int k = 0; k < 4; k++) begin
        if (in_ready[k] != (expected[k].size() < 16)) begin
          errors++;
          if (errors < 10)
            $display("cycle %0d: unit %0d ready %0b with %0d records held", cycle, k, in_ready[k],
                     expected[k].size());
        end
        if (!in_ready[k])
          full_cycles++;
      end

      // a head that is offered is the oldest record, and one is offered
      // within three cycles of being there
      for (int k = 0; k < 4; k++) begin
        if (out_valid[k]) begin
          if (expected[k].size() == 0 || out_data[k] != expected[k][0]) begin
            errors++;
            if (errors < 10)
              $display("cycle %0d: unit %0d offered a record that is not its oldest", cycle, k);
          end
          waiting[k] = 0;
        end else if (expected[k].size() != 0) begin
          waiting[k]++;
          if (waiting[k] > longest_wait)
            longest_wait = waiting[k];
        end else
          waiting[k] = 0;
        if (out_valid[k] && out_ready[k]) begin
          void'(expected[k].pop_front());
          taken++;
        end
      end
      if (in_valid && in_ready[in_unit])
        expected[in_unit].push_back(in_data);
    end

    // Three units fetch ahead of the fourth, so its head waits up to 9 cycles.
    if (longest_wait > 9) begin
      errors++;
      $display("a record waited %0d cycles behind an empty head", longest_wait);
    end
    $display("queues: %0d records taken, %0d unit cycles full, longest wait %0d cycles", taken,
             full_cycles, longest_wait);
    if (errors != 0 || taken == 0 || full_cycles == 0)
      $display("FAIL queues, %0d slots, %0d errors", SLOTS_PER_USER, errors);
    else
      $display("PASS queues, %0d slots", SLOTS_PER_USER);
    $finish;
  end

endmodule
