// Code generator chips against the model's scrambling code
module tb_code_gen
  import stps_pkg::*;
#(
  parameter int VARIANT = VARIANT_A
);

  localparam int JOBS = 12;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #4 clk = !clk;

  string dir;
  logic [31:0] jobs [JOBS];
  logic [1:0]  expect_chips [JOBS*CHIPS_PER_SYMBOL];

  logic        load = 1'b0, job_start = 1'b0, go = 1'b0;
  logic [23:0] load_code;
  logic [7:0]  load_symbol;
  logic        load_busy, chip_valid, chip_first, chip_re_negative, chip_im_negative;

  code_gen u_code (
    .clk, .rst, .load, .load_code, .load_symbol, .load_busy, .job_start,
    .go, .chip_valid, .chip_first, .chip_re_negative, .chip_im_negative
  );

  int errors = 0;
  int job = 0;
  int chip = 0;
  longint cycle = 0, go_cycle;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (go)
      go_cycle = cycle;
    if (chip_valid) begin
      if (chip == 0 && cycle != go_cycle + 2) begin
        $display("job %0d: chip 0 %0d cycles after go", job, cycle - go_cycle);
        errors++;
      end
      if (chip_first != (chip == 0) ||
          {chip_re_negative, chip_im_negative} != expect_chips[job*CHIPS_PER_SYMBOL + chip]) begin
        if (errors < 10)
          $display("job %0d chip %0d: %b%b expected %b", job, chip, chip_re_negative,
                   chip_im_negative, expect_chips[job*CHIPS_PER_SYMBOL + chip]);
        errors++;
      end
      chip++;
    end
  end

  task automatic run_pass();
    @(posedge clk);
    go <= 1'b1;
    @(posedge clk);
    go <= 1'b0;
    repeat (CHIPS_PER_SYMBOL + 4) @(posedge clk);
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", dir))
      $fatal(1, "no +vectors= directory");
    $readmemh({dir, "/code_jobs.hex"}, jobs);
    $readmemh({dir, "/code_chips.hex"}, expect_chips);

    repeat (4) @(posedge clk);
    rst <= 1'b0;
    @(posedge clk);
    load <= 1'b1;
    load_code <= jobs[0][31:8];
    load_symbol <= jobs[0][7:0];
    @(posedge clk);
    load <= 1'b0;

    for (job = 0; job < JOBS; job++) begin
      while (load_busy) @(posedge clk);
      @(posedge clk);
      job_start <= 1'b1;
      // the next job's state is built while this one replays its chips
      if (job + 1 < JOBS) begin
        load <= 1'b1;
        load_code <= jobs[job+1][31:8];
        load_symbol <= jobs[job+1][7:0];
      end
      @(posedge clk);
      job_start <= 1'b0;
      load <= 1'b0;
      // every pass of a job replays the same chips
      for (int p = 0; p < 3; p++) begin
        chip = 0;
        run_pass();
        if (chip != CHIPS_PER_SYMBOL) begin
          $display("job %0d pass %0d: %0d chips", job, p, chip);
          errors++;
        end
      end
    end

    if (errors != 0)
      $fatal(1, "tb_code_gen: %0d errors", errors);
    $display("tb_code_gen: %0d jobs of %0d chips match, three passes each", JOBS, CHIPS_PER_SYMBOL);
    $finish;
  end

endmodule
