// Path detector shared by both engines. A finished page is read once, one cell
// per cycle, and the best beam of every delay goes into a profile RAM while
// the floor sum builds up. One serial pass over the profile then judges the
// candidates against the threshold and keeps the eight best in a sorted list,
// which is then shifted out into a small RAM for the allocator and the report.
// The page goes back to its engine before that pass, or stays with the dump
// unit while the detector goes on with further grids of both engines.
module path_detector
  import stps_pkg::*;
#(
  parameter int VARIANT = VARIANT_A,
  localparam int ND = delays(VARIANT),
  localparam int NB = beams(VARIANT),
  localparam int USERS = users(VARIANT)
) (
  input  logic                    clk,
  input  logic                    rst,

  // engines
  input  logic [1:0]              grid_ready,
  input  grid_desc_t [1:0]        grid_desc,
  output logic [1:0]              grid_release,
  output logic [1:0]              grid_keep,
  output logic [1:0]              page_return,
  input  logic [1:0]              page_wanted,
  output logic [1:0]              grid_rd_valid,
  output logic [1:0]              grid_rd_page,
  output logic [1:0][12:0]        grid_rd_cell,
  output logic [1:0]              grid_rd_clear,
  input  logic [1:0][31:0]        grid_rd_data,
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

  localparam int CELLS = ND * NB;
  localparam int CELL_BITS = $clog2(CELLS);
  localparam int BEAM_INDEX_BITS = $clog2(NB);
  localparam int LANES = ND / 512;
  localparam int SUM_BITS = 32 + $clog2(ND);
  localparam int FLOOR_SHIFT = $clog2(ND);
  localparam int USER_BITS = $clog2(USERS);

  // Candidates are local maxima, so two of them are never adjacent, and a
  // separation of two half-chips then never rejects one.
  if (PEAK_MIN_SEPARATION > 2) begin : g_separation
    $error("path_detector keeps candidates without a separation check");
  end

  if (CELL_BITS != 13) begin : g_cells
    $error("path_detector expects 8,192 cells per page");
  end

  typedef struct packed {
    logic        valid;
    logic [31:0] value;
    logic [9:0]  delay;
    logic [3:0]  beam;
  } peak_t;

  typedef enum logic [3:0] {
    IDLE, TAKE, SCAN, FLOOR, MULTIPLY, LIMIT, SELECT, DRAIN, UNLOAD, FINISH, ALLOCATE, REPORT
  } state_t;

  state_t state;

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

  // engine crossings
  // Every signal between an engine and the detector passes two registers, so
  // that the placer can keep one near each end, because the engines sit at the
  // two sides of the die. That adds ROUND_TRIP cycles from a release here to
  // the engine's answer. A scanned page is released that much earlier, so the
  // engine sees the release in the same cycle as it would without the stages.
  localparam int ROUND_TRIP = 4;

  if (ROUND_TRIP > 8) begin : g_round_trip
    $error("path_detector releases a page at most eight cycles early");
  end

  logic [1:0]       ready_sent, ready_seen, wanted_sent, wanted_seen;
  grid_desc_t [1:0] desc_sent, desc_seen;
  logic [1:0]       release_now, release_sent;
  logic [1:0]       keep_now, keep_sent, return_now, return_sent;

  (* keep *)
  always_ff @(posedge clk)
    if (rst) begin
      ready_sent <= '0;
      wanted_sent <= '0;
    end else begin
      ready_sent <= grid_ready;
      wanted_sent <= page_wanted;
    end

  (* keep *)
  always_ff @(posedge clk)
    if (rst) begin
      ready_seen <= '0;
      wanted_seen <= '0;
    end else begin
      ready_seen <= ready_sent;
      wanted_seen <= wanted_sent;
    end

  (* keep *)
  always_ff @(posedge clk)
    desc_sent <= grid_desc;

  (* keep *)
  always_ff @(posedge clk)
    desc_seen <= desc_sent;

  (* keep *)
  always_ff @(posedge clk)
    if (rst) begin
      release_sent <= '0;
      keep_sent <= '0;
      return_sent <= '0;
    end else begin
      release_sent <= release_now;
      keep_sent <= keep_now;
      return_sent <= return_now;
    end

  (* keep *)
  always_ff @(posedge clk)
    if (rst) begin
      grid_release <= '0;
      grid_keep <= '0;
      page_return <= '0;
    end else begin
      grid_release <= release_sent;
      grid_keep <= keep_sent;
      page_return <= return_sent;
    end

  // engine queue
  logic [1:0] taken, pending, pending_q, rise;
  logic       older, older_next, choice;
  logic [1:0][ROUND_TRIP-1:0] released;

  // An engine still shows its released grid here until its answer to the
  // release has come back, so those cycles must not count as a new grid. The
  // history is kept apart from the release stages, which sit far away.
  (* keep *)
  always_ff @(posedge clk)
    for (int e = 0; e < 2; e++)
      released[e] <= rst ? '0 : {released[e][ROUND_TRIP-2:0], release_now[e]};

  for (genvar e = 0; e < 2; e++) begin : g_pending
    assign pending[e] = ready_seen[e] && !taken[e] && !release_now[e] && !(|released[e]);
  end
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

  // The descriptor is taken a cycle after the grid is chosen, from the chosen
  // engine's crossing register, so that its 130 enables come from one flip-flop
  // and not from the queue logic.
  logic desc_load;

  always_ff @(posedge clk)
    desc_load <= !rst && state == IDLE && pending != 2'b00;

  always_ff @(posedge clk)
    if (rst)
      desc <= '0;
    else if (desc_load)
      desc <= desc_seen[engine];

  // Per-user table of the grid count and the allocator's four slots, in two
  // EBRs. It is read from the take of a grid on and written once at its end.
  logic [USER_BITS-1:0] user_index;
  logic [USERS-1:0]     count_seen;
  logic                 count_read_seen;
  logic                 grid_end;
  logic [71:0]          user_read, user_write;
  logic [3:0][10:0]     slot_entry;

  assign user_index = desc.user[USER_BITS-1:0];
  assign user_write = {12'd0, grid_count + 16'd1, slot_entry};

  for (genvar k = 0; k < 2; k++) begin : g_user
    ebr_sdp #(.WIDTH(36)) memory (
      .clk       (clk),
      .wr_enable (grid_end),
      .wr_addr   (9'(user_index)),
      .wr_data   (user_write[36*k +: 36]),
      .rd_addr   (9'(user_index)),
      .rd_data   (user_read[36*k +: 36])
    );
  end

  // The count flag is read at FLOOR, after the whole scan, so its user select
  // starts from a kept copy of the index here instead of the descriptor.
  logic [USER_BITS-1:0] count_index;

  (* keep *)
  always_ff @(posedge clk)
    count_index <= user_index;

  always_ff @(posedge clk)
    count_read_seen <= count_seen[count_index];

`ifndef SYNTHESIS
  always @(posedge clk)
    if (!rst && state == FLOOR && count_read_seen != count_seen[user_index])
      $error("path_detector: count flag read for another user");
`endif

  always_ff @(posedge clk)
    if (rst)
      count_seen <= '0;
    else if (grid_end)
      count_seen[user_index] <= 1'b1;

  // grid port, scan and dump
  logic [CELL_BITS:0] scan_cell;
  logic               scan_issue;
  logic               dump_busy, dump_start;
  logic               dump_request, dump_grant, dump_release;
  logic [12:0]        dump_cell;
  logic               dump_engine, dump_page;
  logic [GRID_RD_LATENCY:0] scan_pipe, dump_pipe;

  assign scan_issue = state == SCAN && !scan_cell[CELL_BITS];

  // The scan can read the other page of the engine whose page the dump holds,
  // and it must never wait, so the dump is held off that engine for the whole
  // scan. The flag is registered from the state before, since the dump's
  // request logic sits behind the grant.
  logic dump_paused;

  always_ff @(posedge clk)
    dump_paused <= !rst && (state == TAKE || state == SCAN) && engine == dump_engine;

  assign dump_grant = !dump_paused;

`ifndef SYNTHESIS
  always @(posedge clk)
    if (!rst && scan_issue && dump_request && dump_grant && engine == dump_engine)
      $error("path_detector: scan and dump read engine %0d in the same cycle", engine);
`endif

  always_ff @(posedge clk) begin
    grid_rd_valid <= '0;
    if (rst) begin
      grid_rd_clear <= '0;
    end else begin
      if (scan_issue) begin
        grid_rd_valid[engine] <= 1'b1;
        grid_rd_cell[engine] <= scan_cell[12:0];
        grid_rd_clear[engine] <= !dump_follows;
        grid_rd_page[engine] <= desc.page;
      end
      if (dump_request && dump_grant) begin
        grid_rd_valid[dump_engine] <= 1'b1;
        grid_rd_cell[dump_engine] <= dump_cell;
        grid_rd_clear[dump_engine] <= 1'b1;
        grid_rd_page[dump_engine] <= dump_page;
      end
    end
  end

  // the engines answer GRID_RD_LATENCY cycles after a request
  always_ff @(posedge clk)
    if (rst) begin
      scan_pipe <= '0;
      dump_pipe <= '0;
    end else begin
      scan_pipe <= {scan_pipe[GRID_RD_LATENCY-1:0], scan_issue};
      dump_pipe <= {dump_pipe[GRID_RD_LATENCY-1:0], dump_request && dump_grant};
    end

  // The scan takes the cell into a register before its comparison, and the
  // dump writes it straight into its buffer RAM.
  logic        scan_valid, dump_return;
  logic [31:0] scan_value, dump_value;

  assign dump_return = dump_pipe[GRID_RD_LATENCY];
  assign dump_value = grid_rd_data[dump_engine];

  always_ff @(posedge clk) begin
    scan_value <= grid_rd_data[engine];
    scan_valid <= !rst && scan_pipe[GRID_RD_LATENCY];
  end

  // Profile, best beam of each delay with the lowest beam on ties. The cell
  // is judged a cycle after it arrives, and both comparisons that can decide
  // it are made in the cycle before, against the cell ahead of it and against
  // the running best, so that no comparison sits in front of the enables of
  // the running best. Which of the two applies is known when it is used.
  logic [CELL_BITS-1:0]       return_cell;
  logic [BEAM_INDEX_BITS-1:0] return_beam;
  logic [31:0]                cell_value;
  logic                       cell_valid;
  logic                       cell_over_best, cell_over_previous, took_previous;
  logic [31:0]                best_value;
  logic [3:0]                 best_beam;
  logic                       take_cell;
  logic                       profile_write, scan_done;
  logic [9:0]                 profile_delay;
  logic [31:0]                profile_value;
  logic [3:0]                 profile_beam;

  assign return_beam = return_cell[BEAM_INDEX_BITS-1:0];
  assign take_cell = return_beam == '0 || (took_previous ? cell_over_previous : cell_over_best);
  assign scan_done = profile_write && profile_delay == 10'(ND - 1);

  always_ff @(posedge clk) begin
    cell_value <= scan_value;
    cell_valid <= !rst && scan_valid;
    cell_over_best <= best_value < scan_value;
    cell_over_previous <= cell_value < scan_value;
    took_previous <= cell_valid && take_cell;
  end

`ifndef SYNTHESIS
  always @(posedge clk)
    if (!rst && cell_valid && take_cell != (return_beam == '0 || best_value < cell_value))
      $error("path_detector: early comparison takes cell %0d on %b", return_cell, take_cell);
`endif

  always_ff @(posedge clk) begin
    if (state == TAKE)
      return_cell <= '0;
    else if (cell_valid)
      return_cell <= return_cell + 1'b1;
    if (cell_valid && take_cell) begin
      best_value <= cell_value;
      best_beam <= 4'(return_beam);
    end
    profile_write <= !rst && cell_valid && return_beam == BEAM_INDEX_BITS'(NB - 1);
    profile_delay <= 10'(return_cell >> BEAM_INDEX_BITS);
    profile_value <= take_cell ? cell_value : best_value;
    profile_beam <= take_cell ? 4'(return_beam) : best_beam;
  end

  // floor sum
  assign floor_value = 32'(sum >> FLOOR_SHIFT);

  always_ff @(posedge clk)
    if (state == TAKE)
      sum <= '0;
    else if (profile_write)
      sum <= sum + SUM_BITS'(profile_value);

  // Profile RAM, one EBR per lane. B keeps even delays in lane 0 and odd ones
  // in lane 1, so that the selection pass takes two delays per cycle and
  // lasts 512 cycles in both variants.
  logic [9:0]              select_addr;
  logic [LANES-1:0][35:0]  profile_read;

  for (genvar k = 0; k < LANES; k++) begin : g_profile
    ebr_sdp #(.WIDTH(36)) memory (
      .clk       (clk),
      .wr_enable (profile_write && (LANES == 1 || profile_delay[0] == 1'(k))),
      .wr_addr   (9'(profile_delay >> (LANES - 1))),
      .wr_data   ({profile_beam, profile_value}),
      .rd_addr   (select_addr[8:0]),
      .rd_data   (profile_read[k])
    );
  end

  // Selection pass. The RAM answers two cycles after the address, and its
  // word is registered once more in the fabric before it is judged, because
  // the route from the EBR into the comparison missed 160 MHz in B.
  logic                   select_read, unload;
  logic [2:0]             unload_index;
  logic [2:0]             stream_pipe;
  logic                   stream_valid, stream_last;
  logic [8:0]             stream_addr;
  logic [LANES-1:0][35:0] stream_word;
  logic                   stream_lane;

  assign select_read = state == SELECT && !select_addr[9];
  assign unload = state == UNLOAD;
  assign stream_valid = stream_pipe[2];
  assign stream_last = stream_addr == 9'd511;

  // the read address also counts the unload
  always_ff @(posedge clk) begin
    if (state == LIMIT || state == DRAIN)
      select_addr <= '0;
    else if (select_read || unload)
      select_addr <= select_addr + 10'd1;
    stream_pipe <= rst ? 3'b000 : {stream_pipe[1:0], select_read};
    stream_word <= profile_read;
    stream_lane <= LANES == 2 && profile_read[0][31:0] < profile_read[LANES-1][31:0];
  end

  // Each word is judged when the next one arrives, or at the flush after the
  // last, because a delay needs its right neighbour. In B only the larger
  // delay of a word can be a candidate (the even one on a tie), so that lane
  // is chosen, and tested against the threshold, as the word is taken. The
  // right neighbour is compared as the word is taken too, from the RAM's next
  // word, and the same comparison is the left test of that next word.
  logic [31:0] offer_value;
  logic [3:0]  offer_beam;
  logic [9:0]  offer_delay;
  logic [8:0]  held_addr;
  logic        held_valid, held_lane, held_over, held_rises, held_right;
  logic        flush, judge, found, lane_next;
  logic [LANES-1:0] over_next;

  assign held_addr = stream_addr - 9'd1;
  assign judge = (stream_valid && held_valid) || flush;
  assign lane_next = stream_lane;
  assign offer_delay = LANES == 1 ? 10'(held_addr) : {held_addr, held_lane};
  assign found = held_over && (LANES == 1 ? held_rises && (flush || held_right)
                             : held_lane ? flush || held_right : held_rises);

  always_comb
    for (int k = 0; k < LANES; k++)
      over_next[k] = threshold < stream_word[k][31:0];

  always_ff @(posedge clk) begin
    flush <= !rst && stream_valid && stream_last;
    if (state == LIMIT) begin
      held_valid <= 1'b0;
      stream_addr <= '0;
    end else if (stream_valid) begin
      held_valid <= 1'b1;
      held_lane <= lane_next;
      held_over <= over_next[lane_next];
      held_rises <= held_valid ? !held_right : |stream_word[0][31:0];
      held_right <= stream_word[LANES-1][31:0] >= profile_read[0][31:0];
      offer_value <= stream_word[lane_next][31:0];
      offer_beam <= stream_word[lane_next][35:32];
      stream_addr <= stream_addr + 9'd1;
    end
  end

  // The offered value has a kept copy for each group of three comparisons
  // (the candidate and entries 0 and 1, then 2 to 4 and 5 to 7), so that each
  // copy is placed by its carry chains. One register had reached nine
  // 32-bit chains spread over the list.
  localparam int OFFER_COPIES = 3;
  logic [OFFER_COPIES-1:0][31:0] offer_copy;

  function automatic int offer_group(int i);
    return (i + 1) / OFFER_COPIES;
  endfunction

  // The stream is empty in LIMIT, because the last selection pass ended
  // with its flush, so the copies load on stream_valid alone and the state
  // decode stays off their enables.
  (* keep *)
  always_ff @(posedge clk)
    if (stream_valid)
      for (int g = 0; g < OFFER_COPIES; g++)
        offer_copy[g] <= stream_word[lane_next][31:0];

`ifndef SYNTHESIS
  always @(posedge clk) begin
    for (int g = 0; g < OFFER_COPIES; g++)
      if (!rst && judge && offer_copy[g] != offer_value)
        $error("path_detector: offer copy %0d holds %0d, not %0d", g, offer_copy[g], offer_value);
    if (!rst && state == LIMIT && stream_valid)
      $error("path_detector: selection word in LIMIT");
    if (!rst && stream_valid && stream_lane != (LANES == 2 && stream_word[0][31:0] < stream_word[LANES-1][31:0]))
      $error("path_detector: lane choice %b out of step with its word", stream_lane);
  end
`endif

  // Sorted list of the best candidates, in two stages. A candidate is compared
  // with the list as the insertion before it leaves it, and is inserted a cycle
  // later, so one candidate can follow another in every cycle. Candidates come
  // in delay order, so an equal value stays behind the earlier one. A free
  // entry holds value 0, below every candidate, which exceeds the threshold.
  // Comparisons here are written with < and >=, which map onto the carry chain
  // alone, while > and <= also build an equality tree in LUTs.
  peak_t                candidate;
  logic [31:0]          candidate_value;
  logic [MAX_PEAKS-1:0] beats, above, after;
  logic                 beats_candidate, unloading;

  assign unloading = state == DRAIN || state == UNLOAD;

  always_comb begin
    beats_candidate = candidate_value < offer_copy[0];
    for (int i = 0; i < MAX_PEAKS; i++)
      beats[i] = peaks[i].value < offer_copy[offer_group(i)];
    for (int i = 0; i < MAX_PEAKS; i++)
      if (!above[i])
        after[i] = beats[i];
      else if (i == 0 || !above[i == 0 ? 0 : i - 1])
        after[i] = beats_candidate;
      else
        after[i] = beats[i == 0 ? 0 : i - 1];
  end

  // The unload shifts every entry down, worst first into the peak RAM, and
  // fills the list from the top with free entries for the next grid.
  always_ff @(posedge clk)
    if (rst || unloading) begin
      candidate <= '0;
      above <= {MAX_PEAKS{!rst}};
    end else begin
      candidate.valid <= judge && found;
      candidate.value <= offer_value;
      candidate.beam <= offer_beam;
      candidate.delay <= offer_delay;
      above <= judge && found ? after : '0;
    end

  // The candidate's comparison takes its own copy of the value, placed by its
  // carry chain, since the list's eight entries load from the candidate too.
  (* keep *)
  always_ff @(posedge clk)
    candidate_value <= rst || unloading ? 32'd0 : offer_value;

`ifndef SYNTHESIS
  always @(posedge clk)
    if (!rst && candidate_value != candidate.value)
      $error("path_detector: candidate copy %0d, not %0d", candidate_value, candidate.value);
`endif

  always_ff @(posedge clk)
    if (rst) begin
      for (int i = 0; i < MAX_PEAKS; i++)
        peaks[i] <= '0;
    end else begin
      for (int i = 0; i < MAX_PEAKS; i++)
        if (above[i])
          peaks[i] <= (i == 0 || !above[i == 0 ? 0 : i - 1]) ? candidate : peaks[i == 0 ? 0 : i - 1];
    end

  // a candidate grows the list while its last entry is free
  always_ff @(posedge clk)
    if (state == LIMIT)
      peak_count <= '0;
    else if (candidate.valid && !peaks[MAX_PEAKS-1].valid)
      peak_count <= peak_count + 4'd1;

  // Accepted peaks in distributed RAM for the report, and the delay and beam
  // of the best four again for the allocator. With one table shared by both,
  // the allocator's target index reached the report's word select.
  peak_t      peak_table [MAX_PEAKS];
  logic [2:0] report_index;
  logic [1:0] alloc_index;
  peak_t      table_entry;

  typedef struct packed {
    logic [9:0] delay;
    logic [3:0] beam;
  } target_t;

  target_t target_table [4];
  target_t target_entry;

  assign unload_index = select_addr[2:0];

  always_ff @(posedge clk)
    if (unload)
      peak_table[~unload_index] <= peaks[MAX_PEAKS-1];

  always_ff @(posedge clk)
    if (unload && unload_index[2])
      target_table[~unload_index[1:0]] <= {peaks[MAX_PEAKS-1].delay, peaks[MAX_PEAKS-1].beam};

  // The report takes the entry at its index and the next one from registers,
  // because the table's read reached the report's word select across the die.
  peak_t next_entry;

  always_ff @(posedge clk) begin
    table_entry <= peak_table[report_index];
    next_entry <= peak_table[report_index + 3'd1];
  end

`ifndef SYNTHESIS
  always @(posedge clk)
    if (!rst && unload && report_busy)
      $error("path_detector: peak table written while a report reads it");
`endif

  assign target_entry = target_table[alloc_index];

  // shift and add over the eight bits of THRESHOLD, which keeps multipliers free
  logic [39:0] product;
  logic [7:0]  factor;
  logic [2:0]  bit_index;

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
  logic [2:0]           target_count;
  logic [31:0]          effect_time;
  logic                 report_start, report_busy;

  // The effect time is registered, because its adder sat in the report's word
  // select. The allocator and the report read it thousands of cycles after
  // the grid's descriptor is loaded.
  always_ff @(posedge clk)
    effect_time <= desc.last_start + 32'(EFFECT_DELAY);

`ifndef SYNTHESIS
  always @(posedge clk)
    if (!rst && (state == ALLOCATE || state == REPORT)
        && effect_time != desc.last_start + 32'(EFFECT_DELAY))
      $error("path_detector: effect time register behind its descriptor");
`endif
  assign target_count = peak_count > 4'd4 ? 3'd4 : peak_count[2:0];
  assign grid_end = state == REPORT && !report_busy && !alloc_busy;

  // sequence of one grid
  always_ff @(posedge clk) begin
    dump_start <= 1'b0;
    dump_started <= 1'b0;
    alloc_start <= 1'b0;
    report_start <= 1'b0;
    release_now <= '0;
    keep_now <= '0;
    return_now <= '0;
    if (rst) begin
      state <= IDLE;
      taken <= '0;
      engine <= 1'b0;
      dump_follows <= 1'b0;
      grid_count <= '0;
      threshold <= '0;
      scan_cell <= '0;
    end else begin
      if (dump_release)
        return_now[dump_engine] <= 1'b1;
      if (scan_issue)
        scan_cell <= scan_cell + 1'b1;

      case (state)
        IDLE:
          if (pending != 2'b00) begin
            engine <= choice;
            taken[choice] <= 1'b1;
            state <= TAKE;
          end
        TAKE: begin
          dump_follows <= desc_seen[engine].dump && !dump_busy;
          dump_started <= desc_seen[engine].dump && !dump_busy;
          scan_cell <= '0;
          state <= SCAN;
        end
        SCAN:
          if (scan_done)
            state <= FLOOR;
        FLOOR: begin
          grid_count <= count_read_seen ? user_read[59:44] : 16'd0;
          state <= MULTIPLY;
        end
        // Every cell has been read, so the grid is released before the
        // selection, and its page with it unless the dump keeps the page.
        // The release is sent ROUND_TRIP cycles ahead of the limit's, to make
        // up for the crossing registers.
        MULTIPLY: begin
          if (bit_index == 3'(ROUND_TRIP - 1)) begin
            release_now[engine] <= 1'b1;
            keep_now[engine] <= dump_follows;
            taken[engine] <= 1'b0;
          end
          if (bit_index == 3'd0)
            state <= LIMIT;
        end
        LIMIT: begin
          threshold <= |product[39:36] ? 32'hFFFF_FFFF : product[35:4];
          if (dump_follows)
            dump_start <= 1'b1;
          state <= SELECT;
        end
        SELECT:
          if (flush)
            state <= DRAIN;
        DRAIN:
          state <= UNLOAD;
        UNLOAD:
          if (unload_index == 3'd7)
            state <= FINISH;
        FINISH: begin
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
    .target_count,
    .stored_slots(user_read[43:0]),
    .entry(slot_entry),
    .target_read(alloc_index),
    .target_read_delay(target_entry.delay),
    .target_read_beam(target_entry.beam),
    .parity(desc.version[0]),
    .effect_time,
    .decided(alloc_decided),
    .busy(alloc_busy),
    .slot_action, .slot_delay, .slot_beam,
    .weight_rd_beam, .weight_rd_parity, .weight_rd_data,
    .record_valid, .record_ready, .record
  );

  // The report's queue is read through a slice before the stream leaves, so
  // that its read select stays beside the queue.
  logic        source_valid, source_ready, source_last;
  logic [31:0] source_data;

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
    .slot_action, .slot_delay, .slot_beam,
    .effect_time,
    .peak_index(report_index),
    .peak_delay(table_entry.delay),
    .peak_beam(table_entry.beam),
    .peak_power(table_entry.value),
    .next_delay(next_entry.delay),
    .next_beam(next_entry.beam),
    .report_valid(source_valid),
    .report_ready(source_ready),
    .report_data(source_data),
    .report_last(source_last)
  );

  stream_slice #(.WIDTH(33)) report_stage (
    .clk, .rst,
    .in_valid  (source_valid),
    .in_ready  (source_ready),
    .in_data   ({source_last, source_data}),
    .out_valid (report_valid),
    .out_ready (report_ready),
    .out_data  ({report_last, report_data})
  );

  dump_tx #(.VARIANT(VARIANT)) u_dump (
    .clk, .rst,
    .start(dump_start),
    .start_engine(engine),
    .start_page(desc.page),
    .start_user(desc.user),
    .start_count(grid_count),
    .busy(dump_busy),
    .engine(dump_engine),
    .page(dump_page),
    .page_wanted(wanted_seen),
    .rd_request(dump_request),
    .rd_grant(dump_grant),
    .rd_cell(dump_cell),
    .rd_return(dump_return),
    .rd_data(dump_value),
    .release_page(dump_release),
    .truncated(dump_truncated),
    .dump_valid, .dump_ready, .dump_data, .dump_last
  );

endmodule
