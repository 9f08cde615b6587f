// Beam-forming crossbar of one engine. A pass is read from the correlator's
// despread store in 256 cycles, beams outermost, antennas next and delays
// innermost: in A twelve delays of one antenna per cycle under one weight for two
// cycles, in B six delays per cycle under one weight for four cycles and each beam
// in two halves of 24 delays. Each unit accumulates its delays of the current beam
// in a short ring of registers, and the 24 finished sums of the previous beam or
// half drain from small distributed RAMs to the grid as pairs of adjacent delays,
// 1.5 outputs per cycle in both variants.
module xbar_beams
  import stps_pkg::*;
#(
  parameter int VARIANT = VARIANT_A,
  localparam int TRIPLET_BITS = 33,
  localparam int STORE_WORD_BITS = 2 * DESPREAD_BITS
) (
  input  logic        clk,
  input  logic        rst,

  // pass hand-off from the correlator
  input  logic        pass_valid,
  input  logic        pass_half,
  input  pass_desc_t  pass_desc,

  // despread store read
  output logic        store_rd_enable,
  output logic        store_rd_half,
  output logic [15:0][4:0] store_rd_addr,
  input  logic [15:0][STORE_WORD_BITS-1:0] store_rd_data,

  // live steering bank
  output logic [7:0]              live_rd_addr,
  input  logic [TRIPLET_BITS-1:0] live_rd_data,
  input  logic [1:0]              bank_busy,

  // beam outputs, cells (delay, beam) and (delay + 1, beam) of an even delay
  output logic        pair_valid,
  output logic [10:0] pair_delay,
  output logic [3:0]  pair_beam,
  output logic [1:0][31:0] pair_q,
  output logic        pair_page,
  output logic        pair_first,
  output logic        pair_grid_end,

  // a kept copy of the pair's place for the grid's read address
  output logic        copy_valid,
  output logic [10:0] copy_delay,
  output logic [3:0]  copy_beam,
  output logic        copy_page
);

  localparam int NA = antennas_per_engine(VARIANT);
  localparam int ND = delays(VARIANT);
  localparam int UNITS = VARIANT == VARIANT_B ? 6 : 12;
  localparam int STEPS = VARIANT == VARIANT_B ? 4 : 2;
  localparam int STEP_BITS = $clog2(STEPS);
  localparam int SUM_BITS = VARIANT == VARIANT_B ? 25 : 26;
  localparam int TERM_BITS = 23;
  localparam int HELD_BITS = 17;

  // Delay (within the slot's 24) that unit u takes in step s. A unit reads the
  // same bank in as many steps as possible, which keeps its operand select small.
  function automatic int unit_delay(int u, int s);
    if (VARIANT == VARIANT_B) begin
      if (u < 2)
        return u + (s == 0 ? 0 : s == 1 ? 6 : s == 2 ? 16 : 22);
      return u + (s == 0 ? 0 : s == 1 ? 6 : s == 2 ? 10 : 16);
    end
    if (u < 8)
      return s == 0 ? u : u + 16;
    return s == 0 ? u : u + 4;
  endfunction

  function automatic int unit_bank(int u, int s);
    return unit_delay(u, s) % 16;
  endfunction

  // address bit d[4] of bank k in step s
  function automatic logic bank_upper(int k, int s);
    for (int u = 0; u < UNITS; u++)
      if (unit_bank(u, s) == k)
        return unit_delay(u, s) >= 16;
    return 1'b0;
  endfunction

  // pass queue, one waiting beside the one being read
  logic       waiting, waiting_half;
  pass_desc_t waiting_desc;
  logic       running, start;
  logic [7:0] count, next_count;
  logic       current_half;
  pass_desc_t current_desc;
  logic       first_symbol;
  logic [10:0] pass_base;

  assign start = waiting && (!running || count == 8'd255)
                 && !bank_busy[waiting_desc.version_parity];
  assign next_count = start ? 8'd0 : count + 8'd1;

  always_ff @(posedge clk)
    if (rst) begin
      waiting <= 1'b0;
      running <= 1'b0;
      count <= '0;
      first_symbol <= 1'b0;
    end else begin
      if (pass_valid) begin
        waiting <= 1'b1;
        waiting_half <= pass_half;
        waiting_desc <= pass_desc;
      end else if (start) begin
        waiting <= 1'b0;
      end

      if (start) begin
        running <= 1'b1;
        count <= next_count;
        current_half <= waiting_half;
        current_desc <= waiting_desc;
        pass_base <= (11'(waiting_desc.pass_index) << (VARIANT == VARIANT_B ? 5 : 4))
                     + (11'(waiting_desc.pass_index) << (VARIANT == VARIANT_B ? 4 : 3));
        if (waiting_desc.first_pass)
          first_symbol <= 1'b1;
        else if (waiting_desc.pass_index == 5'd0)
          first_symbol <= 1'b0;
      end else if (running) begin
        count <= next_count;
        if (count == 8'd255)
          running <= 1'b0;
      end
    end

  // loop counters of the current cycle
  logic [3:0] beam;
  logic [2:0] antenna;
  logic       beam_half;
  logic [STEP_BITS-1:0] step;

  always_comb
    if (VARIANT == VARIANT_B) begin
      beam = {1'b0, count[7:5]};
      beam_half = count[4];
      antenna = {1'b0, count[3:2]};
      step = STEP_BITS'(count[1:0]);
    end else begin
      beam = count[7:4];
      beam_half = 1'b0;
      antenna = count[3:1];
      step = STEP_BITS'(count[0]);
    end

  // pipeline tags: stage 1 addresses the store and the weight, stage 4 has
  // the units' store words and the weight copies, stage 6 the products, stage
  // 7 the terms, stage 8 the finished sums and stage 9 starts their drain.
  // Only the last antenna needs a valid flag, so it carries the pass's.
  typedef struct packed {
    logic [STEP_BITS-1:0] step;
    logic first;
    logic last;
  } tag_t;

  tag_t [9:0] tag;

  always_comb begin
    tag[0].step = step;
    tag[0].first = antenna == 3'd0;
    tag[0].last = running && antenna == 3'(NA - 1);
  end

  always_ff @(posedge clk) begin
    for (int i = 1; i < 10; i++)
      tag[i] <= tag[i-1];
    if (rst)
      for (int i = 1; i < 10; i++)
        tag[i].last <= 1'b0;
  end

  // store address
  logic [2:0] slot;

  assign slot = VARIANT == VARIANT_B ? {beam_half, antenna[1:0]} : antenna;

  always_ff @(posedge clk) begin
    store_rd_enable <= !rst && running;
    store_rd_half <= current_half;
    for (int k = 0; k < 16; k++) begin
      store_rd_addr[k] <= {current_half, slot, 1'b0};
      for (int s = 0; s < STEPS; s++)
        if (step == STEP_BITS'(s))
          store_rd_addr[k][0] <= bank_upper(k, s);
    end
  end

  // The weight is read two cycles after the store, straight into one copy
  // per four units by their multipliers. The bank's own output register
  // stands in for a register by the bank.
  always_ff @(posedge clk)
    live_rd_addr <= {current_desc.version_parity, beam, antenna};

  localparam int WEIGHT_COPIES = (UNITS + 3) / 4;

  logic [WEIGHT_COPIES-1:0][TRIPLET_BITS-1:0] weight_copy;

  for (genvar c = 0; c < WEIGHT_COPIES; c++) begin : g_weight
    (* keep *)
    always_ff @(posedge clk)
      weight_copy[c] <= live_rd_data;
  end

  // Each unit that selects between banks takes its own copy of the step, kept
  // apart from the others, because one step register reached every select.
  function automatic logic unit_selects(int u);
    for (int s = 1; s < STEPS; s++)
      if (unit_bank(u, s) != unit_bank(u, 0))
        return 1'b1;
    return 1'b0;
  endfunction

  logic [UNITS-1:0][STEP_BITS-1:0] unit_step;

  for (genvar u = 0; u < UNITS; u++) begin : g_step
    if (unit_selects(u)) begin : g_copy
      (* keep *)
      always_ff @(posedge clk)
        unit_step[u] <= tag[2].step;
    end else begin : g_fixed
      assign unit_step[u] = '0;
    end
  end

  // Each unit registers its own store word on arrival, after the bank select,
  // so that only the route from the store and one LUT come before the
  // register, and the a + b carry chain after it. Registering all 16 banks
  // would take 104 more flip-flops in A and 260 in B.
  logic [UNITS-1:0][STORE_WORD_BITS-1:0] operand;
  logic [UNITS-1:0][2:0][17:0] mult_a, mult_b;
  logic [UNITS-1:0][2:0][35:0] product;

  always_ff @(posedge clk)
    for (int u = 0; u < UNITS; u++) begin
      operand[u] <= store_rd_data[unit_bank(u, 0)];
      for (int s = 1; s < STEPS; s++)
        if (unit_step[u] == STEP_BITS'(s))
          operand[u] <= store_rd_data[unit_bank(u, s)];
    end

  // operands, straight into the multiplier input registers
  // k1 = c (a + b), k2 = a (d - c), k3 = b (c + d)
  always_comb begin
    for (int u = 0; u < UNITS; u++) begin
      logic signed [DESPREAD_BITS-1:0] re, im;
      re = operand[u][STORE_WORD_BITS-1:DESPREAD_BITS];
      im = operand[u][DESPREAD_BITS-1:0];
      mult_a[u][0] = 18'(re) + 18'(im);
      mult_a[u][1] = 18'(re);
      mult_a[u][2] = 18'(im);
      mult_b[u][0] = 18'(signed'(weight_copy[u / 4][32:23]));
      mult_b[u][1] = 18'(signed'(weight_copy[u / 4][11:0]));
      mult_b[u][2] = 18'(signed'(weight_copy[u / 4][22:12]));
    end
  end

  for (genvar u = 0; u < UNITS; u++) begin : g_unit
    for (genvar k = 0; k < 3; k++) begin : g_product
      xbar_mult mult (
        .clk(clk),
        .a(mult_a[u][k]),
        .b(mult_b[u][k]),
        .p(product[u][k])
      );
    end
  end

  // Accumulate rings. The tail is loaded with 2^(BEAM_SHIFT-1) ahead of a beam's
  // first antenna, which starts the sum with the rounding constant and uses the
  // flops' synchronous set and reset instead of a multiplexer.
  localparam logic [SUM_BITS-1:0] ROUNDING = SUM_BITS'(1) << (BEAM_SHIFT - 1);

  logic [UNITS-1:0][STEPS-1:0][SUM_BITS-1:0] ring_re, ring_im;

  // The terms are registered, because a term added straight into its sum became
  // a three-input adder with a carry-save layer of two LUTs per bit.
  for (genvar u = 0; u < UNITS; u++) begin : g_ring
    logic signed [TERM_BITS-1:0] term_re, term_im;

    always_ff @(posedge clk) begin
      term_re <= TERM_BITS'(product[u][0]) - TERM_BITS'(product[u][2]);
      term_im <= TERM_BITS'(product[u][0]) + TERM_BITS'(product[u][1]);
    end

    always_ff @(posedge clk) begin
      ring_re[u][0] <= ring_re[u][STEPS-1] + SUM_BITS'(term_re);
      ring_im[u][0] <= ring_im[u][STEPS-1] + SUM_BITS'(term_im);
      for (int i = 1; i < STEPS - 1; i++) begin
        ring_re[u][i] <= ring_re[u][i-1];
        ring_im[u][i] <= ring_im[u][i-1];
      end
      if (tag[6].first) begin
        ring_re[u][STEPS-1] <= ROUNDING;
        ring_im[u][STEPS-1] <= ROUNDING;
      end else begin
        ring_re[u][STEPS-1] <= ring_re[u][STEPS-2];
        ring_im[u][STEPS-1] <= ring_im[u][STEPS-2];
      end
    end
  end

  // Finished sums, held as sign, overflow and the low 15 bits of the shifted
  // sum, which is all that saturation to 16 bits needs.
  localparam int TOP_BITS = SUM_BITS - BEAM_SHIFT - 15;

  function automatic logic [HELD_BITS-1:0] held(logic [SUM_BITS-1:0] sum);
    logic [TOP_BITS-1:0] top;
    top = sum[SUM_BITS-1:BEAM_SHIFT+15];
    return {sum[SUM_BITS-1], top != '0 && top != '1, sum[BEAM_SHIFT +: 15]};
  endfunction

  // unit and step of delay d
  function automatic int delay_unit(int d);
    for (int u = 0; u < UNITS; u++)
      for (int s = 0; s < STEPS; s++)
        if (unit_delay(u, s) == d)
          return u;
    return 0;
  endfunction

  function automatic int delay_step(int d);
    for (int u = 0; u < UNITS; u++)
      for (int s = 0; s < STEPS; s++)
        if (unit_delay(u, s) == d)
          return s;
    return 0;
  endfunction

  // Units 2k and 2k + 1 hold the delays of one pair in both variants, so they
  // write their finished sums side by side, one step per cycle, into a
  // distributed RAM of their own, 68 bits wide with no spare bit. The RAM whose
  // units hold the next pair is read at the pair's step, and every other RAM
  // at a row that is never written, so the lanes are the OR of all RAMs. That
  // OR takes half the LUTs of a select over the RAMs, but it relies on rows 8
  // to 15 keeping their initial zeros. Flip-flops here would have taken 816.
  localparam int MEMBERS = UNITS / 2;

  logic       drain_start, draining;
  logic [3:0] drain_count;
  logic [MEMBERS-1:0][STEP_BITS-1:0] read_step;
  logic [MEMBERS-1:0]                 read_idle;
  logic [MEMBERS-1:0][1:0][2*HELD_BITS-1:0] member_words;
  logic [1:0][1:0][1:0]  drain_flags;
  logic [1:0][1:0][14:0] drain_low;
  logic [1:0][1:0]       saturate_high;

  for (genvar i = 0; i < 12; i++) begin : g_pair_check
    if (delay_unit(2 * i + 1) != delay_unit(2 * i) + 1 || delay_unit(2 * i) % 2 != 0
        || delay_step(2 * i + 1) != delay_step(2 * i)) begin : g_split
      $error("xbar_beams: delays %0d and %0d are not on units 2k and 2k + 1 in one step",
             2 * i, 2 * i + 1);
    end
  end

  // Pair 3c + s leaves in cycle 4c + s of the drain (s < 3), and its read
  // place is decoded from the drain count a cycle ahead. Each RAM takes its
  // own address register, holding the step only while it is read, so that
  // the register can sit by its RAM. At full size one step register for all
  // six RAMs started the drain's longest route.
  (* keep *)
  always_ff @(posedge clk)
    if (drain_start) begin
      read_step <= '0;
      read_step[delay_unit(0) / 2] <= STEP_BITS'(delay_step(0));
      read_idle <= ~(MEMBERS'(1) << (delay_unit(0) / 2));
    end else begin
      read_step <= '0;
      read_idle <= '1;
      for (int c = 1; c < 16; c++)
        if (drain_count == 4'(c - 1) && c % 4 != 3) begin
          read_step[delay_unit(2 * (3 * (c / 4) + c % 4)) / 2]
            <= STEP_BITS'(delay_step(2 * (3 * (c / 4) + c % 4)));
          read_idle[delay_unit(2 * (3 * (c / 4) + c % 4)) / 2] <= 1'b0;
        end
    end

  for (genvar k = 0; k < MEMBERS; k++) begin : g_finished
    logic [1:0][2*HELD_BITS-1:0] row;

    for (genvar l = 0; l < 2; l++) begin : g_lane
      assign row[l] = {held(ring_re[2 * k + l][0]), held(ring_im[2 * k + l][0])};
    end

    (* ram_style = "distributed" *)
    logic [2*2*HELD_BITS-1:0] finished [16];

    initial
      for (int r = 0; r < 16; r++)
        finished[r] = '0;

    always_ff @(posedge clk)
      if (tag[8].last)
        finished[{2'b00, 2'(tag[8].step)}] <= row;

    assign member_words[k] = finished[{read_idle[k], 1'b0, 2'(read_step[k])}];
  end

  // Saturation. An overflow clears the low bits in their merge, and a positive
  // one sets them through the output flip-flops' synchronous set. The set is
  // taken from the RAM outputs directly, with only one RAM not at its zero
  // row, so that it is no deeper than the merge.
  for (genvar l = 0; l < 2; l++) begin : g_lane
    for (genvar h = 0; h < 2; h++) begin : g_half
      logic [MEMBERS-1:0][1:0]  flags;
      logic [MEMBERS-1:0][14:0] low;

      for (genvar k = 0; k < MEMBERS; k++) begin : g_member
        assign flags[k] = member_words[k][l][HELD_BITS*h + 15 +: 2];
        assign low[k] = member_words[k][l][HELD_BITS*h +: 15];
      end

      word_or #(.WIDTH(2), .WAYS(MEMBERS)) merge_flags (
        .data(flags), .clear(2'b00), .out(drain_flags[l][h])
      );

      always_comb begin
        saturate_high[l][h] = 1'b0;
        for (int k = 0; k < MEMBERS; k++)
          saturate_high[l][h] |= flags[k] == 2'b01;
      end

      word_or #(.WIDTH(15), .WAYS(MEMBERS)) merge_low (
        .data(low), .clear({15{drain_flags[l][h][0]}}), .out(drain_low[l][h])
      );
    end
  end

  // context of each drain, taken when its beam's last antenna enters and used
  // nine cycles later; the next one comes 16 cycles after
  typedef struct packed {
    logic [10:0] base;
    logic [3:0]  beam;
    logic        page;
    logic        first;
    logic        grid_end;
  } drain_t;

  drain_t pending, drain;
  logic [10:0] drain_delay;

  always_ff @(posedge clk)
    if (running && antenna == 3'(NA - 1) && step == '0) begin
      pending.base <= pass_base + (beam_half ? 11'd24 : 11'd0);
      pending.beam <= beam;
      pending.page <= current_desc.page;
      pending.first <= first_symbol;
      pending.grid_end <= current_desc.last_pass && count[7:4] == 4'hF;
    end

  // pairs leave in steps 0 to 2 of every four, 12 pairs in 16 cycles
  assign drain_start = tag[9].last && tag[9].step == '0;

  // a cell pair leaves in this cycle of the drain
  logic drain_valid;

  assign drain_valid = draining && drain_count[1:0] != 2'd3 && drain_delay < 11'(ND);

  always_ff @(posedge clk)
    if (rst) begin
      draining <= 1'b0;
      pair_valid <= 1'b0;
      pair_grid_end <= 1'b0;
    end else begin
      if (drain_start) begin
        draining <= 1'b1;
        drain_count <= '0;
        drain <= pending;
        drain_delay <= pending.base;
      end else if (draining) begin
        drain_count <= drain_count + 4'd1;
        if (drain_count[1:0] != 2'd3)
          drain_delay <= drain_delay + 11'd2;
        if (drain_count == 4'd15)
          draining <= 1'b0;
      end

      pair_valid <= drain_valid;
      pair_grid_end <= draining && drain_count == 4'd14 && drain.grid_end;
    end

  // The grid's read address takes its own copy of the pair's place, so that
  // these registers can sit by the grid's block RAMs. One set had to reach
  // both the RAM addresses and the grid pipeline across the die.
  (* keep *)
  always_ff @(posedge clk)
    if (rst)
      copy_valid <= 1'b0;
    else
      copy_valid <= drain_valid;

  (* keep *)
  always_ff @(posedge clk) begin
    copy_delay <= drain_delay;
    copy_beam <= drain.beam;
    copy_page <= drain.page;
  end

`ifndef SYNTHESIS
  always @(posedge clk)
    if (!rst && ({copy_valid, copy_page} != {pair_valid, pair_page}
                 || copy_valid && {copy_delay, copy_beam} != {pair_delay, pair_beam}))
      $error("xbar_beams: the grid's read copy differs from the pair");
`endif

  always_ff @(posedge clk) begin
    pair_delay <= drain_delay;
    pair_beam <= drain.beam;
    pair_page <= drain.page;
    pair_first <= drain.first;
    for (int l = 0; l < 2; l++)
      for (int h = 0; h < 2; h++) begin
        pair_q[l][16*h + 15] <= drain_flags[l][h][1];
        if (saturate_high[l][h])
          pair_q[l][16*h +: 15] <= '1;
        else
          pair_q[l][16*h +: 15] <= drain_low[l][h];
      end
  end

endmodule

