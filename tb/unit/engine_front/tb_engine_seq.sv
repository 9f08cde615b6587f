// Sequencer schedule, commits, pages and marks, logged for check_seq.py
module tb_engine_seq
  import stps_pkg::*;
#(
  parameter int VARIANT = VARIANT_A,
  parameter int ENGINE = VARIANT == VARIANT_B ? 1 : 0
);

  localparam int NU = users_per_engine(VARIANT);
  localparam int HEADER = 13;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #4 clk = !clk;

  string dir;
  logic [47:0] config_rows [HEADER + 2*NU];
  int log_file;

  // time base
  logic        sample_strobe = 1'b0;
  logic [31:0] sample_time, aligned_time;
  logic [16:0] aligned_index;
  logic [1:0]  aligned_blanked;

  // table
  logic        user_we = 1'b0;
  logic [5:0]  user_index;
  logic [1:0]  user_field;
  logic [23:0] user_wdata;
  logic [7:0]          shadow_accum_count, shadow_threshold;
  logic        commit_req = 1'b0;
  logic        commit_ack, steer_copy, steer_copy_parity;
  logic [31:0] commit_time;
  logic [15:0] version;

  logic        job_start, job_first, job_last;
  logic [31:0] job_time;
  pass_desc_t  job_desc;
  logic        code_load;
  logic [23:0] code_number;
  logic [7:0]  code_symbol;
  logic        grid_done = 1'b0, grid_done_page = 1'b0;
  logic        grid_ready, grid_release = 1'b0;
  grid_desc_t  grid_desc;
  logic        dump_request = 1'b0;
  logic [5:0]  dump_user = '0;
  logic        page_wanted, wanted_before = 1'b0;
  bit          hold_pages = 1'b0;
  logic [31:0] hold_from;

  // correlator occupancy, from the cycle after job_start to the end of its drain
  localparam int JOB_CYCLES = PASSES_PER_SYMBOL * PASS_CYCLES_MAX + LANES_PER_SLOT + 5;
  int  busy_left = 0;
  logic job_ready;

  assign job_ready = busy_left == 0;

  always @(posedge clk)
    if (job_start) begin
      if (busy_left != 0)
        $fatal(1, "tb_engine_seq: job issued while the correlator is busy");
      busy_left <= JOB_CYCLES;
    end else if (busy_left != 0) begin
      busy_left <= busy_left - 1;
    end

  engine_seq #(.VARIANT(VARIANT), .ENGINE(ENGINE)) u_seq (
    .clk, .rst,
    .time_loaded(1'b1), .sample_strobe, .sample_time, .aligned_time, .aligned_index, .aligned_blanked,
    .user_we, .user_index, .user_field, .user_wdata, .shadow_accum_count, .shadow_threshold,
    .commit_req, .commit_ack, .commit_time, .version, .steer_copy, .steer_copy_parity,
    .units_idle(job_ready), .job_start, .job_time, .job_first, .job_last, .job_desc,
    .code_load, .code_number, .code_symbol,
    .grid_done, .grid_done_page, .grid_ready, .grid_desc, .grid_release, .grid_keep(1'b0), .page_return(1'b0),
    .dump_request, .dump_user, .page_wanted
  );

  function automatic logic [31:0] cfg(int row);
    return config_rows[row][31:0];
  endfunction

  // The table goes through the register write-through, one field per cycle,
  // as the register block sends it. Its writes end before the commit is raised
  // and only change the shadow.
  task automatic write_field(int u, int field, logic [23:0] value);
    @(posedge clk);
    user_we <= 1'b1;
    user_index <= 6'(ENGINE * NU + u);
    user_field <= 2'(field);
    user_wdata <= value;
  endtask

  task automatic load_table(int base);
    for (int u = 0; u < NU; u++) begin
      write_field(u, 0, 24'(config_rows[base + u][41]));
      write_field(u, 1, config_rows[base + u][23:0]);
      write_field(u, 2, 24'(config_rows[base + u][40:24]));
    end
    @(posedge clk);
    user_we <= 1'b0;
  endtask

  task automatic load_table_empty();
    for (int u = 0; u < NU; u++)
      write_field(u, 0, 24'd0);
    @(posedge clk);
    user_we <= 1'b0;
  endtask

  // strobes and the aligned stream
  longint cycle = 0;
  int phase = 0;
  int strobes = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    phase <= phase == CYCLES_PER_SAMPLE - 1 ? 0 : phase + 1;
    sample_strobe <= phase == CYCLES_PER_SAMPLE - 1;
    if (phase == CYCLES_PER_SAMPLE - 1) begin
      longint t, aligned;
      t = longint'(cfg(0)) + strobes;
      aligned = t - longint'(cfg(1));
      sample_time <= 32'(t);
      aligned_time <= 32'(aligned);
      aligned_index <= 17'(aligned % SAMPLES_PER_FRAME);
      aligned_blanked[0] <= t >= cfg(5) && t < cfg(5) + cfg(6);
      aligned_blanked[1] <= t >= cfg(7) && t < cfg(7) + cfg(8);
      strobes <= strobes + 1;
    end
  end

  // log
  int jobs = 0;
  int grids = 0;
  longint done_at [2] = '{-1, -1};
  int release_wait = 0;

  always @(posedge clk) begin
    if (job_start) begin
      $fdisplay(log_file, "job %0d %0d %0d %0d %0d %0d %0d %0d", sample_time, job_time, job_first,
                job_last, job_desc.user, job_desc.page, job_desc.version_parity, job_desc.marked);
      jobs++;
      // the back half would finish the grid about one symbol later
      if (job_last)
        done_at[job_desc.page] = cycle + 6100;
    end
    if (code_load)
      $fdisplay(log_file, "code %0d %0d", code_number, code_symbol);
    if (commit_ack)
      $fdisplay(log_file, "ack %0d %0d", commit_time, version);
    if (steer_copy)
      $fdisplay(log_file, "copy %0d", steer_copy_parity);
    if (page_wanted != wanted_before)
      $fdisplay(log_file, "wanted %0d %0d", sample_time, page_wanted);
    wanted_before <= page_wanted;

    grid_done <= 1'b0;
    for (int p = 0; p < 2; p++)
      if (cycle == done_at[p]) begin
        grid_done <= 1'b1;
        grid_done_page <= 1'(p);
      end

    // detector, slow on every fifth grid so that a new grid finds no free page,
    // and keeping the pages of the last two grids
    grid_release <= 1'b0;
    if (grid_ready && !grid_release && !(hold_pages && grid_desc.last_start >= hold_from)) begin
      if (release_wait == 0)
        release_wait = grids % 5 == 4 ? 40000 : 300;
      else if (--release_wait == 0) begin
        $fdisplay(log_file, "grid %0d %0d %0d %0d %0d %0d %0d %0d %0d", grid_desc.user, grid_desc.page,
                  grid_desc.version, grid_desc.accum_count, grid_desc.first_symbol, grid_desc.first_time,
                  grid_desc.last_start, grid_desc.marked, grid_desc.threshold);
        grid_release <= 1'b1;
        grids++;
      end
    end
  end

  initial begin
    if (!$value$plusargs("vectors=%s", dir))
      $fatal(1, "no +vectors= directory");
    $readmemh({dir, "/seq_config.hex"}, config_rows);
    log_file = $fopen({dir, "/seq_log.txt"}, "w");
    if (log_file == 0)
      $fatal(1, "cannot write the log");

    shadow_accum_count = 8'(cfg(2));
    shadow_threshold = 8'(cfg(10));
    repeat (30) @(posedge clk);
    rst <= 1'b0;

    // First table, taken by the idle engine. Its writes end in the cycle in
    // which the commit is raised.
    repeat (1000 - (3 * NU + 1)) @(posedge clk);
    load_table(HEADER);
    commit_req <= 1'b1;
    @(posedge clk);
    while (!commit_ack) @(posedge clk);
    commit_req <= 1'b0;

    // Second table, taken at a user boundary. Only the commit moves the shadow
    // into use, so the table is written ahead of it.
    load_table(HEADER + NU);
    if (strobes >= int'(cfg(4)))
      $fatal(1, "tb_engine_seq: second table written after its commit was due");
    while (strobes < int'(cfg(4))) @(posedge clk);
    shadow_accum_count <= 8'(cfg(3));
    shadow_threshold <= 8'(cfg(11));
    commit_req <= 1'b1;
    @(posedge clk);
    while (!commit_ack) @(posedge clk);
    commit_req <= 1'b0;

    // Third table, empty. It is raised just after a last job has started, so
    // the engine takes it at the next grid's last job, and the detector keeps
    // the pages of both grids. The engine then goes idle with both pages held
    // and must not ask for one back.
    load_table_empty();
    if (strobes >= int'(cfg(12)))
      $fatal(1, "tb_engine_seq: third table written after its commit was due");
    while (strobes < int'(cfg(12))) @(posedge clk);
    @(posedge clk iff job_start && job_last);
    hold_from = sample_time - 32'd2;
    hold_pages = 1'b1;
    commit_req <= 1'b1;
    @(posedge clk);
    while (!commit_ack && strobes < int'(cfg(9))) @(posedge clk);
    commit_req <= 1'b0;

    while (strobes < int'(cfg(9))) @(posedge clk);
    $fdisplay(log_file, "end %0d", sample_time);
    $fclose(log_file);
    $display("tb_engine_seq: %0d jobs and %0d grids logged", jobs, grids);
    $finish;
  end

endmodule
