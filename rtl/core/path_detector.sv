// Path detector shared by both engines. Finished grids are taken in completion
// order and each page is read twice: the first pass sums the profile for the
// floor, the second compares it with the threshold and keeps the eight best
// candidates. The page then goes back to its engine, or to the dump unit, and
// the allocator and the peak report follow.
module path_detector
  import stps_pkg::*;
#(
  parameter int VARIANT = VARIANT_A,
  localparam int ND = delays(VARIANT),
  localparam int USERS = users(VARIANT)
) (
  input  logic                    clk,
  input  logic                    rst,

  // engines
  input  logic [1:0]              grid_ready,
  input  grid_desc_t [1:0]        grid_desc,
  output logic [1:0]              grid_release,
  input  logic [1:0]              page_wanted,
  output logic [1:0]              grid_rd_valid,
  output logic [1:0][8:0]         grid_rd_addr,
  output logic [1:0]              grid_rd_clear,
  input  logic [1:0][15:0][31:0]  grid_rd_data,
  output logic [3:0]              weight_rd_beam,
  output logic                    weight_rd_parity,
  input  logic [1:0][159:0]       weight_rd_data,

  // register block
  output logic                    dump_started,
  output logic                    dump_truncated,

  // finger bank
  input  logic                    finger_reset,
  output logic                    record_valid,
  input  logic                    record_ready,
  output assign_record_t          record,

  // payload streams
  output logic                    report_valid,
  input  logic                    report_ready,
  output logic [31:0]             report_data,
  output logic                    report_last,
  output logic                    dump_valid,
  input  logic                    dump_ready,
  output logic [31:0]             dump_data,
  output logic                    dump_last
);

  localparam int SUM_BITS = 32 + $clog2(ND);
  localparam int FLOOR_SHIFT = $clog2(ND);
  localparam int USER_BITS = $clog2(USERS);

  // Candidates are local maxima, so two of them are never adjacent, and a
  // separation of two half-chips then never rejects one.
  if (PEAK_MIN_SEPARATION > 2) begin : g_separation
    $error("path_detector keeps candidates without a separation check");
  end

  typedef struct packed {
    logic [31:0] value;
    logic [3:0]  beam;
  } best_t;

  typedef struct packed {
    logic        valid;
    logic [31:0] value;
    logic [9:0]  delay;
    logic [3:0]  beam;
  } peak_t;

  typedef struct packed {
    logic detect;
    logic dump;
    logic load;
    logic engine;
    logic last;
  } read_tag_t;

  typedef enum logic [3:0] {
    IDLE, TAKE, PASS1, FLOOR, MULTIPLY, LIMIT, PASS2, DRAIN, FINISH, ALLOCATE, REPORT
  } state_t;

  // grid descriptor and per-grid results
  grid_desc_t  desc;
  logic        engine;
  logic        dump_follows;
  logic [15:0] grid_count;
  logic [SUM_BITS-1:0] sum;
  logic [31:0] floor_value;
  logic [31:0] threshold;
  peak_t       peaks [MAX_PEAKS];
  logic [3:0]  peak_count;

  // engine queue
  logic [1:0] taken, pending, pending_q, rise;
  logic       older, older_next, choice;

  // An engine still shows its released grid for the cycle of the release, so
  // that cycle must not count as a new grid.
  assign pending = grid_ready & ~taken & ~grid_release;
  assign rise = pending & ~pending_q;
  assign older_next = rise[0] && !pending_q[1] ? 1'b0
                    : rise[1] && !pending_q[0] && !pending[0] ? 1'b1 : older;
  assign choice = pending == 2'b11 ? older_next : pending[1];

  always_ff @(posedge clk)
    if (rst) begin
      pending_q <= '0;
      older <= 1'b0;
    end else begin
      pending_q <= pending;
      older <= older_next;
    end

  // per-user grid count
  logic [15:0]          count_table [USERS];
  logic [USERS-1:0]     count_seen;
  logic [USER_BITS-1:0] user_index;
  logic                 grid_end;

  assign user_index = desc.user[USER_BITS-1:0];

  logic [15:0] count_read;
  logic        count_read_seen;

  always_ff @(posedge clk) begin
    if (grid_end)
      count_table[user_index] <= grid_count + 16'd1;
    count_read <= count_table[user_index];
    count_read_seen <= count_seen[user_index];
  end

  always_ff @(posedge clk)
    if (rst)
      count_seen <= '0;
    else if (grid_end)
      count_seen[user_index] <= 1'b1;

  // read issue
  logic       issue_run, issue_gap, issue_clear;
  logic [8:0] issue_addr;
  logic       detect_issue, pass_start, pass_clear;
  state_t     state;

  assign detect_issue = issue_run && !issue_gap;

  always_ff @(posedge clk)
    if (rst) begin
      issue_run <= 1'b0;
      issue_gap <= 1'b0;
      issue_addr <= '0;
      issue_clear <= 1'b0;
    end else if (pass_start) begin
      issue_run <= 1'b1;
      issue_gap <= 1'b0;
      issue_addr <= '0;
      issue_clear <= pass_clear;
    end else if (issue_run) begin
      // B takes two delays per read, so it reads every other cycle
      if (VARIANT == VARIANT_B)
        issue_gap <= !issue_gap;
      if (detect_issue) begin
        issue_addr <= issue_addr + 9'd1;
        if (issue_addr == 9'd511)
          issue_run <= 1'b0;
      end
    end

  // dump unit
  logic       dump_busy, dump_start;
  logic       dump_request, dump_grant, dump_load, dump_release;
  logic [8:0] dump_addr;
  logic       dump_engine;
  logic       dump_return, dump_return_load;

  assign dump_grant = !detect_issue;

  // grid port, shared by both users
  read_tag_t tag [1:3];

  always_ff @(posedge clk) begin
    grid_rd_valid <= '0;
    tag[1] <= '0;
    if (rst) begin
      grid_rd_clear <= '0;
    end else if (detect_issue) begin
      grid_rd_valid[engine] <= 1'b1;
      grid_rd_addr <= {2{issue_addr}};
      grid_rd_clear <= {2{issue_clear}};
      tag[1] <= '{detect: 1'b1, dump: 1'b0, load: 1'b0, engine: engine, last: issue_addr == 9'd511};
    end else if (dump_request && dump_grant) begin
      grid_rd_valid[dump_engine] <= 1'b1;
      grid_rd_addr <= {2{dump_addr}};
      grid_rd_clear <= 2'b11;
      tag[1] <= '{detect: 1'b0, dump: 1'b1, load: dump_load, engine: dump_engine, last: 1'b0};
    end
    tag[2] <= tag[1];
    tag[3] <= tag[2];
  end

  // cells of one read
  logic [15:0][31:0] cells;
  read_tag_t         cells_tag;

  // Each cell has its own copy of the engine select, because one register
  // steering all 512 bits spread its loads over the whole die.
  logic [15:0] cells_engine;

  for (genvar k = 0; k < 16; k++) begin : g_engine_select
    (* keep *)
    always_ff @(posedge clk)
      cells_engine[k] <= tag[2].engine;
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 16; k++)
      cells[k] <= grid_rd_data[cells_engine[k]][k];
    cells_tag <= rst ? '0 : tag[3];
  end

  assign dump_return = cells_tag.dump;
  assign dump_return_load = cells_tag.load;

  // beam maximum, lowest beam on ties
  function automatic best_t larger(best_t low, best_t high);
    return high.value > low.value ? high : low;
  endfunction

  best_t level1 [8];
  best_t level2 [4];
  best_t level3 [2];
  logic [2:0] level_valid, level_last;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++)
      level1[i] <= larger('{cells[2*i], 4'(2*i)}, '{cells[2*i+1], 4'(2*i+1)});
    for (int i = 0; i < 4; i++)
      level2[i] <= larger(level1[2*i], level1[2*i+1]);
    for (int i = 0; i < 2; i++)
      level3[i] <= larger(level2[2*i], level2[2*i+1]);
    level_valid <= {level_valid[1:0], cells_tag.detect};
    level_last <= {level_last[1:0], cells_tag.last};
    if (rst)
      level_valid <= '0;
  end

  // profile stream, one delay per cycle
  logic        profile_valid, profile_last;
  logic [31:0] profile_value;
  logic [3:0]  profile_beam;

  if (VARIANT == VARIANT_B) begin : g_pair
    // cells 0 to 7 are the even delay and 8 to 15 the odd one
    best_t odd;
    logic  odd_valid, odd_last;

    always_ff @(posedge clk) begin
      odd <= '{level3[1].value, {1'b0, level3[1].beam[2:0]}};
      odd_valid <= !rst && level_valid[2];
      odd_last <= level_last[2];
      profile_valid <= !rst && (level_valid[2] || odd_valid);
      profile_last <= odd_valid && odd_last;
      if (level_valid[2]) begin
        profile_value <= level3[0].value;
        profile_beam <= {1'b0, level3[0].beam[2:0]};
      end else begin
        profile_value <= odd.value;
        profile_beam <= odd.beam;
      end
    end
  end else begin : g_single
    always_ff @(posedge clk) begin
      profile_valid <= !rst && level_valid[2];
      profile_last <= level_last[2];
      {profile_value, profile_beam} <= larger(level3[0], level3[1]);
    end
  end

  // candidates, each delay judged when its right neighbour arrives
  logic [31:0] previous, before_previous, right;
  logic [3:0]  previous_beam;
  logic [10:0] stream_delay;
  logic        flush, judge;
  peak_t       candidate, entering;
  logic [MAX_PEAKS-1:0] above;

  assign judge = (state == PASS2 && profile_valid && stream_delay != 11'd0) || flush;
  assign right = flush ? 32'd0 : profile_value;

  always_ff @(posedge clk) begin
    candidate.valid <= !rst && judge && previous > threshold && previous > before_previous
                       && previous >= right;
    candidate.value <= previous;
    candidate.delay <= 10'(stream_delay - 11'd1);
    candidate.beam <= previous_beam;
  end

  always_ff @(posedge clk) begin
    flush <= !rst && state == PASS2 && profile_valid && profile_last;
    if (pass_start) begin
      previous <= '0;
      before_previous <= '0;
      stream_delay <= '0;
    end else if (state == PASS2 && profile_valid) begin
      before_previous <= previous;
      previous <= profile_value;
      previous_beam <= profile_beam;
      stream_delay <= stream_delay + 11'd1;
    end
  end

  // Insertion into the sorted list takes two cycles. Candidates are never
  // adjacent, so a new one arrives only after the previous one is in.
  always_ff @(posedge clk) begin
    for (int i = 0; i < MAX_PEAKS; i++)
      above[i] <= !peaks[i].valid || candidate.value > peaks[i].value;
    entering <= candidate;
    if (rst)
      entering.valid <= 1'b0;
  end

  always_ff @(posedge clk)
    if (rst || pass_start) begin
      for (int i = 0; i < MAX_PEAKS; i++)
        peaks[i] <= '0;
    end else if (entering.valid) begin
      for (int i = 0; i < MAX_PEAKS; i++)
        if (above[i])
          peaks[i] <= (i == 0 || !above[i-1]) ? entering : peaks[i-1];
    end

  always_comb begin
    peak_count = '0;
    for (int i = 0; i < MAX_PEAKS; i++)
      peak_count += 4'(peaks[i].valid);
  end

  // floor and threshold
  logic [39:0] product;
  logic [7:0]  factor;
  logic [2:0]  bit_index;

  assign floor_value = 32'(sum >> FLOOR_SHIFT);

  always_ff @(posedge clk)
    if (state == TAKE)
      sum <= '0;
    else if (state == PASS1 && profile_valid)
      sum <= sum + SUM_BITS'(profile_value);

  // shift and add over the eight bits of THRESHOLD, which keeps multipliers free
  always_ff @(posedge clk)
    if (state == FLOOR) begin
      product <= '0;
      factor <= desc.threshold;
      bit_index <= 3'd7;
    end else if (state == MULTIPLY) begin
      product <= {product[38:0], 1'b0} + (factor[7] ? 40'(floor_value) : 40'd0);
      factor <= {factor[6:0], 1'b0};
      bit_index <= bit_index - 3'd1;
    end

  // allocator and report
  logic                 alloc_start, alloc_decided, alloc_busy;
  finger_action_t [3:0] slot_action;
  logic [3:0][9:0]      slot_delay;
  logic [3:0][3:0]      slot_beam;
  logic [3:0][9:0]      target_delay;
  logic [3:0][3:0]      target_beam;
  logic [2:0]           target_count;
  logic [31:0]          effect_time;
  logic                 report_start, report_busy;
  logic [7:0][9:0]      peak_delay;
  logic [7:0][3:0]      peak_beam;
  logic [7:0][31:0]     peak_power;

  assign effect_time = desc.last_start + 32'(EFFECT_DELAY);
  assign target_count = peak_count > 4'd4 ? 3'd4 : peak_count[2:0];
  assign grid_end = state == REPORT && !report_busy && !alloc_busy;

  always_comb
    for (int i = 0; i < MAX_PEAKS; i++) begin
      peak_delay[i] = peaks[i].delay;
      peak_beam[i] = peaks[i].beam;
      peak_power[i] = peaks[i].value;
      if (i < FINGERS_PER_USER) begin
        target_delay[i] = peaks[i].delay;
        target_beam[i] = peaks[i].beam;
      end
    end

  // sequence of one grid
  logic [1:0] drain_count;

  always_ff @(posedge clk) begin
    pass_start <= 1'b0;
    dump_start <= 1'b0;
    dump_started <= 1'b0;
    alloc_start <= 1'b0;
    report_start <= 1'b0;
    grid_release <= '0;
    if (rst) begin
      state <= IDLE;
      taken <= '0;
      desc <= '0;
      engine <= 1'b0;
      dump_follows <= 1'b0;
      grid_count <= '0;
      threshold <= '0;
      pass_clear <= 1'b0;
      drain_count <= '0;
    end else begin
      if (dump_release) begin
        grid_release[dump_engine] <= 1'b1;
        taken[dump_engine] <= 1'b0;
      end

      case (state)
        IDLE:
          if (pending != 2'b00) begin
            engine <= choice;
            desc <= grid_desc[choice];
            taken[choice] <= 1'b1;
            state <= TAKE;
          end
        TAKE: begin
          dump_follows <= desc.dump && !dump_busy;
          dump_started <= desc.dump && !dump_busy;
          pass_start <= 1'b1;
          pass_clear <= 1'b0;
          state <= PASS1;
        end
        PASS1:
          if (profile_valid && profile_last)
            state <= FLOOR;
        FLOOR: begin
          grid_count <= count_read_seen ? count_read : 16'd0;
          state <= MULTIPLY;
        end
        MULTIPLY:
          if (bit_index == 3'd0)
            state <= LIMIT;
        LIMIT: begin
          threshold <= |product[39:36] ? 32'hFFFF_FFFF : product[35:4];
          pass_start <= 1'b1;
          pass_clear <= !dump_follows;
          state <= PASS2;
        end
        PASS2:
          if (profile_valid && profile_last) begin
            drain_count <= 2'd3;
            state <= DRAIN;
          end
        DRAIN: begin
          drain_count <= drain_count - 2'd1;
          if (drain_count == 2'd0)
            state <= FINISH;
        end
        FINISH: begin
          if (dump_follows) begin
            dump_start <= 1'b1;
          end else begin
            grid_release[engine] <= 1'b1;
            taken[engine] <= 1'b0;
          end
          alloc_start <= 1'b1;
          state <= ALLOCATE;
        end
        ALLOCATE:
          if (alloc_decided) begin
            report_start <= 1'b1;
            state <= REPORT;
          end
        REPORT:
          if (grid_end)
            state <= IDLE;
        default:
          state <= IDLE;
      endcase
    end
  end

  finger_alloc #(.VARIANT(VARIANT)) u_alloc (
    .clk, .rst, .finger_reset,
    .start(alloc_start),
    .engine,
    .user(desc.user),
    .target_count, .target_delay, .target_beam,
    .parity(desc.version[0]),
    .effect_time,
    .decided(alloc_decided),
    .busy(alloc_busy),
    .slot_action, .slot_delay, .slot_beam,
    .weight_rd_beam, .weight_rd_parity, .weight_rd_data,
    .record_valid, .record_ready, .record
  );

  report_tx #(.VARIANT(VARIANT)) u_report (
    .clk, .rst,
    .start(report_start),
    .busy(report_busy),
    .engine,
    .user(desc.user),
    .grid_count,
    .marked(desc.marked),
    .dump_follows,
    .version(desc.version),
    .accum_count(desc.accum_count),
    .first_symbol(desc.first_symbol),
    .first_time(desc.first_time),
    .floor_value,
    .threshold,
    .peak_count,
    .peak_delay, .peak_beam, .peak_power,
    .slot_action, .slot_delay, .slot_beam,
    .effect_time,
    .report_valid, .report_ready, .report_data, .report_last
  );

  dump_tx #(.VARIANT(VARIANT)) u_dump (
    .clk, .rst,
    .start(dump_start),
    .start_engine(engine),
    .start_user(desc.user),
    .start_count(grid_count),
    .busy(dump_busy),
    .engine(dump_engine),
    .page_wanted,
    .rd_request(dump_request),
    .rd_grant(dump_grant),
    .rd_addr(dump_addr),
    .rd_load(dump_load),
    .rd_return(dump_return),
    .rd_return_load(dump_return_load),
    .rd_cells(cells),
    .release_page(dump_release),
    .truncated(dump_truncated),
    .dump_valid, .dump_ready, .dump_data, .dump_last
  );

endmodule
