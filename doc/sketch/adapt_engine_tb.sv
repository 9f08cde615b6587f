// Job rate of the adaptation engine sketch. One engine takes 20 jobs back to
// back, and each job also runs alone on an engine of its own. Every job must
// start 2 NA cycles after the one before and write the same weights as alone.
module adapt_engine_tb;
  parameter int NA = 8;
  parameter int LANES = 1;
  parameter int FINGER_BITS = 8;

  localparam int JOBS = 20;
    localparam int CYCLES = JOBS * 2 * NA + 200;
  localparam int JOB_BITS = FINGER_BITS + 2;

  logic clk = 1'b0;
  logic rst = 1'b1;
  int   cycle = 0;

  always #5 clk = !clk;

  always @(posedge clk)
    cycle <= cycle + 1;

  // jobs: distinct fingers, every third one new, banks alternating
  function automatic logic [JOB_BITS-1:0] job_of(int j);
    return {1'(j % 2), 1'(j % 3 == 0), FINGER_BITS'(j * 37 + 5)};
  endfunction

  // operands of a finger and antenna (w_q, w_i, p_i, p_q), of a size that
  // keeps G near the reference and the new weights off the rails
  function automatic logic [67:0] operand(logic [JOB_BITS-1:0] job, logic [2:0] antenna);
    int seed;
    logic [17:0] w_i, w_q;
    logic [15:0] p_i, p_q;
    seed = int'(job[FINGER_BITS-1:0]) * 8 + int'(antenna) + 1;
    w_i = 18'((seed * 7919) % 8001 - 4000);
    w_q = 18'((seed * 104729) % 8001 - 4000);
    p_i = 16'((seed * 2657) % 4001 - 2000);
    p_q = 16'((seed * 40503) % 4001 - 2000);
    return {w_q, w_i, p_i, p_q};
  endfunction

  logic [1:0][LANES-1:0]               push;
  logic [JOBS-1:0]                     single_push;
  logic [1:0][LANES-1:0][JOB_BITS-1:0] word;
  logic [3:0][67:0]                    pilot_stream, update_stream;
  logic [JOBS:0]                       write_valid;
  logic [JOBS:0][FINGER_BITS-1:0]      write_finger;
  logic [JOBS:0][2:0]                  write_antenna;
  logic [JOBS:0][35:0]                 write_data;

  adapt_engine #(.NA(NA), .LANES(LANES), .FINGER_BITS(FINGER_BITS)) chained (
    .clk, .rst, .job_push(push[0]), .job_word(word[0]), .lms_step(4'd4),
    .pilot_stream, .update_stream, .pilot_take(), .update_take(),
    .write_valid(write_valid[0]), .write_finger(write_finger[0]), .write_antenna(write_antenna[0]),
    .write_bank(), .write_data(write_data[0]));

  // operand sources: antenna a on source a / 2, the others zero
  always_comb begin
    pilot_stream = '0;
    update_stream = '0;
    if (chained.pilot_busy)
      pilot_stream[(chained.pilot_antenna / 2) % 4] = operand(chained.pilot_job, chained.pilot_antenna);
    if (chained.update_busy)
      update_stream[(chained.update_antenna / 2) % 4] = operand(chained.update_job, chained.update_antenna);
  end

  // one engine for each job alone
  for (genvar j = 0; j < JOBS; j++) begin : single
    logic [3:0][67:0] pilot_single, update_single;

    adapt_engine #(.NA(NA), .LANES(LANES), .FINGER_BITS(FINGER_BITS)) engine (
      .clk, .rst, .job_push(single_push[j] ? push[1] : '0), .job_word(word[1]), .lms_step(4'd4),
      .pilot_stream(pilot_single), .update_stream(update_single), .pilot_take(), .update_take(),
      .write_valid(write_valid[j+1]), .write_finger(write_finger[j+1]), .write_antenna(write_antenna[j+1]),
      .write_bank(), .write_data(write_data[j+1]));

    always_comb begin
      pilot_single = '0;
      update_single = '0;
      if (engine.pilot_busy)
        pilot_single[(engine.pilot_antenna / 2) % 4] = operand(engine.pilot_job, engine.pilot_antenna);
      if (engine.update_busy)
        update_single[(engine.update_antenna / 2) % 4] = operand(engine.update_job, engine.update_antenna);
    end
  end

  // pushes: the chained engine one job a cycle, lanes in turn, and each single
  // engine its own job
  initial begin
    push = '0;
    single_push = '0;
    word = '0;
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    for (int j = 0; j < JOBS; j++) begin
      @(posedge clk);
      push <= '0;
      push[0][j % LANES] <= 1'b1;
      word[0][j % LANES] <= job_of(j);
      push[1][j % LANES] <= 1'b1;
      word[1][j % LANES] <= job_of(j);
      single_push <= JOBS'(1) << j;
    end
    @(posedge clk);
    push <= '0;
    single_push <= '0;
  end

  // starts and writes
  localparam int KEYS = 2 ** FINGER_BITS * 8;

  int          starts [JOBS + 4];
  int          start_count = 0;
  logic [35:0] written [2][KEYS];
  logic        seen [2][KEYS];
  int          write_count [2] = '{0, 0};
  int          errors = 0;

  initial
    for (int k = 0; k < KEYS; k++) begin
      seen[0][k] = 1'b0;
      seen[1][k] = 1'b0;
    end

  always @(posedge clk) begin
    if (!rst && chained.pilot_busy && !chained.pilot_phase && chained.pilot_antenna == 0) begin
      if (start_count < JOBS + 4)
        starts[start_count] = cycle;
      start_count++;
    end
    if (chained.pilot_tag[3].valid && chained.pilot_tag[3].last
        && $isunknown({chained.sum_gi, chained.sum_gq, chained.sum_e})) begin
      $display("chained: unknown pilot sums in cycle %0d", cycle);
      errors++;
    end
    for (int i = 0; i <= JOBS; i++)
      if (write_valid[i]) begin
        int e, key;
        e = i == 0 ? 0 : 1;
        key = int'(write_finger[i]) * 8 + int'(write_antenna[i]);
        if (seen[e][key]) begin
          $display("engine %0d: finger %0d antenna %0d written twice", i, write_finger[i], write_antenna[i]);
          errors++;
        end
        written[e][key] = write_data[i];
        seen[e][key] = 1'b1;
        write_count[e]++;
      end
  end

  initial begin
    repeat (CYCLES) @(posedge clk);

    if (start_count != JOBS) begin
      $display("chained: %0d jobs started, expected %0d", start_count, JOBS);
      errors++;
    end
    for (int j = 1; j < start_count && j < JOBS + 4; j++)
      if (starts[j] - starts[j-1] != 2 * NA) begin
        $display("chained: job %0d started %0d cycles after the one before, expected %0d",
                 j, starts[j] - starts[j-1], 2 * NA);
        errors++;
      end

    for (int e = 0; e < 2; e++)
      if (write_count[e] != JOBS * NA) begin
        $display("%s: %0d weights written, expected %0d", e == 0 ? "chained" : "alone", write_count[e], JOBS * NA);
        errors++;
      end
    for (int j = 0; j < JOBS; j++)
      for (int a = 0; a < NA; a++) begin
        int key;
        key = int'(job_of(j) & {FINGER_BITS{1'b1}}) * 8 + a;
        if (!seen[0][key] || !seen[1][key])
          $display("job %0d antenna %0d: no weight written (chained %0d, alone %0d)",
                   j, a, seen[0][key], seen[1][key]);
        else if ($isunknown(written[0][key]))
          $display("job %0d antenna %0d: unknown weight %h", j, a, written[0][key]);
        else if (written[0][key] !== written[1][key])
          $display("job %0d antenna %0d: chained %h, alone %h", j, a, written[0][key], written[1][key]);
        else
          continue;
        errors++;
      end

    if (start_count == JOBS)
      $display("NA %0d, %0d lanes: %0d jobs started in cycles %0d to %0d, %0d weights written",
               NA, LANES, start_count, starts[0], starts[JOBS-1], write_count[0]);
    if (errors != 0)
      $fatal(1, "FAIL: %0d errors", errors);
    $display("PASS");
    $finish;
  end

endmodule
