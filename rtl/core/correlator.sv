// Despreading correlator of one engine: 8 slots of 24 delay lanes, 22 passes per job.
// Each slot broadcasts two samples per cycle to its lanes while the code chip walks
// along the lane pairs and on into the next slot, so slot s runs STAGGER x s cycles
// behind slot 0. A lane pair's sums go to the despread-vector store from its own
// accumulators or, for most slots, from those of an earlier slot at the same delay,
// which takes them over while it is idle. Each bank then selects from 4 or 8 lanes.
module correlator
  import stps_pkg::*;
#(
  parameter int VARIANT = VARIANT_A,
  parameter int STAGGER = 6
) (
  input  logic        clk,
  input  logic        rst,

  // job
  input  logic        job_start,
  input  logic [10:0] job_time,
  input  logic        job_first,
  input  logic        job_last,
  input  pass_desc_t  job_desc,
  output logic        busy,

  // code generator
  output logic        code_go,
  input  logic        chip_valid,
  input  logic        chip_first,
  input  logic        chip_re_negative,
  input  logic        chip_im_negative,

  // sample buffer streams, one per slot
  output logic [SLOTS-1:0][8:0]  rd_addr,
  input  logic [SLOTS-1:0]       rd_valid,
  input  logic [SLOTS-1:0][SEARCH_WORD_BITS-1:0] rd_data,

  // pass hand-off
  output logic        pass_valid,
  output logic        pass_half,
  output pass_desc_t  pass_desc,

  // store read by the crossbar
  input  logic                   store_rd_enable,
  input  logic                   store_rd_half,
  input  logic [15:0][4:0]       store_rd_addr,
  output logic [15:0][2*DESPREAD_BITS-1:0] store_rd_data
);

  localparam int LANES = LANES_PER_SLOT;
  localparam int LANE_PAIRS = LANES / 2;
  localparam int PASSES = PASSES_PER_SYMBOL;
  localparam int PERIOD = PASS_CYCLES_MAX;
  localparam int BANKS = 16;
  localparam int ACC_BITS = DESPREAD_BITS;
  localparam int OP_BITS = SEARCH_BITS + 1;
  localparam int STORE_BITS = 2 * ACC_BITS;
  localparam int PASS_WORDS = (VARIANT == VARIANT_B ? 2 * LANES : LANES) / 4;
  localparam int GROUP_WORDS = LANES / 4;

  // pass timing, in cycles of the pass counter
  // Chip c reaches lane pair q of slot s in cycle 9 + c + q + STAGGER s, and
  // that lane pair's sums are written in cycle WRITE_CYCLE + q + STAGGER s.
  localparam int CODE_GO_CYCLE = 6;
  localparam int WRITE_CYCLE = 9 + CHIPS_PER_SYMBOL;
  localparam int WRITE_STEPS = LANE_PAIRS + STAGGER * (SLOTS - 1);
  localparam int DRAIN_CYCLE = WRITE_CYCLE + WRITE_STEPS - PERIOD;

  if (STAGGER % 2 != 0 || STAGGER < 2 || WRITE_STEPS > 64 || DRAIN_CYCLE < 0) begin : g_stagger_check
    $error("correlator: STAGGER %0d does not fit the pass", STAGGER);
  end

  // pass counter
  logic        running;
  logic [8:0]  cycle;
  logic [4:0]  pass;
  logic        first_q, last_q;
  pass_desc_t  desc_q;
  logic        finished;

  assign busy = running;

  logic       running_next;
  logic [8:0] cycle_next;
  logic [4:0] pass_next;

  always_comb begin
    running_next = running;
    cycle_next = cycle;
    pass_next = pass;
    if (job_start && !running) begin
      running_next = 1'b1;
      cycle_next = '0;
      pass_next = '0;
    end else if (running) begin
      if (cycle == 9'(PERIOD - 1)) begin
        cycle_next = '0;
        pass_next = pass + 5'd1;
      end else begin
        cycle_next = cycle + 9'd1;
      end
      if (finished)
        running_next = 1'b0;
    end
  end

  always_ff @(posedge clk)
    if (rst) begin
      running <= 1'b0;
      cycle <= '0;
      pass <= '0;
      code_go <= 1'b0;
    end else begin
      running <= running_next;
      cycle <= cycle_next;
      pass <= pass_next;
      code_go <= running_next && pass_next < 5'(PASSES) && cycle_next == 9'(CODE_GO_CYCLE);
    end

  assign finished = pass == 5'(PASSES) && cycle == 9'(DRAIN_CYCLE);

  always_ff @(posedge clk)
    if (job_start && !running) begin
      first_q <= job_first;
      last_q <= job_last;
      desc_q <= job_desc;
    end

  // slot timing
  // Slot 0 starts a cycle after the job, and slot s + 1 exactly STAGGER cycles
  // after slot s, on a pulse from slot s. The job start therefore reaches slot 0
  // alone, and slot s runs 1 + STAGGER s cycles behind the pass counter in all
  // it does. It holds word k of a pass in its own cycles 2k and 2k + 1, and the
  // stagger is even, so every slot meets its stream on the same phase as slot 0.
  // The slot counters keep running between jobs. No lane takes a chip then, so
  // the words they fetch are never used.
  logic [SLOTS-1:0]      slot_start;
  logic [SLOTS-1:0][8:0] slot_cycle;
  logic [SLOTS-1:0][8:0] slot_base;
  logic [SLOTS-1:0][1:0] slot_phase;
  logic [SLOTS-1:0][8:0] address;

  always_ff @(posedge clk)
    slot_start[0] <= !rst && job_start && !running;

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot_timer
    logic [8:0] first_base;

    always_ff @(posedge clk)
      if (rst || slot_start[s] || slot_cycle[s] == 9'(PERIOD - 1))
        slot_cycle[s] <= '0;
      else
        slot_cycle[s] <= slot_cycle[s] + 9'd1;

    // Slot 0 takes the job's time with the job, a cycle before its start, and
    // every later slot copies the base and phase of the slot before it.
    if (s == 0) begin : g_first
      assign first_base = slot_base[s];

      always_ff @(posedge clk)
        if (job_start && !running) begin
          slot_base[s] <= job_time[10:2];
          slot_phase[s] <= job_time[1:0];
        end else if (!slot_start[s] && slot_cycle[s] == 9'(PERIOD - 1)) begin
          slot_base[s] <= slot_base[s] + 9'(PASS_WORDS);
        end
    end else begin : g_later
      assign first_base = VARIANT == VARIANT_B && s == SLOTS / 2 ? slot_base[s-1] + 9'(GROUP_WORDS)
                                                                : slot_base[s-1];

      always_ff @(posedge clk)
        if (slot_start[s]) begin
          slot_base[s] <= first_base;
          slot_phase[s] <= slot_phase[s-1];
        end else if (slot_cycle[s] == 9'(PERIOD - 1)) begin
          slot_base[s] <= slot_base[s] + 9'(PASS_WORDS);
        end
    end

    // start of the next slot, sent in the first pass only
    if (s < SLOTS - 1) begin : g_next
      logic leading;

      always_ff @(posedge clk)
        if (rst) begin
          leading <= 1'b0;
          slot_start[s+1] <= 1'b0;
        end else begin
          if (slot_start[s])
            leading <= 1'b1;
          else if (slot_cycle[s] == 9'(STAGGER - 2))
            leading <= 1'b0;
          slot_start[s+1] <= leading && slot_cycle[s] == 9'(STAGGER - 2);
        end
    end

    always_ff @(posedge clk)
      if (slot_start[s])
        address[s] <= first_base;
      else if (slot_cycle[s] == 9'(PERIOD - 1))
        address[s] <= slot_base[s] + 9'(PASS_WORDS);
      else if (slot_cycle[s][0])
        address[s] <= address[s] + 9'd1;
  end

  assign rd_addr = address;

  // sample windows
  // A word is taken at the end of every even cycle, whichever stream phase
  // delivered it. The four samples that the next two cycles use, from the
  // job's sample phase on, are picked as the word is taken, so that the pair
  // of a cycle depends on the cycle parity alone.
  logic [SLOTS-1:0] shift;
  logic [SLOTS-1:0][SEARCH_WORD_BITS-1:0] hold, last_word;
  logic [SLOTS-1:0][3:0][SEARCH_SAMPLE_BITS-1:0] window;

  // kept apart from the operands' parity copies below, which share its input
  (* keep *)
  always_ff @(posedge clk)
    for (int s = 0; s < SLOTS; s++)
      shift[s] <= slot_cycle[s][0];

  always_ff @(posedge clk)
    for (int s = 0; s < SLOTS; s++) begin
      logic [7:0][SEARCH_SAMPLE_BITS-1:0] samples;
      samples = {hold[s], last_word[s]};
      if (rd_valid[s])
        hold[s] <= rd_data[s];
      if (shift[s]) begin
        last_word[s] <= hold[s];
        for (int i = 0; i < 4; i++)
          window[s][i] <= samples[{1'b0, slot_phase[s]} + 3'(i)];
      end
    end

  // u = I + Q and v = Q - I, the two operands of every chip value
  // They are formed straight from the window, which the slot's extra cycle of
  // delay allows. Lanes d and d + 16 share a store bank and are placed by it,
  // so a slot keeps one copy for each group of four banks: banks 0 to 3 feed
  // lanes 0 to 3 and 16 to 19, banks 12 to 15 only lanes 12 to 15. With two
  // copies a slot, one operand bit fed 16 lane adders spread over eight banks.
  // Each pair of neighbouring copies selects its pair from the window with a
  // kept parity register of its own. With one parity register, synthesis
  // merged the four copies' adders into one, and the far copies took the sums
  // across the die. Four parity registers cost three times the LUTs.
  localparam int COPIES = 4;
  localparam int PARITY_COPIES = 2;

  function automatic int operand_copy(int q);
    return (2 * q) % BANKS / (BANKS / COPIES);
  endfunction

  logic [SLOTS-1:0][COPIES-1:0][1:0][OP_BITS-1:0] sum_uv, diff_uv;
  logic [SLOTS-1:0][PARITY_COPIES-1:0] copy_shift;

  for (genvar s = 0; s < SLOTS; s++) begin : g_operands
    for (genvar k = 0; k < PARITY_COPIES; k++) begin : g_parity
      (* keep *)
      always_ff @(posedge clk)
        copy_shift[s][k] <= slot_cycle[s][0];

`ifndef SYNTHESIS
      always @(posedge clk)
        if (!rst && copy_shift[s][k] !== shift[s])
          $error("correlator: slot %0d parity copy %0d is %b, not %b", s, k, copy_shift[s][k], shift[s]);
`endif
    end

    for (genvar c = 0; c < COPIES; c++) begin : g_copy
      logic [1:0][SEARCH_SAMPLE_BITS-1:0] pair_sample;

      always_comb
        for (int p = 0; p < 2; p++)
          pair_sample[p] = window[s][{copy_shift[s][c / (COPIES / PARITY_COPIES)], 1'(p)}];

      (* keep *)
      always_ff @(posedge clk)
        for (int p = 0; p < 2; p++) begin
          sum_uv[s][c][p] <= OP_BITS'($signed(pair_sample[p][SEARCH_SAMPLE_BITS-1:SEARCH_BITS]))
                           + OP_BITS'($signed(pair_sample[p][SEARCH_BITS-1:0]));
          diff_uv[s][c][p] <= OP_BITS'($signed(pair_sample[p][SEARCH_BITS-1:0]))
                            - OP_BITS'($signed(pair_sample[p][SEARCH_SAMPLE_BITS-1:SEARCH_BITS]));
        end
    end
  end

  // chip chain
  // Stage q of slot s feeds lane pair q, and slot s + 1 takes its chip from
  // stage STAGGER - 1 of slot s. The later stages of slot s then carry the
  // same chips as the first stages of slot s + 1. Each slot keeps its own, so
  // that every stage sits by its lane pair and only one chip crosses between
  // two slots.
  typedef struct packed {
    logic clear;
    logic summing;
    logic re_negative;
    logic im_negative;
  } chip_t;

  chip_t chip_in;
  chip_t [SLOTS-1:0][LANE_PAIRS-1:0] stage;
  chip_t [SLOTS-1:0][LANE_PAIRS-1:0] stage_before;

  // hand-over cycles
  // A lane pair that ended STAGGER cycles ago takes over the final sums of
  // the same lane pair in the next slot, which end in this cycle, and
  // STAGGER + 1 cycles later whatever that lane pair took over in turn. The
  // cycles are counted once, on the chip stream, and travel with the chips.
  localparam int CHAIN = 3;
  localparam int TAKE_FIRST = STAGGER;
  localparam int TAKE_SECOND = 2 * STAGGER + 1;

  logic [4:0] idle_count;
  logic       taking;

  always_ff @(posedge clk)
    if (rst)
      idle_count <= '1;
    else if (chip_valid)
      idle_count <= '0;
    else if (idle_count != '1)
      idle_count <= idle_count + 5'd1;

  assign taking = !chip_valid && (idle_count == 5'(TAKE_FIRST) || idle_count == 5'(TAKE_SECOND));

  // The signs are cleared outside the chips, so that a lane never has a
  // carry in while it takes over sums.
  assign chip_in = '{clear: !chip_valid && !taking, summing: !taking,
                     re_negative: chip_valid && chip_re_negative,
                     im_negative: chip_valid && chip_im_negative};

  always_comb
    for (int s = 0; s < SLOTS; s++)
      for (int q = 0; q < LANE_PAIRS; q++)
        if (q > 0)
          stage_before[s][q] = stage[s][q-1];
        else if (s > 0)
          stage_before[s][q] = stage[s-1][STAGGER-1];
        else
          stage_before[s][q] = chip_in;

  // The stages hold clear and summing rather than valid, so that they drive
  // the accumulators' reset and adder mode directly, without a gate for each
  // lane pair.
  for (genvar s = 0; s < SLOTS; s++) begin : g_chip
    (* keep *)
    always_ff @(posedge clk)
      for (int q = 0; q < LANE_PAIRS; q++) begin
        stage[s][q] <= stage_before[s][q];
        if (rst) begin
          stage[s][q].clear <= 1'b1;
          stage[s][q].summing <= 1'b1;
        end
      end
  end

  // accumulators
  // With the chip S, conj(S) * r has the real part +-u or +-v and the imaginary
  // part +-v or +-u. The negation is exact, by inverting the operand and
  // setting the adder's carry in. A lane pair clears in every idle cycle but
  // the hand-over cycles. The first of them is the cycle in which its final
  // sums are written or taken over, and the clear only takes effect at its
  // end. Slots 0 and 3 carry the sums of the next two slots and slot 6 those
  // of slot 7. Slots 1 and 4 pass on what they take over from slots 2 and 5.
  function automatic bit has_source(int s);
    return s % CHAIN != CHAIN - 1 && s < SLOTS - 1;
  endfunction

  logic [SLOTS-1:0][LANES-1:0][ACC_BITS-1:0] acc_re, acc_im, next_re, next_im;

  for (genvar s = 0; s < SLOTS; s++) begin : g_lane_slot
    for (genvar q = 0; q < LANE_PAIRS; q++) begin : g_lane_pair
      for (genvar p = 0; p < 2; p++) begin : g_lane
        localparam int D = 2 * q + p;
        logic select, negate_re, negate_im;
        logic [OP_BITS-1:0] op_re, op_im;
        logic [ACC_BITS-1:0] source_re, source_im;

        assign select = stage[s][q].re_negative ^ stage[s][q].im_negative;
        assign negate_re = stage[s][q].im_negative;
        assign negate_im = stage[s][q].re_negative;
        assign op_re = (select ? diff_uv[s][operand_copy(q)][p] : sum_uv[s][operand_copy(q)][p]) ^ {OP_BITS{negate_re}};
        assign op_im = (select ? sum_uv[s][operand_copy(q)][p] : diff_uv[s][operand_copy(q)][p]) ^ {OP_BITS{negate_im}};

        if (has_source(s)) begin : g_source
          assign source_re = acc_re[s+1][D];
          assign source_im = acc_im[s+1][D];
        end else begin : g_no_source
          assign source_re = '0;
          assign source_im = '0;
        end

        lane_adder #(.WIDTH(ACC_BITS), .OP_WIDTH(OP_BITS)) u_re (
          .acc(acc_re[s][D]), .op(op_re), .carry_in(negate_re),
          .source(source_re), .summing(stage[s][q].summing), .sum(next_re[s][D])
        );

        lane_adder #(.WIDTH(ACC_BITS), .OP_WIDTH(OP_BITS)) u_im (
          .acc(acc_im[s][D]), .op(op_im), .carry_in(negate_im),
          .source(source_im), .summing(stage[s][q].summing), .sum(next_im[s][D])
        );

        always_ff @(posedge clk)
          if (stage[s][q].clear) begin
            acc_re[s][D] <= '0;
            acc_im[s][D] <= '0;
          end else begin
            acc_re[s][D] <= next_re[s][D];
            acc_im[s][D] <= next_im[s][D];
          end
      end
    end
  end

  // write schedule
  // Bank b holds delays b and b + 16 of every slot, at address {half, slot,
  // b div 16}. Lane pair q of slot s ends in step q + STAGGER s after
  // WRITE_CYCLE. Its sums are written from slot s - s mod 3 in step q +
  // STAGGER s + s mod 3, except where that is later than the last step, which
  // only happens to the last lane pair of slot 7, and that pair is written
  // from its own lanes. A bank therefore selects from lanes of slots 0, 3, 6
  // and 7, at one or both of its delays. The step counter runs two cycles
  // ahead of the writes, the table is decoded into central flops, and each
  // bank takes its own copy of them, so that the bank multiplexers see their
  // selects straight from nearby flops.
  localparam int LAST_STEP = WRITE_STEPS - 1;
  localparam int WAYS_HIGH = 8;
  localparam int WAYS_LOW = 4;

  function automatic int end_step(int d, int s);
    return d / 2 + STAGGER * s;
  endfunction

  function automatic bit carried(int d, int s);
    return end_step(d, s) + s % CHAIN <= LAST_STEP;
  endfunction

  function automatic int write_step(int d, int s);
    return carried(d, s) ? end_step(d, s) + s % CHAIN : end_step(d, s);
  endfunction

  // select index {upper delay, carrier}, carrier 3 being slot 7's own lanes
  function automatic int way(int d, int s);
    return (d / BANKS) * WAYS_LOW + (carried(d, s) ? s / CHAIN : WAYS_LOW - 1);
  endfunction

  for (genvar d = 0; d < LANES; d++) begin : g_schedule_check
    for (genvar s = 0; s < SLOTS; s++) begin : g_slot
      if (!carried(d, s) && s != SLOTS - 1) begin : g_error
        $error("correlator: delay %0d of slot %0d has no carrier", d, s);
      end
    end
  end

  // The write schedule keeps its own copy of the pass counter as well.
  logic       stepping;
  logic [5:0] step;
  logic       write_half;
  pass_desc_t write_desc;
  logic [1:0] writing;
  logic       write_running;
  logic [8:0] write_cycle;
  logic [4:0] write_pass;
  logic       write_begin;

  (* keep *)
  always_ff @(posedge clk)
    if (rst) begin
      write_running <= 1'b0;
      write_cycle <= '0;
      write_pass <= '0;
    end else if (job_start && !write_running) begin
      write_running <= 1'b1;
      write_cycle <= '0;
      write_pass <= '0;
    end else if (write_running) begin
      if (write_cycle == 9'(PERIOD - 1)) begin
        write_cycle <= '0;
        write_pass <= write_pass + 5'd1;
      end else begin
        write_cycle <= write_cycle + 9'd1;
      end
      if (write_pass == 5'(PASSES) && write_cycle == 9'(DRAIN_CYCLE))
        write_running <= 1'b0;
    end

  assign write_begin = write_running && write_pass < 5'(PASSES) && write_cycle == 9'(WRITE_CYCLE - 3);

  always_ff @(posedge clk)
    if (rst) begin
      stepping <= 1'b0;
      step <= '0;
    end else if (write_begin) begin
      stepping <= 1'b1;
      step <= '0;
    end else if (stepping) begin
      step <= step + 6'd1;
      if (step == 6'(WRITE_STEPS - 1))
        stepping <= 1'b0;
    end

  always_ff @(posedge clk)
    if (write_begin) begin
      write_half <= write_pass[0];
      write_desc <= desc_q;
      write_desc.pass_index <= write_pass;
      write_desc.first_pass <= first_q && write_pass == 5'd0;
      write_desc.last_pass <= last_q && write_pass == 5'(PASSES - 1);
    end

  logic [BANKS-1:0]      next_enable;
  logic [BANKS-1:0][2:0] next_select;
  logic [BANKS-1:0][3:0] next_entry;

  always_ff @(posedge clk)
    for (int b = 0; b < BANKS; b++) begin
      next_enable[b] <= 1'b0;
      next_select[b] <= '0;
      next_entry[b] <= '0;
      for (int d = b; d < LANES; d += BANKS)
        for (int s = 0; s < SLOTS; s++)
          if (stepping && step == 6'(write_step(d, s))) begin
            next_enable[b] <= !rst;
            next_select[b] <= 3'(way(d, s));
            next_entry[b] <= {3'(s), 1'(d / BANKS)};
          end
    end

  logic [BANKS-1:0]      write_enable;
  logic [BANKS-1:0][3:0] write_entry;
  logic [BANKS-1:0][4:0] write_address;
  logic [BANKS-1:0][STORE_BITS-1:0] write_data;

  for (genvar b = 0; b < BANKS; b++) begin : g_schedule
    (* keep *)
    always_ff @(posedge clk) begin
      write_enable[b] <= next_enable[b] && !rst;
      write_entry[b] <= next_entry[b];
    end
  end

  // hand-off, a cycle after the last write, held until the next one
  always_ff @(posedge clk) begin
    writing <= rst ? 2'b00 : {writing[0], stepping};
    pass_valid <= !rst && writing[1] && !writing[0];
    if (writing[1] && !writing[0]) begin
      pass_half <= write_half;
      pass_desc <= write_desc;
    end
  end

  // store banks
  // Each bank keeps a select copy for every four or five data bits. The
  // multiplexer of a bit sits between lanes of four slots and the bank, so
  // those of one bank spread along the lanes, and with a copy for 13 of them
  // one full-size build had a 9.8 ns path from the copy into the bank.
  localparam int SELECT_COPIES = 6;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    localparam int WAYS = b < LANES - BANKS ? WAYS_HIGH : WAYS_LOW;
    localparam int SELECT_BITS = $clog2(WAYS);

    logic [WAYS-1:0][STORE_BITS-1:0] entry;
    logic [SELECT_COPIES-1:0][SELECT_BITS-1:0] select;

    for (genvar i = 0; i < WAYS; i++) begin : g_entry
      localparam int D = b + BANKS * (i / WAYS_LOW);
      localparam int S = i % WAYS_LOW == WAYS_LOW - 1 ? SLOTS - 1 : CHAIN * (i % WAYS_LOW);
      assign entry[i] = {acc_re[S][D], acc_im[S][D]};
    end

    (* keep *)
    always_ff @(posedge clk)
      select <= {SELECT_COPIES{next_select[b][SELECT_BITS-1:0]}};

    for (genvar c = 0; c < SELECT_COPIES; c++) begin : g_select
      localparam int LOW = c * STORE_BITS / SELECT_COPIES;
      localparam int WIDTH = (c + 1) * STORE_BITS / SELECT_COPIES - LOW;
      logic [WAYS-1:0][WIDTH-1:0] part;

      for (genvar i = 0; i < WAYS; i++) begin : g_part
        assign part[i] = entry[i][LOW +: WIDTH];
      end

      word_select #(.WIDTH(WIDTH), .WAYS(WAYS)) u_mux (
        .data   (part),
        .select (select[c]),
        .out    (write_data[b][LOW +: WIDTH])
      );
    end

`ifndef SYNTHESIS
    logic [SELECT_BITS-1:0] select_then;

    always_ff @(posedge clk)
      select_then <= next_select[b][SELECT_BITS-1:0];

    always @(posedge clk)
      for (int c = 0; c < SELECT_COPIES; c++)
        if (!rst && select[c] != select_then)
          $error("correlator: store bank %0d select copy %0d is %0d, not %0d", b, c, select[c], select_then);
`endif

    assign write_address[b] = {write_half, write_entry[b]};

    ebr_sdp #(.WIDTH(STORE_BITS)) u_ram (
      .clk,
      .wr_enable (write_enable[b]),
      .wr_addr   (9'(write_address[b])),
      .wr_data   (write_data[b]),
      .rd_addr   (9'(store_rd_addr[b])),
      .rd_data   (store_rd_data[b])
    );
  end

`ifndef SYNTHESIS
  // A lane pair is idle while it neither accumulates nor takes over sums.
  logic [SLOTS-1:0][LANE_PAIRS-1:0] idle, was_idle;

  always_comb
    for (int s = 0; s < SLOTS; s++)
      for (int q = 0; q < LANE_PAIRS; q++)
        idle[s][q] = stage[s][q].clear || !stage[s][q].summing;

  always_ff @(posedge clk)
    was_idle <= idle;

  // The pass counter of the last STAGGER (SLOTS - 1) + 1 cycles, which slot s
  // must repeat 1 + STAGGER s cycles late.
  localparam int SEEN = 1 + STAGGER * (SLOTS - 1);
  logic [8:0] cycle_seen [SEEN];
  logic       running_seen [SEEN];

  always_ff @(posedge clk) begin
    cycle_seen[0] <= cycle;
    running_seen[0] <= !rst && running;
    for (int k = 1; k < SEEN; k++) begin
      cycle_seen[k] <= cycle_seen[k-1];
      running_seen[k] <= !rst && running_seen[k-1];
    end
  end

  // Final sums of every lane, from the cycle it ends until they are written.
  // Ends are counted from the chip chain rather than the schedule, so a wrong
  // stagger, bank map or hand-over shows here.
  logic [SLOTS-1:0][LANES-1:0][STORE_BITS-1:0] final_sums;
  logic [SLOTS-1:0][LANES-1:0]                 unwritten;

  always @(posedge clk)
    if (rst) begin
      unwritten <= '0;
    end else begin
      int ends [BANKS];
      logic [SLOTS-1:0][LANES-1:0][STORE_BITS-1:0] sums;
      logic [SLOTS-1:0][LANES-1:0] pending;

      sums = final_sums;
      pending = unwritten;
      for (int b = 0; b < BANKS; b++)
        ends[b] = 0;
      for (int s = 0; s < SLOTS; s++)
        for (int q = 0; q < LANE_PAIRS; q++)
          if (!was_idle[s][q] && idle[s][q])
            for (int p = 0; p < 2; p++) begin
              ends[(2 * q + p) % BANKS]++;
              if (pending[s][2*q+p])
                $error("correlator: slot %0d delay %0d ends again before its sums were written", s, 2 * q + p);
              pending[s][2*q+p] = 1'b1;
              sums[s][2*q+p] = {acc_re[s][2*q+p], acc_im[s][2*q+p]};
            end
      for (int b = 0; b < BANKS; b++)
        if (ends[b] > 1)
          $error("correlator: %0d lanes end in store bank %0d in one cycle", ends[b], b);

      for (int b = 0; b < BANKS; b++)
        if (write_enable[b]) begin
          int s, d;
          s = int'(write_entry[b][3:1]);
          d = b + BANKS * int'(write_entry[b][0]);
          if (d >= LANES || !pending[s][d])
            $error("correlator: store bank %0d written for slot %0d delay %0d, whose sums are not due", b, s, d);
          else if (write_data[b] != sums[s][d])
            $error("correlator: store bank %0d written with %h for slot %0d delay %0d, whose sums are %h",
                   b, write_data[b], s, d, sums[s][d]);
          else
            pending[s][d] = 1'b0;
        end

      final_sums <= sums;
      unwritten <= pending;

      // A lane that takes over sums must hold zero and have no carry in,
      // because only then does its adder pass the other lane's sums through
      // unchanged.
      for (int s = 0; s < SLOTS; s++)
        for (int q = 0; q < LANE_PAIRS; q++)
          if (!stage[s][q].summing && !stage[s][q].clear)
            for (int p = 0; p < 2; p++)
              if (acc_re[s][2*q+p] != '0 || acc_im[s][2*q+p] != '0 ||
                  stage[s][q].re_negative || stage[s][q].im_negative)
                $error("correlator: slot %0d delay %0d takes over sums while it holds %h %h",
                       s, 2 * q + p, acc_re[s][2*q+p], acc_im[s][2*q+p]);

      for (int s = 0; s < SLOTS; s++)
        if (running_seen[STAGGER * s] && slot_cycle[s] != cycle_seen[STAGGER * s])
          $error("correlator: slot %0d pass counter copy out of step", s);
      if (write_cycle != cycle || write_running != running || write_pass != pass)
        $error("correlator: write schedule pass counter copy out of step");
      if (chip_first != (chip_valid && idle[0][0]))
        $error("correlator: chip_first out of step with the chip stream");
      if (store_rd_enable && writing[1] && store_rd_half == write_half)
        $error("correlator: store half %0d read while it is written", write_half);
    end
`endif

endmodule

// Lane adder: acc + op + carry_in while summing, and source otherwise, which
// requires acc and carry_in to be zero then. Synthesis builds it from CCU2C
// cells by hand, so that the source and the mode enter the carry cells' own
// LUTs (C and D) instead of a multiplexer in front of the adder. With D low
// the propagate LUT passes C and the generate LUT gives zero while A is zero.
`ifdef SYNTHESIS

// Synthesis view of the carry cell. read_slang drops parameter overrides on
// the yosys library blackboxes, so the cell is declared here.
(* blackbox *)
module CCU2C #(
  parameter [15:0] INIT0 = 16'h0000,
  parameter [15:0] INIT1 = 16'h0000,
  parameter INJECT1_0 = "YES",
  parameter INJECT1_1 = "YES"
) (
  input CIN, input A0, input B0, input C0, input D0, input A1, input B1, input C1, input D1,
  output S0, output S1, output COUT
);
endmodule

`endif

module lane_adder #(
  parameter int WIDTH = 13,
  parameter int OP_WIDTH = 5
) (
  input  logic [WIDTH-1:0]    acc,
  input  logic [OP_WIDTH-1:0] op,
  input  logic                carry_in,
  input  logic [WIDTH-1:0]    source,
  input  logic                summing,
  output logic [WIDTH-1:0]    sum
);

`ifdef SYNTHESIS

  // With D high, A + B (LUT4 = A ^ B, LUT2 = A & B). With D low and A zero,
  // the LUT4 gives C and the LUT2 zero, so no carry is made and S = C.
  localparam logic [15:0] HALF = 16'h66F8;
  localparam int CELLS = (WIDTH + 1) / 2;

  logic [2*CELLS-1:0] a, b, c, s;
  logic [CELLS:0]     carry;

  assign a = (2 * CELLS)'(acc);
  assign b = (2 * CELLS)'($signed(op));
  assign c = (2 * CELLS)'(source);
  assign carry[0] = carry_in;

  for (genvar k = 0; k < CELLS; k++) begin : g_cell
    CCU2C #(.INIT0(HALF), .INIT1(HALF), .INJECT1_0("NO"), .INJECT1_1("NO")) u_cell (
      .CIN(carry[k]),
      .A0(a[2*k]), .B0(b[2*k]), .C0(c[2*k]), .D0(summing),
      .A1(a[2*k+1]), .B1(b[2*k+1]), .C1(c[2*k+1]), .D1(summing),
      .S0(s[2*k]), .S1(s[2*k+1]), .COUT(carry[k+1])
    );
  end

  assign sum = s[WIDTH-1:0];

`else

  assign sum = summing ? acc + WIDTH'($signed(op)) + WIDTH'(carry_in) : source;

`endif

endmodule
