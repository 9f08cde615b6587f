// User schedule of one engine: jobs, grids, pages and the commit of the user table.
// A job starts on the strobe at which its whole window is in the sample buffer,
// and at the start of every job the next one is worked out, so that the code
// generator has the whole job to build its start state. After the last job of a
// grid the next active user is searched and its first job is the earliest one
// at or after the user boundary, 512 samples after the last job's start.
// The user table arrives as the register write-through. Codes and offsets sit
// in distributed RAM in two banks, live and shadow, which swap at a commit;
// the new shadow bank is then brought up to date from the live one.
module engine_seq
  import stps_pkg::*;
#(
  parameter int VARIANT = VARIANT_A,
  parameter int ENGINE = 0,
  localparam int NU = users_per_engine(VARIANT),
  localparam int USER_BITS = $clog2(NU)
) (
  input  logic        clk,
  input  logic        rst,

  // time base
  input  logic        time_loaded,
  input  logic        sample_strobe,
  input  logic [31:0] sample_time,
  input  logic [31:0] aligned_time,
  input  logic [16:0] aligned_index,
  input  logic [1:0]  aligned_blanked,

  // user table write-through and shadow settings
  input  logic                user_we,
  input  logic [5:0]          user_index,
  input  logic [1:0]          user_field,
  input  logic [23:0]         user_wdata,
  input  logic [7:0]          shadow_accum_count,
  input  logic [7:0]          shadow_threshold,

  // commit
  input  logic        commit_req,
  output logic        commit_ack,
  output logic [31:0] commit_time,
  output logic [15:0] version,
  output logic        steer_copy,
  output logic        steer_copy_parity,

  // jobs, once the correlator and the code generator are idle
  input  logic        units_idle,
  output logic        job_start,
  output logic [31:0] job_time,
  output logic        job_first,
  output logic        job_last,
  output pass_desc_t  job_desc,

  // code generator
  output logic        code_load,
  output logic [23:0] code_number,
  output logic [7:0]  code_symbol,

  // pages
  input  logic        grid_done,
  input  logic        grid_done_page,
  output logic        grid_ready,
  output grid_desc_t  grid_desc,
  input  logic        grid_release,
  input  logic        grid_keep,
  input  logic        page_return,
  input  logic        dump_request,
  input  logic [5:0]  dump_user,
  output logic        page_wanted
);

  localparam int ND = delays(VARIANT);
  localparam int WINDOW = CHIPS_PER_SYMBOL * 2 - 2 + ND;
  localparam int START_DELAY = WINDOW + FILTER_DELAY;
  localparam int FRAME = SAMPLES_PER_FRAME;
  localparam int SYMBOL = SAMPLES_PER_SYMBOL;
  localparam int LAST_SYMBOL = PILOT_SYMBOLS_PER_FRAME - 1;
  localparam int TAIL = FRAME - PILOT_SYMBOLS_PER_FRAME * SYMBOL;
  localparam logic [5:0] USER_BASE = 6'(ENGINE * NU);
  localparam int IDLE_LEAD = 32;

  // live table
  logic [NU-1:0]       shadow_active, live_active;
  logic [7:0]          live_accum_count;
  logic [7:0]          live_threshold;

  // Each strobe is acted on two cycles late. The first cycle registers the
  // time base and the second the time comparisons and the decisions taken
  // from them, so that no 32-bit compare sits in front of an enable. Both
  // engines register the same time base, and without keep Yosys shares one
  // copy between the two sides of the die.
  logic        strobe_1, strobe_2;
  logic [31:0] sample_time_1, sample_time_2;
  logic [31:0] aligned_time_1, aligned_time_2;
  logic [16:0] aligned_index_1, aligned_index_2;
  logic        due_boundary;

  (* keep *)
  always_ff @(posedge clk) begin
    strobe_1 <= sample_strobe && !rst;
    strobe_2 <= strobe_1 && !rst;
    sample_time_1 <= sample_time;
    sample_time_2 <= sample_time_1;
    aligned_time_1 <= aligned_time;
    aligned_time_2 <= aligned_time_1;
    aligned_index_1 <= aligned_index;
    aligned_index_2 <= aligned_index_1;
  end

  // blanked samples, seen three strobes late so that the newest window sample
  // is the last one counted at a job start
  logic       blank_now;
  logic [2:0] blank_delay;
  logic [11:0] since_blank;
  logic       job_mark;

  assign blank_now = VARIANT == VARIANT_B ? aligned_blanked[ENGINE] : |aligned_blanked;

  always_ff @(posedge clk)
    if (rst) begin
      blank_delay <= '0;
      since_blank <= 12'hfff;
      job_mark <= 1'b0;
    end else if (sample_strobe) begin
      blank_delay <= {blank_delay[1:0], blank_now};
      if (blank_delay[2])
        since_blank <= 12'd0;
      else if (since_blank != 12'hfff)
        since_blank <= since_blank + 12'd1;
    end else if (strobe_1) begin
      job_mark <= since_blank <= 12'(WINDOW + FILTER_TAPS - 2);
    end

  // next job
  logic                 have_next;
  logic [23:0]          next_code;
  logic [16:0]          next_offset;
  logic [31:0]          next_start;
  logic [7:0]           next_symbol;
  logic [USER_BITS-1:0] next_user;
  logic                 next_first;
  logic                 next_last;

  // grid in progress
  logic [23:0] user_code;
  logic [7:0]  jobs_done;
  grid_desc_t  grid;

  // commit
  logic        commit_armed, commit_taken;
  logic [31:0] boundary;

  // search for the next user and its first job
  typedef enum logic [2:0] {
    SEARCH_IDLE, SEARCH_START, SEARCH_SCAN, SEARCH_PHASE, SEARCH_WRAP, SEARCH_SYMBOL, SEARCH_DONE
  } search_t;

  search_t              search;
  logic [USER_BITS-1:0] candidate;
  logic [NU-1:0]        candidate_hot;
  logic                 candidate_found;
  logic [USER_BITS-1:0] after_user;
  logic [NU-1:0]        after_user_hot;
  logic [23:0]          chosen_code;
  logic [16:0]          chosen_offset;
  logic [USER_BITS:0]   scanned;
  logic                 search_go, scan_end;
  logic [31:0]          search_boundary;
  logic [16:0]          search_index;
  logic signed [18:0]   phase;
  logic [7:0]           first_symbol;
  logic [16:0]          wait_samples;

  // pages
  logic [1:0] page_busy, page_ready;
  grid_desc_t page_desc [2];
  logic       free_page, ready_page, kept_page;
  logic       page_available;

  assign page_available = page_busy != 2'b11;
  assign free_page = page_busy[0];

  // strobe decisions
  logic skip, start, start_job, advance_seq, advance_code, end_grid;
  logic commit_now, commit_step, idle_commit, last_of_grid;
  logic boundary_pending;
  logic [7:0] accum_count;
  logic [15:0] version_now, version_step;
  grid_desc_t grid_next;


  // Times are compared by the sign of their difference, which is right only
  // within one time base.
  function automatic logic reached(logic [31:0] now, logic [31:0] target);
    logic signed [31:0] difference;
    difference = now - target;
    return difference >= 0;
  endfunction

  // A reload of sample_time can move it back by any amount, and a job or
  // boundary planned before it would then wait for the old time to come round
  // again. Such times are flagged stale and count as reached until they are
  // planned again from a strobe of the new time base. The boundary and the
  // search's boundary are planned together, and the next start takes the
  // search's flag when the search hands it over.
  logic time_lost, boundary_stale, start_stale;

  (* keep *)
  always_ff @(posedge clk)
    time_lost <= !time_loaded;

  always_ff @(posedge clk)
    if (rst) begin
      boundary_stale <= 1'b0;
      start_stale <= 1'b0;
    end else if (time_lost) begin
      boundary_stale <= 1'b1;
      start_stale <= 1'b1;
    end else begin
      if (end_grid || idle_commit)
        boundary_stale <= 1'b0;
      if (search == SEARCH_DONE)
        start_stale <= boundary_stale;
    end

  // A job waits while the correlator or the code generator is busy. Normal
  // schedules keep jobs a symbol apart and never wait here, but after a RETIME
  // the overdue jobs are due on every strobe. The correlator ignores a job that
  // comes while it runs, and that grid's page would then stay busy for good.
  // Launches are at least a strobe apart, so busy is up before the next one.
  //
  // The launch and the commit are decided on strobe_1, a cycle early, into
  // kept registers for each group of flip-flops that they enable, because a
  // single decision drove over 100 enables spread from the code generator's
  // side to the correlator's. Strobes are at least nine cycles apart, so
  // nothing that the decision reads changes on strobe_1 but through a page
  // release or the search's last step. The idle flag is registered here, a
  // copy per group, and joins each decision in one LUT.
  localparam int ADVANCE_SEQ = 0, ADVANCE_CODE = 1;
  localparam int START_JOB = 0, START_GRID = 1;

  logic launch_ahead, skip_ahead;

  assign launch_ahead = strobe_1 && !rst && have_next && search != SEARCH_DONE &&
                        (start_stale || reached(aligned_time_1, next_start));
  assign skip_ahead = next_first && page_busy == 2'b11 && !(grid_release && !grid_keep) && !page_return;

  logic [1:0] advance_due, advance_ready;
  logic [1:0] start_due, start_ready;
  logic       end_due, end_ready;
  logic [1:0] commit_due;

  for (genvar c = 0; c < 2; c++) begin : g_decision
    (* keep *)
    always_ff @(posedge clk) begin
      advance_due[c] <= launch_ahead && (skip_ahead || !next_last);
      advance_ready[c] <= units_idle;
      start_due[c] <= launch_ahead && !skip_ahead;
      start_ready[c] <= units_idle;
      commit_due[c] <= strobe_1 && !rst && commit_armed &&
                       (boundary_stale || reached(aligned_time_1, boundary));
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    end_due <= launch_ahead && !skip_ahead && next_last;
    end_ready <= units_idle;
  end

  // An idle commit is decided ahead as well, all but the request itself,
  // which comes from the register block and is taken on strobe_2.
  logic search_idle_ahead, idle_due;

  assign search_idle_ahead = search == SEARCH_IDLE && !search_go ||
                             search == SEARCH_SCAN && !candidate_found && scan_end;

  always_ff @(posedge clk)
    idle_due <= strobe_1 && !rst && !have_next && search != SEARCH_DONE && search_idle_ahead &&
                !boundary_pending && !commit_armed && !(commit_req && commit_taken);

  assign advance_seq = advance_due[ADVANCE_SEQ] && advance_ready[ADVANCE_SEQ];
  assign advance_code = advance_due[ADVANCE_CODE] && advance_ready[ADVANCE_CODE];
  assign start_job = start_due[START_JOB] && start_ready[START_JOB];
  assign start = start_due[START_GRID] && start_ready[START_GRID];
  assign end_grid = end_due && end_ready;
  assign commit_now = commit_due[0];
  assign commit_step = commit_due[1];

  assign skip = next_first && !page_available;
  assign last_of_grid = next_last;
  assign idle_commit = idle_due && commit_req;
  assign accum_count = live_accum_count == 8'd0 ? 8'd1 : live_accum_count;
  // The version after the next commit is kept ready, so the commit decision
  // selects it rather than feeding an adder in front of the page descriptors.
  assign version_now = commit_step ? version_step : version;

  // From the start of a grid's last job the detector is told that its page is
  // needed back, which leaves it a symbol period to cut a dump and release the
  // page before the next grid's first job, so no job is skipped for a dump.
  // The request waits until the search has found the next user, because an
  // engine that goes idle needs no page and a dump then runs to its end.
  logic in_last_job;

  always_ff @(posedge clk)
    if (rst)
      in_last_job <= 1'b0;
    else if (end_grid)
      in_last_job <= 1'b1;
    else if (start && next_first)
      in_last_job <= 1'b0;

  assign page_wanted = in_last_job && have_next && page_busy == 2'b11;

  // The live flags and scalars are loaded from the shadow in one cycle, and
  // the table RAMs swap banks in the same cycle. The load has a kept copy for
  // the flags and one for the banks, because in B it enables over 100
  // flip-flops.
  logic load_live, load_live_next, swap_banks;

  assign load_live_next = !rst && (idle_commit || end_grid && commit_req && !commit_taken && !commit_armed);

  (* keep *)
  always_ff @(posedge clk) begin
    load_live <= load_live_next;
    swap_banks <= load_live_next;
  end

  always_ff @(posedge clk)
    if (rst) begin
      live_active <= '0;
      live_accum_count <= 8'(ACCUM_COUNT_DEFAULT);
      live_threshold <= 8'(THRESHOLD_DEFAULT);
    end else if (load_live) begin
      live_active <= shadow_active;
      live_accum_count <= shadow_accum_count;
      live_threshold <= shadow_threshold;
    end

  // The scan tests a candidate a cycle ahead, against the active flags as
  // they will be in the scan cycle, so that the 16 or 32 flag reduction does
  // not sit in front of the search registers. The user after the current one
  // is kept as a register for the same reason.
  // Taking a found user and stepping to the next candidate are registered
  // a cycle ahead too, because each enables the code, offset and user
  // registers or the one-hot candidate, which is 32 bits in B.
  // Both tables are reduced and the live load picks between the results,
  // which keeps load_live, with its fanout of every flag, off the reduction.
  logic found_ahead, scan_ahead, scan_end_ahead;
  logic take_candidate, scan_step;

  // The reductions are made for the present and the rotated candidate alike,
  // and the search state picks between them after, since its compare had
  // reached all 32 bits of the candidate select in B.
  logic [NU-1:0] hot_next;
  logic          found_here, found_next;

  assign hot_next = {candidate_hot[NU-2:0], candidate_hot[NU-1]};
  assign found_here = load_live ? |(shadow_active & candidate_hot) : |(live_active & candidate_hot);
  assign found_next = load_live ? |(shadow_active & hot_next) : |(live_active & hot_next);
  assign found_ahead = search == SEARCH_START ? found_here : found_next;

  // A scan cycle with no user found and no end reached is exactly one that
  // follows a step, so the step register stands for those three terms.
  assign scan_ahead = !rst && (search == SEARCH_START || scan_step && !search_go);
  assign scan_end_ahead = scan_step ? scanned == (USER_BITS+1)'(NU - 2) : scan_end && !search_go;

  always_ff @(posedge clk) begin
    candidate_found <= found_ahead;
    take_candidate <= scan_ahead && found_ahead;
    scan_step <= scan_ahead && !found_ahead && !scan_end_ahead;
  end

  // User table. The write-through is registered here first, because it
  // comes from the register block across the die. The registers are kept,
  // since the other engine holds the same ones.
  logic                 table_write;
  logic [USER_BITS-1:0] table_user;
  logic [1:0]           table_field;
  logic [23:0]          table_data;

  (* keep *)
  always_ff @(posedge clk) begin
    table_write <= !rst && user_we && user_index[5:USER_BITS] == (6-USER_BITS)'(ENGINE);
    table_user <= user_index[USER_BITS-1:0];
    table_field <= user_field;
    table_data <= user_wdata;
  end

  // The RAMs are not cleared by a reset, so an entry reads as zero until its
  // field has been written since the reset, as the register block reads it.
  logic                 live_bank;
  logic                 copy_running;
  logic [USER_BITS-1:0] copy_user;
  logic [NU-1:0]        shadow_code_set, shadow_offset_set, live_code_set, live_offset_set;
  logic [23:0]          code_ram [2 * NU];
  logic [16:0]          offset_ram [2 * NU];

  always_ff @(posedge clk)
    if (rst) begin
      shadow_active <= '0;
      shadow_code_set <= '0;
      shadow_offset_set <= '0;
    end else if (table_write) begin
      case (table_field)
        2'd0: shadow_active[table_user] <= table_data[0];
        2'd1: shadow_code_set[table_user] <= 1'b1;
        default: shadow_offset_set[table_user] <= 1'b1;
      endcase
    end

  // A write-through and the copy never meet, because the register block
  // refuses table writes from the commit request to its answer, and the copy
  // ends NU cycles after the swap, long before the answer.
  // Each RAM takes its write from registers a cycle later, because the choice
  // between the write-through and the copy drove the write address of every
  // RAM slice. Both only write the shadow bank, and a swap comes at least two
  // cycles after a write-through, so no read sees the delay.
  logic                 code_write, offset_write;
  logic [USER_BITS:0]   code_address, offset_address;
  logic [23:0]          code_data;
  logic [16:0]          offset_data;

  always_ff @(posedge clk) begin
    code_write <= table_write && table_field == 2'd1 || copy_running;
    code_address <= {!live_bank, table_write && table_field == 2'd1 ? table_user : copy_user};
    code_data <= table_write && table_field == 2'd1 ? table_data : code_ram[{live_bank, copy_user}];
    offset_write <= table_write && table_field == 2'd2 || copy_running;
    offset_address <= {!live_bank, table_write && table_field == 2'd2 ? table_user : copy_user};
    offset_data <= table_write && table_field == 2'd2 ? table_data[16:0] : offset_ram[{live_bank, copy_user}];
  end

  always_ff @(posedge clk) begin
    if (code_write)
      code_ram[code_address] <= code_data;
    if (offset_write)
      offset_ram[offset_address] <= offset_data;
  end

  always_ff @(posedge clk)
    if (rst) begin
      live_bank <= 1'b0;
      copy_running <= 1'b0;
      copy_user <= '0;
      live_code_set <= '0;
      live_offset_set <= '0;
    end else if (swap_banks) begin
      live_bank <= !live_bank;
      copy_running <= 1'b1;
      copy_user <= '0;
      live_code_set <= shadow_code_set;
      live_offset_set <= shadow_offset_set;
    end else if (copy_running) begin
      copy_user <= copy_user + USER_BITS'(1);
      if (copy_user == USER_BITS'(NU - 1))
        copy_running <= 1'b0;
    end

  assign chosen_code = live_code_set[candidate] ? code_ram[{live_bank, candidate}] : 24'd0;
  assign chosen_offset = live_offset_set[candidate] ? offset_ram[{live_bank, candidate}] : 17'd0;

  always_comb begin
    grid_next = grid;
    if (next_first) begin
      grid_next.engine = 1'(ENGINE);
      grid_next.user = USER_BASE + 6'(next_user);
      grid_next.page = free_page;
      grid_next.version = version_now;
      grid_next.accum_count = accum_count;
      grid_next.first_symbol = next_symbol;
      grid_next.first_time = next_start - 32'(START_DELAY);
      grid_next.marked = job_mark;
      grid_next.threshold = live_threshold;
      grid_next.dump = 1'b0;
    end else begin
      grid_next.marked = grid.marked || job_mark;
    end
    grid_next.last_start = sample_time_2;
  end

  always_ff @(posedge clk)
    if (rst) begin
      version <= '0;
      version_step <= 16'd1;
      have_next <= 1'b0;
      next_code <= '0;
      next_offset <= '0;
      due_boundary <= 1'b0;
      next_start <= '0;
      next_symbol <= '0;
      next_user <= USER_BITS'(NU - 1);
      next_first <= 1'b0;
      next_last <= 1'b0;
      user_code <= '0;
      jobs_done <= '0;
      grid <= '0;
      commit_armed <= 1'b0;
      commit_taken <= 1'b0;
      boundary_pending <= 1'b0;
      boundary <= '0;
      commit_ack <= 1'b0;
      commit_time <= '0;
      steer_copy <= 1'b0;
      steer_copy_parity <= 1'b0;
      job_start <= 1'b0;
      job_time <= '0;
      job_first <= 1'b0;
      job_last <= 1'b0;
      job_desc <= '0;
      code_load <= 1'b0;
      code_number <= '0;
      code_symbol <= '0;
      search <= SEARCH_IDLE;
      search_go <= 1'b0;
      scan_end <= 1'b0;
      candidate <= '0;
      candidate_hot <= '0;
      after_user <= '0;
      after_user_hot <= NU'(1);
      scanned <= '0;
      search_boundary <= '0;
      search_index <= '0;
      phase <= '0;
      first_symbol <= '0;
      wait_samples <= '0;
      page_busy <= '0;
    end else begin
      commit_ack <= 1'b0;
      steer_copy <= 1'b0;
      job_start <= 1'b0;
      code_load <= 1'b0;

      if (!commit_req)
        commit_taken <= 1'b0;

      if (strobe_1)
        due_boundary <= boundary_stale || reached(aligned_time_1, boundary);

      // boundary of the last grid
      if (strobe_2 && boundary_pending && due_boundary)
        boundary_pending <= 1'b0;

      if (commit_now) begin
        commit_armed <= 1'b0;
        commit_taken <= 1'b1;
        commit_ack <= 1'b1;
        commit_time <= sample_time_2;
        steer_copy <= 1'b1;
        steer_copy_parity <= !version[0];
      end
      if (commit_step) begin
        version <= version_step;
        version_step <= version_step + 16'd1;
      end

      // An idle engine has a boundary on every strobe. It takes a commit at a
      // boundary IDLE_LEAD strobes ahead, so that the search and the code
      // state of the first user are ready even if its first job starts there.
      if (idle_commit) begin
        commit_armed <= 1'b1;
        boundary_pending <= 1'b1;
        boundary <= aligned_time_2 + 32'(IDLE_LEAD);
        search_boundary <= aligned_time_2 + 32'(IDLE_LEAD);
        search_index <= aligned_index_2 + 17'(IDLE_LEAD);
      end

      // job launch
      if (start_job) begin
        job_start <= 1'b1;
        job_time <= next_start - 32'(START_DELAY);
        job_first <= next_first;
        job_last <= last_of_grid;
        job_desc.user <= grid_next.user;
        job_desc.page <= grid_next.page;
        job_desc.pass_index <= '0;
        job_desc.first_pass <= 1'b0;
        job_desc.last_pass <= 1'b0;
        job_desc.version_parity <= grid_next.version[0];
        job_desc.marked <= grid_next.marked;
      end
      if (start) begin
        jobs_done <= next_first ? 8'd1 : jobs_done + 8'd1;
        next_last <= (next_first ? 8'd2 : jobs_done + 8'd2) == grid_next.accum_count;
        grid <= grid_next;
        if (next_first) begin
          user_code <= next_code;
          page_busy[free_page] <= 1'b1;
        end
      end

      // the user's next job, also after a skipped one
      if (advance_seq) begin
        next_first <= skip;
        next_start <= next_start + 32'(next_symbol == 8'(LAST_SYMBOL) ? SYMBOL + TAIL : SYMBOL);
        next_symbol <= next_symbol == 8'(LAST_SYMBOL) ? 8'd0 : next_symbol + 8'd1;
      end
      if (advance_code) begin
        code_load <= 1'b1;
        code_number <= next_first ? next_code : user_code;
        code_symbol <= next_symbol == 8'(LAST_SYMBOL) ? 8'd0 : next_symbol + 8'd1;
      end

      // A commit is taken at the start of a grid's last job. The shadow cannot
      // change while the commit is open, so the table is copied now and the
      // version steps at the boundary.
      if (end_grid) begin
        have_next <= 1'b0;
        boundary_pending <= 1'b1;
        boundary <= aligned_time_2 + 32'(SYMBOL);
        if (commit_req && !commit_taken && !commit_armed) begin
          commit_armed <= 1'b1;
        end
        search_boundary <= aligned_time_2 + 32'(SYMBOL);
        search_index <= aligned_index_2 + 17'(SYMBOL);
      end

      // The search starts a cycle after the grid's end or the idle commit,
      // from a register, so that the launch decision does not reach the
      // candidate and scan registers. Both leave the search idle until then.
      search_go <= end_grid || idle_commit;
      if (search_go) begin
        search <= SEARCH_START;
        candidate <= after_user;
        candidate_hot <= after_user_hot;
        scanned <= '0;
        scan_end <= 1'b0;
      end

      // search, one user per cycle in ascending order, wrapping round
      if (take_candidate) begin
        next_user <= candidate;
        after_user <= candidate + USER_BITS'(1);
        after_user_hot <= {candidate_hot[NU-2:0], candidate_hot[NU-1]};
        next_code <= chosen_code;
        next_offset <= chosen_offset;
      end
      if (scan_step) begin
        candidate <= candidate + USER_BITS'(1);
        candidate_hot <= {candidate_hot[NU-2:0], candidate_hot[NU-1]};
        scanned <= scanned + (USER_BITS+1)'(1);
        scan_end <= scanned == (USER_BITS+1)'(NU - 2);
      end

      case (search)
        SEARCH_START:
          search <= SEARCH_SCAN;
        SEARCH_SCAN:
          if (candidate_found)
            search <= SEARCH_PHASE;
          else if (scan_end)
            search <= SEARCH_IDLE;
        SEARCH_PHASE: begin
          // phase of the window start at the boundary within the user frame
          phase <= 19'(search_index) - 19'(START_DELAY) - 19'(next_offset);
          search <= SEARCH_WRAP;
        end
        SEARCH_WRAP:
          if (phase < 0)
            phase <= phase + 19'(FRAME);
          else
            search <= SEARCH_SYMBOL;
        SEARCH_SYMBOL: begin
          if (phase > 19'(LAST_SYMBOL * SYMBOL)) begin
            first_symbol <= 8'd0;
            wait_samples <= 17'(19'(FRAME) - phase);
          end else begin
            first_symbol <= 8'((phase + 19'(SYMBOL - 1)) >>> 9);
            wait_samples <= 17'((-phase) & 19'(SYMBOL - 1));
          end
          search <= SEARCH_DONE;
        end
        SEARCH_DONE: begin
          have_next <= 1'b1;
          next_first <= 1'b1;
          next_start <= search_boundary + 32'(wait_samples);
          next_last <= accum_count == 8'd1;
          next_symbol <= first_symbol;
          code_load <= 1'b1;
          code_number <= next_code;
          code_symbol <= first_symbol;
          search <= SEARCH_IDLE;
        end
        default: ;
      endcase

      // A dumped grid is released with its page kept, which the dump gives
      // back later.
      if (grid_release && !grid_keep)
        page_busy[ready_page] <= 1'b0;
      if (page_return)
        page_busy[kept_page] <= 1'b0;
    end

  // Finished grids are announced in completion order, each until the
  // detector releases it.
  always_ff @(posedge clk)
    if (rst) begin
      page_ready <= '0;
      ready_page <= 1'b0;
      kept_page <= 1'b0;
    end else begin
      if (grid_release && grid_keep)
        kept_page <= ready_page;
      if (grid_done) begin
        page_ready[grid_done_page] <= 1'b1;
        if (page_ready == 2'b00 || (grid_release && page_ready == (2'b01 << ready_page)))
          ready_page <= grid_done_page;
      end
      if (grid_release) begin
        page_ready[ready_page] <= 1'b0;
        if (!grid_done)
          ready_page <= !ready_page;
      end
    end

  always_ff @(posedge clk)
    if (end_grid)
      page_desc[grid_next.page] <= grid_next;

`ifndef SYNTHESIS
  // The decisions as taken on strobe_2 itself, against which the early
  // decisions and every copy of them are checked.
  logic due_launch, job_ready;
  logic launch_then, start_then, end_then;

  always_ff @(posedge clk) begin
    job_ready <= units_idle;
    if (rst || search == SEARCH_DONE)
      due_launch <= 1'b0;
    else if (strobe_1)
      due_launch <= start_stale || reached(aligned_time_1, next_start);
  end

  assign launch_then = strobe_2 && have_next && due_launch && job_ready;
  assign start_then = launch_then && !(next_first && !page_available);
  assign end_then = start_then && next_last;

  always @(posedge clk)
    if (!rst) begin
      if (strobe_1 && strobe_2)
        $error("engine_seq: strobes in adjacent cycles, where the launch is decided a cycle ahead");
      if (advance_seq != (launch_then && !end_then) || advance_code != (launch_then && !end_then))
        $error("engine_seq: next job advanced on %b %b, due %b", advance_seq, advance_code, launch_then && !end_then);
      if (start_job != start_then || start != start_then)
        $error("engine_seq: job started on %b %b, due %b", start_job, start, start_then);
      if (end_grid != end_then)
        $error("engine_seq: grid ended on %b, due %b", end_grid, end_then);
      if (idle_commit != (strobe_2 && !have_next && !boundary_pending && search == SEARCH_IDLE &&
                          commit_req && !commit_taken && !commit_armed))
        $error("engine_seq: idle commit taken on %b against the flags", idle_commit);
      if (commit_now != (strobe_2 && commit_armed && due_boundary) || commit_step != commit_now)
        $error("engine_seq: commit taken on %b %b, due %b", commit_now, commit_step,
               strobe_2 && commit_armed && due_boundary);
    end

  always @(posedge clk) begin
    if (!rst && swap_banks != load_live)
      $error("engine_seq: bank swap %b and live load %b out of step", swap_banks, load_live);
    if (!rst && table_write && copy_running)
      $error("engine_seq: user table write during the copy after a commit");
    if (!rst && (code_write && code_address[USER_BITS] == live_bank ||
                 offset_write && offset_address[USER_BITS] == live_bank))
      $error("engine_seq: delayed table RAM write into the live bank %b", live_bank);
    if (!rst && search == SEARCH_SCAN && candidate_found != |(live_active & candidate_hot))
      $error("engine_seq: scan lookahead out of step for candidate %0d", candidate);
    if (!rst && take_candidate != (search == SEARCH_SCAN && candidate_found))
      $error("engine_seq: candidate %0d taken on %b in search state %0d", candidate, take_candidate, search);
    if (!rst && scan_step != (search == SEARCH_SCAN && !candidate_found && !scan_end))
      $error("engine_seq: scan stepped on %b past candidate %0d in search state %0d", scan_step, candidate, search);
    if (scan_ahead != (!rst && (search == SEARCH_START ||
                                search == SEARCH_SCAN && !candidate_found && !scan_end && !search_go)))
      $error("engine_seq: scan lookahead %b against the search state %0d", scan_ahead, search);
  end
`endif

  // The descriptor is frozen while it is announced. The announcement has a
  // local copy for the descriptor's enable, because grid_ready itself goes to
  // the detector's crossing register on the far side.
  logic announced;

  (* keep *)
  always_ff @(posedge clk)
    if (rst)
      grid_ready <= 1'b0;
    else
      grid_ready <= |page_ready && !grid_release;

  (* keep *)
  always_ff @(posedge clk)
    if (rst) begin
      announced <= 1'b0;
      grid_desc <= '0;
    end else begin
      announced <= |page_ready && !grid_release;
      if (!announced || grid_release) begin
        grid_desc <= page_desc[ready_page];
        grid_desc.dump <= dump_request && dump_user == page_desc[ready_page].user;
      end
    end

endmodule
