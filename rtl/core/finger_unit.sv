// Finger unit: 8 users of 8 antennas (A) or 16 users of 4 antennas (B), with
// SLOTS_PER_USER fingers each. The bank's front writes every sample into a
// block-RAM window of each despreader group and starts a round of 16 cycles
// for every two samples. In each round every group takes one of its 16 fingers and
// despreads that finger's newest finished data symbol over 16 cycles. The
// combiner takes the finished symbol in the cycle it leaves the group, weights
// it antenna by antenna and adds the result into the user's sum for that slot.
// Each user's sum is sent a fixed number of slots after its delay-0 symbol,
// when every delay has finished it.
module finger_unit
  import stps_pkg::*;
#(
  parameter int VARIANT = VARIANT_A,
  parameter int UNIT = 0,
  parameter int SLOTS_PER_USER = FINGERS_PER_USER,
  parameter bit ADAPT = 1'b1
)(
  input  logic         clk,
  input  logic         rst,

  // window writes and rounds from the bank's shared front
  input  logic         window_write,
  input  logic [8:0]   window_address,
  input  logic [16*FINGER_PART_BITS-1:0] window_data,
  input  logic         round_ready,
  input  logic         round_start,
  input  logic         round_running,
  input  logic [3:0]   round_position,
  input  logic [30:0]  round_now,
  input  logic [15:0]  frame_chip,
  output logic         sums_ready,

  // user table
  input  logic         user_write,
  input  logic [5:0]   user_index,
  input  logic [23:0]  user_code,
  input  logic [16:0]  user_offset,

  // assignment records, already in this clock
  input  logic         record_valid,
  output logic         record_ready,
  input  assign_record_t record,

  input  logic [3:0]   lms_step,

  // soft symbols
  output logic         soft_valid,
  output logic [5:0]   soft_user,
  output logic [26:0]  soft_slot,
  output logic [15:0]  soft_i,
  output logic [15:0]  soft_q,

  output logic         symbol_lost
);

  localparam int FPU = SLOTS_PER_USER;
  localparam int NA = antennas_per_engine(VARIANT);
  localparam int USERS = users(VARIANT) / 4;
  localparam int USER_BITS = $clog2(USERS);
  localparam int FIRST_USER = UNIT * USERS;
  localparam int FIRST_ANTENNA = VARIANT == VARIANT_B ? 4 * (UNIT / 2) : 0;
  localparam int FINGERS = USERS * FPU;
  localparam int LANES = FINGERS / 16;
  localparam int FINGER_BITS_ = $clog2(FINGERS);
  localparam int KMAX = delays(VARIANT) / 2;
  localparam int MACS = 2;
  localparam int GAP = NA / MACS;
  localparam int GROUP_BITS = $clog2(GAP);
  localparam int LATENCY = KMAX / 16 + 3;
  localparam int SUM_SLOTS = LATENCY + 1 <= 32 ? 32 : 64;
  localparam int SLOT_BITS = $clog2(SUM_SLOTS);
  localparam int PART = FINGER_PART_BITS;
  localparam int VALUE_BITS = FINGER_DESPREAD_BITS;
  localparam int PILOT_SUM_BITS = VALUE_BITS + 4;
  localparam int OUTPUT_BITS = 33;
  localparam int SUM_BITS = 36;
  localparam int RING = KMAX / 8;
  localparam int RING_BITS = $clog2(RING);
  localparam int LANE_BITS = LANES > 1 ? $clog2(LANES) : 1;

  localparam logic [15:0] CHIPS_PER_FRAME_16 = 16'(CHIPS_PER_FRAME);

  localparam logic [1:0] KIND_ASSIGN = 2'd0;
  localparam logic [1:0] KIND_KEPT = 2'd1;
  localparam logic [1:0] KIND_RELEASE = 2'd2;

  // the antennas of this unit's sector, and the rounds under their local names
  logic [2*PART*NA-1:0] sector_data;
  logic                 start_round, running;
  logic [3:0]           position;
  logic                 sweep_done;

  assign sector_data = window_data[2 * PART * FIRST_ANTENNA +: 2 * PART * NA];
  assign start_round = round_start;
  assign running = round_running;
  assign position = round_position;
  assign sums_ready = sweep_done;

  // user table
  logic [USERS-1:0]       user_valid;
  logic [23:0]            code_table [USERS];
  logic [15:0]            chip_offset [USERS];
  logic [USERS-1:0][3:0]  user_phase;
  logic [USERS-1:0]       user_odd;
  logic [USERS-1:0]       needs_load;
  logic                   user_mine;
  logic [USER_BITS-1:0]   user_here;

  assign user_mine = user_write && user_index >= 6'(FIRST_USER) && 7'(user_index) < 7'(FIRST_USER + USERS);
  assign user_here = USER_BITS'(user_index - 6'(FIRST_USER));

  always_ff @(posedge clk) begin
    if (rst)
      user_valid <= '0;
    else if (user_mine)
      user_valid[user_here] <= 1'b1;
    if (user_mine) begin
      code_table[user_here] <= user_code;
      chip_offset[user_here] <= user_offset[16:1];
      user_phase[user_here] <= user_offset[4:1];
      user_odd[user_here] <= user_offset[0];
    end
  end

  // Code engine. Each user's generator state (x and y at an even chip) sits in
  // distributed RAM and is stepped two chips per cycle in place. A user's next
  // data symbol is generated in eight steps in the round of its delay-0 chip 0
  // and written into the code ring with its pilot edges. In the cycles left
  // over, the loader steps a newly written user from chip 0 of its frame to
  // the next symbol boundary and then hands it to the generator.
  `include "code_jump.svh"

  localparam logic [24:0] SHIFT_X_MASK = CODE_SHIFT_X[0];
  localparam logic [24:0] SHIFT_Y_MASK = 25'h0020050;

  logic [49:0]          code_state [USERS];
  logic [11:0]          code_symbol [USERS];
  logic [7:0]           code_slot [USERS];
  logic [USERS-1:0]     user_loaded, generate_pending;

  logic                 loader_busy;
  logic [1:0]           loader_fresh;
  logic [2:0]           start_history;
  logic [15:0]          loader_distance;
  logic [7:0]           loader_slot_early;
  logic [USER_BITS-1:0] loader_user;
  logic [15:0]          loader_chip, loader_target;
  logic [7:0]           loader_slot;
  logic [USER_BITS-1:0] next_load;
  logic                 any_load;

  logic                 burst;
  logic [USER_BITS-1:0] burst_user, pending_user, engine_user;
  logic [2:0]           burst_step;
  logic                 any_pending, engine_generate, load_step, load_init, handover, restart_state;
  logic [49:0]          state_now, state_next;
  logic [11:0]          symbol_now;
  logic [7:0]           slot_now;
  logic [3:0]           chip_bits;
  logic [31:0]          chip_shift;
  logic                 ring_write;
  logic [USER_BITS+RING_BITS-1:0] ring_write_address;
  logic [35:0]          ring_write_data;

  function automatic logic [15:0] frame_distance(logic [15:0] now, logic [15:0] offset);
    logic signed [17:0] n;
    n = 18'(now) - 18'(offset);
    if (n < 0)
      n = n + 18'sd50000;
    return n[15:0];
  endfunction

  // pilot edges {last, first} of data symbol m; symbols 3,120 to 3,124 are in
  // no pilot
  function automatic logic [1:0] pilot_edges(logic [11:0] m);
    logic in_pilots;
    in_pilots = m < 12'd3120;
    return {in_pilots && m[3:0] == 4'd15, in_pilots && m[3:0] == 4'd0};
  endfunction

  function automatic logic [1:0] previous_edges(logic [11:0] m);
    logic in_pilots;
    in_pilots = m != 12'd0 && m <= 12'd3120;
    return {in_pilots && m[3:0] == 4'd0, in_pilots && m[3:0] == 4'd1};
  endfunction

  always_comb begin
    any_load = 1'b0;
    next_load = '0;
    any_pending = 1'b0;
    pending_user = '0;
    for (int u = USERS - 1; u >= 0; u--) begin
      if (needs_load[u]) begin
        any_load = 1'b1;
        next_load = USER_BITS'(u);
      end
      if (generate_pending[u]) begin
        any_pending = 1'b1;
        pending_user = USER_BITS'(u);
      end
    end
  end

  always_comb begin
    logic [24:0] x, y;
    logic        z1_even, z1_odd, z2;
    engine_generate = burst;
    engine_user = burst ? burst_user : loader_user;
    load_init = !burst && loader_busy && loader_fresh == 2'd2;
    load_step = !burst && loader_busy && loader_fresh == 2'd0 && loader_chip != loader_target;
    handover = !burst && loader_busy && loader_fresh == 2'd0 && loader_chip == loader_target
               && round_ready && start_history == '0 && !(user_mine && user_here == loader_user);

    state_now = code_state[engine_user];
    symbol_now = code_symbol[engine_user];
    slot_now = code_slot[engine_user];
    {x, y} = state_now;
    z1_even = x[0] ^ y[0];
    z1_odd = x[1] ^ y[1];
    z2 = ^(SHIFT_X_MASK & x) ^ ^(SHIFT_Y_MASK & y);
    chip_bits = {!z1_odd ^ z2, z1_odd, z1_even ^ z2, z1_even};

    restart_state = load_init || (load_step && loader_chip == CHIPS_PER_FRAME_16 - 16'd2)
                    || (burst && burst_step == 3'd7 && symbol_now == 12'd3124);
    if (restart_state)
      state_next = {1'b1, code_table[engine_user], 25'h1ffffff};
    else
      state_next = {x[4] ^ x[1], x[3] ^ x[0], x[24:2],
                    y[4] ^ y[3] ^ y[2] ^ y[1], y[3] ^ y[2] ^ y[1] ^ y[0], y[24:2]};

    ring_write = burst && burst_step == 3'd7;
    ring_write_address = {engine_user, slot_now[RING_BITS-1:0]};
    ring_write_data = {previous_edges(symbol_now), pilot_edges(symbol_now), chip_bits, chip_shift[31:4]};
  end

  always_ff @(posedge clk) begin
    if (engine_generate || load_step || load_init)
      code_state[engine_user] <= state_next;
    if (ring_write) begin
      code_symbol[engine_user] <= symbol_now == 12'd3124 ? 12'd0 : symbol_now + 12'd1;
      code_slot[engine_user] <= slot_now + 8'd1;
    end else if (handover) begin
      code_symbol[engine_user] <= loader_target[15:4];
      code_slot[engine_user] <= loader_slot;
    end
    if (engine_generate)
      chip_shift <= {chip_bits, chip_shift[31:4]};
  end

  // The loader aims at the first symbol boundary after the current round, so
  // that the round which marks the user for its next symbol comes after the
  // hand-over.
  // The target is formed over two cycles, so the hand-over waits three
  // cycles after each round start or a new round count and two after the
  // loader takes a user.
  always_ff @(posedge clk) begin
    logic [15:0] boundary;
    loader_distance <= frame_distance(frame_chip, chip_offset[loader_user]);
    loader_slot_early <= 8'((round_now[11:0] - 12'(chip_offset[loader_user][3:0])) >> 4) + 8'd1;
    boundary = {loader_distance[15:4], 4'd0} + 16'd16;
    loader_target <= boundary == CHIPS_PER_FRAME_16 ? 16'd0 : boundary;
    loader_slot <= loader_slot_early;
    start_history <= rst ? '0 : {start_history[1:0], start_round || !round_ready};
  end

  always_ff @(posedge clk)
    if (rst) begin
      loader_busy <= 1'b0;
      needs_load <= '0;
      loader_user <= '0;
      user_loaded <= '0;
      generate_pending <= '0;
      burst <= 1'b0;
    end else begin
      // the next user is claimed a cycle before its burst
      if (burst && burst_step != 3'd7)
        burst_step <= burst_step + 3'd1;
      else if (any_pending) begin
        burst <= 1'b1;
        burst_user <= pending_user;
        burst_step <= 3'd0;
        generate_pending[pending_user] <= 1'b0;
      end else
        burst <= 1'b0;

      // each loaded user is marked in the rounds of its delay-0 chip 0
      if (start_round)
        for (int u = 0; u < USERS; u++)
          if (user_loaded[u] && user_phase[u] == (running ? round_now[3:0] + 4'd1 : round_now[3:0]))
            generate_pending[u] <= 1'b1;

      if (user_mine) begin
        needs_load[user_here] <= 1'b1;
        user_loaded[user_here] <= 1'b0;
        generate_pending[user_here] <= 1'b0;
      end

      if (!loader_busy) begin
        if (any_load && round_ready) begin
          loader_busy <= 1'b1;
          loader_fresh <= 2'd2;
          loader_user <= next_load;
          loader_chip <= '0;
          if (!(user_mine && user_here == next_load))
            needs_load[next_load] <= 1'b0;
        end
      end else if (user_mine && user_here == loader_user)
        loader_busy <= 1'b0;
      else begin
        if (load_init || loader_fresh == 2'd1)
          loader_fresh <= loader_fresh - 2'd1;
        if (load_step)
          loader_chip <= loader_chip == CHIPS_PER_FRAME_16 - 16'd2 ? 16'd0 : loader_chip + 16'd2;
        if (handover) begin
          loader_busy <= 1'b0;
          user_loaded[loader_user] <= 1'b1;
        end
      end
    end

  // code ring, one 16-chip word per user and slot, read once per turn
  // Reads and writes of one entry never meet, because a slot is written 15
  // rounds before its first read.
  (* no_rw_check *)
  logic [35:0] ring [USERS * RING];
  logic [USER_BITS+RING_BITS-1:0] ring_read_address;
  logic [35:0] ring_raw, ring_word;

  // A finger can read entries that its user's generator has not written
  // since the hand-over: those behind the first slot, which a finger at a
  // long delay reads first, and any slot once a jump of the sample times
  // has put the finger out of step with the ring. We keep the written
  // stretch of each user's ring and read anything outside it as zero, so
  // that no pilot edge comes from an unwritten word.
  logic [USERS-1:0][RING_BITS-1:0] ring_first;
  logic [USERS-1:0][RING_BITS:0]   ring_filled;
  logic [RING_BITS-1:0]            ring_distance;
  logic [RING_BITS:0]              ring_extent;

  // Each user counts its own writes, decoded from the burst's user, because
  // an indexed count read through engine_user had been the unit's worst path.
  // The count stops at its top bit, a whole ring.
  if (RING != 2 ** RING_BITS) begin : g_ring_size
    $error("finger_unit: the code ring of %0d words is not a power of two", RING);
  end

  always_ff @(posedge clk)
    if (rst) begin
      ring_first <= '0;
      ring_filled <= '0;
    end else
      for (int u = 0; u < USERS; u++)
        if (handover && loader_user == USER_BITS'(u)) begin
          ring_first[u] <= loader_slot[RING_BITS-1:0];
          ring_filled[u] <= '0;
        end else if (ring_write && burst_user == USER_BITS'(u) && user_loaded[u] && !ring_filled[u][RING_BITS])
          ring_filled[u] <= ring_filled[u] + 1'b1;

  always_ff @(posedge clk) begin
    if (ring_write)
      ring[ring_write_address] <= ring_write_data;
    ring_raw <= ring[ring_read_address];
    ring_distance <= ring_read_address[RING_BITS-1:0] - ring_first[ring_read_address[USER_BITS+RING_BITS-1:RING_BITS]];
    ring_extent <= ring_filled[ring_read_address[USER_BITS+RING_BITS-1:RING_BITS]];
    ring_word <= (RING_BITS+1)'(ring_distance) < ring_extent ? ring_raw : '0;
  end

  // records: find the finger and the round of the slot's delay-0 chip 0, wait
  // for the finger's turn, then write an assignment's weights
  //
  // The weights wait until the finger's previous assignment has read its own
  // from copy 1 for its rotation, or until the new assignment takes effect,
  // because that rotation can come up to two pilot periods after the new
  // record was taken. The record itself waits in the control word meanwhile
  // and still takes effect at its own time.
  typedef enum logic [1:0] {RECORD_IDLE, RECORD_INJECT, RECORD_WAIT, RECORD_WEIGHTS} record_state_t;

  // A jump of the sample times primes the rounds again, and a record waiting
  // in a control word from before it can then lie up to a whole slot window
  // ahead. Every injection notes the epoch in which its record was taken, and
  // a record of an earlier epoch takes effect at its finger's next turn.
  (* ram_style = "distributed" *)
  logic [1:0]              inject_epoch [2 ** FINGER_BITS_];
  logic [1:0]              epoch;
  logic                    round_ready_seen, stale3;

  always_ff @(posedge clk) begin
    round_ready_seen <= round_ready;
    if (rst)
      epoch <= '0;
    else if (round_ready_seen && !round_ready)
      epoch <= epoch + 2'd1;
  end

  record_state_t        record_state;
  logic [FINGER_BITS_-1:0] record_finger;
  logic [1:0]           record_kind;
  logic [9:0]           record_delay;
  logic [19:0]          record_start;
  logic [8*20-1:0]      record_weights;
  logic                 record_bank;
  logic [$clog2(NA):0]  record_antenna;
  logic                 record_write;
  logic                 record_mine;
  logic [USER_BITS-1:0] record_user;
  logic [LANES-1:0]     inject_done, inject_bank;
  logic                 weights_free;
  logic [31:0]          record_ahead;
  logic [1:0]           record_epoch;

  assign record_ready = record_state == RECORD_IDLE;
  assign record_mine = record.user >= 6'(FIRST_USER) && 7'(record.user) < 7'(FIRST_USER + USERS)
                       && record.action != FINGER_NONE && 32'(record.slot) < 32'(FPU);
  assign record_user = USER_BITS'(record.user - 6'(FIRST_USER));

  // a table rather than a product, which would take a multiplier at six slots
  function automatic logic [FINGER_BITS_-1:0] first_finger(logic [USER_BITS-1:0] user);
    first_finger = '0;
    for (int u = 0; u < USERS; u++)
      if (user == USER_BITS'(u))
        first_finger = FINGER_BITS_'(u * FPU);
  endfunction

  // first slot with T at or after the effect time, T = 32 s + (o mod 32)
  assign record_ahead = record.effect_time - 32'({chip_offset[record_user][3:0], user_odd[record_user]})
                        + 32'd31;

  // A record is never more than about 4,000 samples ahead of the rounds. One
  // that is further ahead was made before a jump of the sample times moved
  // them back, and it takes effect in the present slot instead, because its
  // slot would come round only up to 16,384 samples later and hold the queue
  // meanwhile.
  logic [31:0] record_lead;
  logic        record_stale;

  assign record_lead = record.effect_time - {round_now, 1'b0};
  assign record_stale = !record_lead[31] && record_lead[30:14] != '0;

  always_ff @(posedge clk)
    if (rst)
      record_state <= RECORD_IDLE;
    else
      case (record_state)
        RECORD_IDLE:
          if (record_valid && record_mine) begin
            record_state <= RECORD_INJECT;
            record_finger <= first_finger(record_user) + FINGER_BITS_'(record.slot);
            record_kind <= record.action == FINGER_ASSIGNED ? 2'd0
                           : record.action == FINGER_KEPT ? 2'd1 : 2'd2;
            record_delay <= record.delay;
            record_start <= {record_stale ? round_now[19:4] : record_ahead[20:5],
                             chip_offset[record_user][3:0]};
            record_epoch <= epoch;
            record_weights <= record.weights;
          end
        RECORD_INJECT:
          if (|inject_done) begin
            record_bank <= |(inject_done & inject_bank);
            record_antenna <= '0;
            record_state <= record_kind != KIND_ASSIGN ? RECORD_IDLE
                            : !ADAPT || weights_free ? RECORD_WEIGHTS : RECORD_WAIT;
          end
        RECORD_WAIT:
          if (weights_free)
            record_state <= RECORD_WEIGHTS;
        RECORD_WEIGHTS:
          if (record_write) begin
            record_antenna <= record_antenna + 1'b1;
            if (record_antenna == ($clog2(NA)+1)'(NA - 1))
              record_state <= RECORD_IDLE;
          end
        default: record_state <= RECORD_IDLE;
      endcase

  // Weights for the combiner, antenna a in memory a mod MACS at group a / MACS.
  // Without ADAPT they are the records' weights, w = 64 c, in the bank that the
  // lane gives the assignment. With ADAPT the adaptation writes both banks, and
  // the upper half of each memory holds its own copy, the newest weights in
  // copy 0 and the record's in copy 1, at the same antenna positions.
  localparam int WEIGHT_ADDRESS = FINGER_BITS_ + GROUP_BITS + 2;

  logic [MACS-1:0]       weight_write;
  logic [WEIGHT_ADDRESS-1:0] weight_write_address, weight_read_address;
  logic [35:0]           weight_write_data;
  logic [MACS-1:0][35:0] weight_word;
  logic [35:0]           adapt_word;

  function automatic logic [35:0] loaded_weight(logic [19:0] pair);
    return {{2{pair[19]}}, pair[19:10], 6'd0, {2{pair[9]}}, pair[9:0], 6'd0};
  endfunction

  for (genvar m = 0; m < MACS; m++) begin : weight_bank
    logic [35:0] store [2 ** WEIGHT_ADDRESS];

    always_ff @(posedge clk) begin
      if (weight_write[m])
        store[weight_write_address] <= weight_write_data;
      weight_word[m] <= store[weight_read_address];
    end
  end

  // Turns. In round r every group takes its finger r mod 16, group g at
  // position g GAP, so the groups finish GAP cycles apart and the combiner is
  // free for each. A turn covers the finger's rounds r - 15 to r and finishes
  // the symbol whose last chip falls there, at the delay in force then.
  typedef struct packed {
    logic        valid;
    logic [9:0]  delay;
    logic        bank;
    logic        pending;
    logic [1:0]  kind;
    logic [9:0]  next_delay;
    logic [9:0]  slot;
    logic        fresh;
  } control_t;

  function automatic logic [USER_BITS-1:0] user_of(logic [FINGER_BITS_-1:0] finger);
    user_of = '0;
    for (int u = 1; u < USERS; u++)
      if (int'(finger) >= u * FPU)
        user_of = USER_BITS'(u);
  endfunction

  logic                    reset_sweep;
  logic [FINGER_BITS_-1:0] sweep_finger;

  always_ff @(posedge clk)
    if (rst) begin
      reset_sweep <= 1'b1;
      sweep_finger <= '0;
    end else if (reset_sweep) begin
      sweep_finger <= sweep_finger + 1'b1;
      if (&sweep_finger)
        reset_sweep <= 1'b0;
    end

  // stage 1: issue
  logic                    issue;
  logic [LANE_BITS-1:0]    issue_lane;
  logic [FINGER_BITS_-1:0] issue_finger;

  always_comb begin
    issue = 1'b0;
    issue_lane = '0;
    for (int g = 0; g < LANES; g++)
      if (running && position == 4'(g * GAP)) begin
        issue = 1'b1;
        issue_lane = LANE_BITS'(g);
      end
    issue_finger = FINGER_BITS_'(16 * int'(issue_lane) + int'(round_now[3:0]));
  end

  logic                    turn_valid0, ready0, odd0, inject0;
  logic [LANE_BITS-1:0]    lane0;
  logic [FINGER_BITS_-1:0] turn_finger0;
  logic [15:0]             round0;
  logic [3:0]              phase0;

  always_ff @(posedge clk) begin
    logic [USER_BITS-1:0] user;
    user = user_of(issue_finger);
    turn_valid0 <= issue && !rst;
    lane0 <= issue_lane;
    turn_finger0 <= issue_finger;
    round0 <= round_now[15:0];
    phase0 <= chip_offset[user][3:0];
    odd0 <= user_odd[user];
    ready0 <= user_valid[user] && user_loaded[user];
    inject0 <= record_state == RECORD_INJECT && record_finger == issue_finger;
  end

  // the control word leaves its block RAM two cycles after the issue
  logic                    turn_valid1, ready1, odd1, inject1;
  logic [LANE_BITS-1:0]    lane1;
  logic [FINGER_BITS_-1:0] turn_finger1;
  logic [15:0]             round1;
  logic [3:0]              phase1;
  logic [35:0]             control_word;

  always_ff @(posedge clk) begin
    turn_valid1 <= turn_valid0 && !rst;
    {lane1, turn_finger1, round1, phase1, odd1, ready1, inject1}
      <= {lane0, turn_finger0, round0, phase0, odd0, ready0, inject0};
  end

  // stage 2: the rounds since the pending record's slot, and the round count
  // that numbers the symbols
  control_t                control1, control2, control3;
  logic                    turn_valid2, ready2, odd2, inject2;
  logic [LANE_BITS-1:0]    lane2;
  logic [FINGER_BITS_-1:0] turn_finger2;
  logic [13:0]             since2;
  logic [11:0]             count2;
  logic [5:0]              round2;

  assign control1 = control_t'(control_word);

  always_ff @(posedge clk) begin
    turn_valid2 <= turn_valid1 && !rst;
    {lane2, turn_finger2, ready2, odd2, inject2} <= {lane1, turn_finger1, ready1, odd1, inject1};
    control2 <= control1;
    since2 <= round1[13:0] - {control1.slot, phase1};
    count2 <= round1[11:0] - 12'(phase1) + 12'd1;
    round2 <= round1[5:0];
  end

  // stage 3: the same against the old and the new delay
  logic                    turn_valid3, ready3, odd3, inject3;
  logic [LANE_BITS-1:0]    lane3;
  logic [FINGER_BITS_-1:0] turn_finger3;
  logic [13:0]             old_since, new_since;
  logic [11:0]             old_count, new_count;
  logic [5:0]              round3;
  logic                    waiting3, due3;

  // which fingers still have the record's weights in force, written with the
  // state word and cleared by the sweep after a reset
  (* ram_style = "distributed" *)
  logic                    rotation_due [2 ** FINGER_BITS_];

  always_ff @(posedge clk) begin
    turn_valid3 <= turn_valid2 && !rst;
    {lane3, turn_finger3, ready3, odd3, inject3, round3} <= {lane2, turn_finger2, ready2, odd2, inject2, round2};
    waiting3 <= record_state == RECORD_WAIT && record_finger == turn_finger2;
    due3 <= rotation_due[turn_finger2];
    stale3 <= inject_epoch[turn_finger2] != epoch;
    control3 <= control2;
    old_since <= since2 - 14'(control2.delay[9:1]);
    new_since <= since2 - 14'(control2.next_delay[9:1]);
    old_count <= count2 - 12'(control2.delay[9:1]);
    new_count <= count2 - 12'(control2.next_delay[9:1]);
  end

  // Stage 4: decide. old_since is the round count from the old delay's first
  // round in slot n, new_since from the new delay's, and a count's low four
  // bits are the distance back to the round of a chip 15.
  control_t    control_next;
  logic        commit, old_finish, new_finish, finish, drop, injected;
  logic        old_before, new_before;
  logic [11:0] symbol_count;
  logic [5:0]  first_round;
  logic [7:0]  finish_symbol;

  always_comb begin
    control_t now;
    logic     old_negative, new_negative, old_near, new_near;
    logic [3:0] old_back;
    now = control3;
    old_negative = old_since[13];
    new_negative = new_since[13];
    old_near = old_since[13:4] == '0;
    new_near = new_since[13:4] == '0;
    old_back = old_count[3:0];

    commit = now.pending && (stale3 || (now.kind == KIND_RELEASE ? !old_negative : !new_negative));
    old_before = old_negative || (old_near && old_back > old_since[3:0]);
    new_before = now.kind == KIND_RELEASE || new_negative || (new_near && old_back > new_since[3:0]);
    old_finish = now.valid && ready3 && (!now.pending || (old_before && new_before));
    new_finish = commit && now.kind != KIND_RELEASE && ready3 && !new_negative
                 && (!new_near || new_since[3:0] == 4'd15);
    finish = old_finish || new_finish;

    // A kept move one half-chip down, from an even delay, drops the old symbol
    // of slot n - 1; it still goes to the combiner, flagged, so that its pilot
    // edges count. A finger still waiting for its first symbol drops nothing,
    // because that symbol writes its state word first.
    drop = ADAPT && commit && now.kind == KIND_KEPT && now.valid && !now.fresh
           && now.next_delay[9:1] + 9'd1 == now.delay[9:1];

    symbol_count = new_finish ? new_count : old_count;
    finish_symbol = symbol_count[11:4] - 8'd1;
    first_round = round3 - 6'(symbol_count[3:0]) - 6'd15;

    control_next = now;
    if (commit) begin
      control_next.pending = 1'b0;
      control_next.valid = now.kind != KIND_RELEASE;
      control_next.delay = now.next_delay;
      if (now.kind == KIND_ASSIGN)
        control_next.bank = !now.bank;
    end
    control_next.fresh = commit && now.kind == KIND_ASSIGN ? !new_finish : now.fresh && !finish;

    injected = turn_valid3 && inject3 && (!now.pending || commit);

    // Copy 1 is free once the finger is released, once its assignment has
    // turned its weights, or when the waiting assignment takes effect. At the
    // injection a pending assignment taking effect now has not turned yet.
    weights_free = turn_valid3
                   && ((injected && (!control_next.valid
                                     || (!now.fresh && !(commit && now.kind == KIND_ASSIGN) && !due3)))
                       || (waiting3 && (commit || !now.pending || !control_next.valid
                                        || (!now.fresh && !due3))));

    for (int l = 0; l < LANES; l++) begin
      inject_done[l] = injected && lane3 == LANE_BITS'(l);
      inject_bank[l] = !control_next.bank;
    end
    if (injected) begin
      control_next.pending = 1'b1;
      control_next.kind = record_kind;
      control_next.next_delay = record_delay;
      control_next.slot = record_start[13:4];
    end
  end

  always_ff @(posedge clk)
    if (injected)
      inject_epoch[turn_finger3] <= record_epoch;

  // The control words sit in one block RAM. The sweep after a reset clears
  // only the flags, because the other fields are unused then.
  control_t control_write;

  always_comb begin
    control_write = control_next;
    if (reset_sweep)
      {control_write.valid, control_write.pending, control_write.fresh} = '0;
  end

  ebr_sdp #(.WIDTH(36)) u_control (
    .clk,
    .wr_enable (reset_sweep || turn_valid3),
    .wr_addr   (9'(reset_sweep ? sweep_finger : turn_finger3)),
    .wr_data   (control_write),
    .rd_addr   (9'(issue_finger)),
    .rd_data   (control_word)
  );

  // stages 5 to 7: the code ring is read, then the group starts
  typedef struct packed {
    logic                 valid;
    logic [LANE_BITS-1:0] lane;
    logic [3:0]           slot;
    logic                 process;
    logic [6:0]           base;
    logic [7:0]           symbol;
    logic                 bank;
    logic                 fresh_assign;
    logic                 drop;
    logic [7:0]           drop_symbol;
    logic                 drop_bank;
  } turn_t;

  turn_t turn4, turn5, turn6;

  always_ff @(posedge clk) begin
    logic [1:0] offset;
    offset = 2'(odd3) + 2'((new_finish ? control3.next_delay[0] : control3.delay[0]));
    turn4.valid <= turn_valid3 && !rst;
    turn4.lane <= lane3;
    turn4.slot <= turn_finger3[3:0];
    turn4.process <= turn_valid3 && finish;
    turn4.base <= {first_round, 1'b0} + 7'(offset);
    turn4.symbol <= finish_symbol;
    turn4.bank <= new_finish && control3.kind == KIND_ASSIGN ? !control3.bank : control3.bank;
    turn4.fresh_assign <= new_finish ? control3.kind == KIND_ASSIGN || control3.fresh : control3.fresh;
    turn4.drop <= turn_valid3 && drop;
    turn4.drop_symbol <= control3.slot[7:0] - 8'd1;
    turn4.drop_bank <= control3.bank;
    ring_read_address <= {user_of(turn_finger3),
                          finish ? finish_symbol[RING_BITS-1:0] : control3.slot[RING_BITS-1:0]};
    turn5 <= turn4;
    turn6 <= turn5;
    if (rst) begin
      turn5.valid <= 1'b0;
      turn6.valid <= 1'b0;
    end
  end

  // groups
  logic [LANES-1:0]               group_finished, group_soon;
  logic [LANES-1:0][3:0]          group_slot;
  logic [LANES-1:0][7:0]          group_symbol;
  logic [LANES-1:0]               group_bank;
  logic [LANES-1:0][3:0]          group_flags;
  logic [LANES-1:0][GAP-1:0]     group_middle, group_last;
  logic [LANES-1:0][GAP-1:0][MACS-1:0][2*VALUE_BITS-1:0] group_total;

  for (genvar l = 0; l < LANES; l++) begin : lane
    finger_group #(.VARIANT(VARIANT)) u_group (
      .clk, .rst,
      .write_enable    (window_write),
      .write_address   (window_address),
      .write_data      (sector_data),
      .start           (turn6.valid && turn6.lane == LANE_BITS'(l)),
      .process         (turn6.process),
      .base            (turn6.base),
      .code            (ring_word[31:0]),
      .slot            (turn6.slot),
      .symbol          (turn6.symbol),
      .bank            (turn6.bank),
      .flags           ({1'b0, turn6.fresh_assign, ring_word[33:32]}),
      .finished        (group_finished[l]),
      .finish_soon     (group_soon[l]),
      .finished_slot   (group_slot[l]),
      .finished_symbol (group_symbol[l]),
      .finished_bank   (group_bank[l]),
      .finished_flags  (group_flags[l]),
      .middle_next     (group_middle[l]),
      .last_next       (group_last[l]),
      .pair_total      (group_total[l])
    );
  end

  // Capture. A finished symbol is taken in the cycle it leaves its group. A
  // dropped symbol waits in its lane and is taken in a cycle in which no
  // group finishes within the combiner's next GAP - 1 cycles, which the gap
  // after the last group of a round always leaves. The combiner's busy
  // cycles are counted here as well, so that no capture waits on its
  // combinational free signal, which serves only to flag a lost symbol.
  logic [LANES-1:0]              lane_fresh, capture_grant;
  logic                          combiner_free;
  logic [LANES-1:0]              drop_waiting;
  logic [LANES-1:0][3:0]         drop_slot;
  logic [LANES-1:0][7:0]         drop_symbol;
  logic [LANES-1:0][1:0]         drop_edges;
  logic [LANES-1:0]              drop_bank;
  logic                          drop_clear;
  logic [GROUP_BITS:0]           combiner_busy;

  logic [LANES-1:0]              lane_captured, lane_lost;
  logic [LANES-1:0][3:0]         lane_captured_slot;
  logic [LANES-1:0][7:0]         lane_captured_symbol;
  logic [LANES-1:0]              lane_captured_bank;
  logic [LANES-1:0][3:0]         lane_captured_flags;

  assign drop_clear = combiner_busy == '0 && !(|group_finished) && !(|group_soon);

  always_ff @(posedge clk)
    if (rst)
      combiner_busy <= '0;
    else if (|capture_grant)
      combiner_busy <= (GROUP_BITS+1)'(GAP - 1);
    else if (combiner_busy != '0)
      combiner_busy <= combiner_busy - 1'b1;

  always_comb begin
    logic taken;
    taken = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      lane_fresh[l] = group_finished[l] || (drop_waiting[l] && drop_clear && !taken);
      taken = taken || drop_waiting[l];
      capture_grant[l] = lane_fresh[l];
      lane_captured[l] = capture_grant[l];
      lane_captured_slot[l] = group_finished[l] ? group_slot[l] : drop_slot[l];
      lane_captured_symbol[l] = group_finished[l] ? group_symbol[l] : drop_symbol[l];
      lane_captured_bank[l] = group_finished[l] ? group_bank[l] : drop_bank[l];
      lane_captured_flags[l] = group_finished[l] ? group_flags[l] : {2'b10, drop_edges[l]};
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : drop_lane
    logic start_drop;

    assign start_drop = turn6.valid && turn6.drop && turn6.lane == LANE_BITS'(l);

    always_ff @(posedge clk)
      if (rst) begin
        drop_waiting[l] <= 1'b0;
        lane_lost[l] <= 1'b0;
      end else begin
        if (start_drop) begin
          drop_waiting[l] <= 1'b1;
          drop_slot[l] <= turn6.slot;
          drop_symbol[l] <= turn6.drop_symbol;
          drop_edges[l] <= ring_word[35:34];
          drop_bank[l] <= turn6.drop_bank;
        end else if (capture_grant[l] && !group_finished[l])
          drop_waiting[l] <= 1'b0;
        if ((group_finished[l] && !combiner_free) || (start_drop && drop_waiting[l])
            || (group_finished[l] && drop_waiting[l] && group_slot[l] == drop_slot[l]))
          lane_lost[l] <= 1'b1;
      end
  end

  // Symbol-rate state of each finger. The two switches wait for their symbol:
  // the rotated or LMS weights of a pilot apply from 17 symbols after its end,
  // and the next pilot's weights can be ready before the first has applied.
  typedef struct packed {
    logic       epoch;
    logic       joined;
    logic [1:0] latest;
    logic       applied;
    logic       pilot_open;
    logic       next;
    logic       next_bank;
    logic       next_join;
    logic [7:0] next_symbol;
    logic       later;
    logic       later_bank;
    logic [7:0] later_symbol;
  } finger_state_t;

  // The job reads the state through the one port of its distributed RAM. The
  // combiner reads its own copy, kept per lane, in the capture cycle, so that
  // its read-modify-write in the symbol's first cycle starts from a register.
  // The attribute keeps B's 64 words out of a block RAM, whose output delay
  // sat on the job's state check.
  (* ram_style = "distributed" *)
  finger_state_t finger_state [2 ** FINGER_BITS_];
  finger_state_t state_word, captured_state;

  localparam int JOB_BITS = FINGER_BITS_ + 9;
  localparam int ANTENNA_BITS = $clog2(NA);

  logic [FINGER_BITS_-1:0]  job_finger;
  logic [ANTENNA_BITS:0]    job_antenna;
  logic [FINGER_BITS_+GROUP_BITS-1:0] job_pilot_address;
  logic                     fetch_landing, operand_shift, operand_take, fetch_copy;
  logic [FINGER_BITS_-1:0]  fetch_finger;

  // capture: pick the lane and hold the symbol; the finger's state is read now
  // and written in the symbol's first cycle of the combiner
  logic                    capturing;
  logic [FINGER_BITS_-1:0] capture_finger;
  logic [7:0]              capture_symbol;
  logic                    capture_bank;
  logic [3:0]              capture_flags;
  logic                    finishing;

  // the grant is one-hot, so the lane number alone selects the symbol
  logic [LANE_BITS-1:0] capture_lane, finish_lane;

  always_comb begin
    capturing = |lane_captured;
    finishing = |group_finished;
    capture_lane = '0;
    finish_lane = '0;
    for (int l = 0; l < LANES; l++) begin
      if (lane_captured[l])
        capture_lane = LANE_BITS'(l);
      if (group_finished[l])
        finish_lane = LANE_BITS'(l);
    end
    capture_finger = FINGER_BITS_'(16 * int'(capture_lane) + int'(lane_captured_slot[capture_lane]));
    capture_symbol = lane_captured_symbol[capture_lane];
    capture_bank = lane_captured_bank[capture_lane];
    capture_flags = lane_captured_flags[capture_lane];
  end

  assign symbol_lost = |lane_lost;

  logic                     held;
  logic [FINGER_BITS_-1:0]  held_finger;
  logic [7:0]               held_symbol;
  logic                     held_lane_bank;
  logic [3:0]               held_flags;
  logic [GROUP_BITS:0]      held_group;
  logic                     held_start;

  assign combiner_free = !held || held_group == (GROUP_BITS+1)'(GAP - 1);

  always_ff @(posedge clk)
    if (rst) begin
      held <= 1'b0;
      held_group <= '0;
      held_start <= 1'b0;
    end else begin
      held_start <= capturing;
      if (capturing) begin
        held <= 1'b1;
        held_group <= '0;
      end else if (held) begin
        held_group <= held_group + 1'b1;
        if (held_group == (GROUP_BITS+1)'(GAP - 1))
          held <= 1'b0;
      end
    end

  // The symbol's few control registers load whenever the combiner is free, so
  // that their enable does not wait for the grant.
  always_ff @(posedge clk)
    if (combiner_free) begin
      held_finger <= capture_finger;
      held_symbol <= capture_symbol;
      held_lane_bank <= capture_bank;
      held_flags <= capture_flags;
    end

`ifndef SYNTHESIS
  // only a finger's first symbol after its assignment may start from a state
  // word that has not been written since the reset
  logic state_written [2 ** FINGER_BITS_];

  always @(posedge clk)
    if (rst) begin
      for (int f = 0; f < 2 ** FINGER_BITS_; f++)
        state_written[f] <= 1'b0;
    end else if (held_start) begin
      if (!held_flags[2] && !state_written[held_finger])
        $error("finger_unit: finger %0d took a symbol on a state word not written since the reset",
               held_finger);
      state_written[held_finger] <= 1'b1;
    end
`endif

  // Pair bus. Pair k of lane l adds its last chip l GAP + k cycles after the
  // lane's turn position and its middle chip 8 cycles before, so no two pairs
  // of the unit meet in one event. The bus takes the pair at its last chip,
  // which the combiner uses in the next cycle, and the sums at the middle chip
  // come out of an 8-cycle delay line in that same cycle. With up to 8 pairs
  // one bus carries both events, and more pairs give the middle chips a bus
  // of their own.
  localparam int PAIRS = LANES * GAP;
  localparam int PAIR_BITS = $clog2(PAIRS);
  localparam bit SHARED_BUS = PAIRS <= 8;

  typedef logic [MACS-1:0][2*VALUE_BITS-1:0] pair_word_t;

  pair_word_t [PAIRS-1:0] pair_totals;
  logic [PAIRS-1:0]       pair_middle, pair_last;
  logic [PAIR_BITS-1:0]   last_source, middle_source;
  pair_word_t             last_word, middle_word;
  pair_word_t             middle_line [8];

  assign pair_totals = group_total;
  assign pair_middle = group_middle;
  assign pair_last = group_last;

  logic [PAIRS-1:0] middle_now, last_now;

  always_ff @(posedge clk) begin
    middle_now <= pair_middle;
    last_now <= pair_last;
  end

  always_comb begin
    last_source = '0;
    middle_source = '0;
    for (int p = 0; p < PAIRS; p++) begin
      if (last_now[p] || (SHARED_BUS && middle_now[p]))
        last_source = last_source | PAIR_BITS'(p);
      if (middle_now[p])
        middle_source = middle_source | PAIR_BITS'(p);
    end
  end

  always_ff @(posedge clk) begin
    last_word <= pair_totals[last_source];
    middle_line[0] <= SHARED_BUS ? last_word : middle_word;
    for (int d = 1; d < 8; d++)
      middle_line[d] <= middle_line[d-1];
  end

  if (SHARED_BUS) begin : shared_bus
    assign middle_word = '0;
  end else begin : middle_bus
    always_ff @(posedge clk)
      middle_word <= pair_totals[middle_source];
  end

  finger_state_t           seen, kept;
  logic                    start_active, start_bank, start_restart, start_add, start_launch;
  logic [7:0]              since_switch;

  always_comb begin
    seen = captured_state;
    kept = seen;
    if (held_flags[2]) begin
      kept.epoch = !seen.epoch;
      kept.joined = 1'b0;
      kept.latest = 2'd2;
      kept.pilot_open = 1'b0;
      kept.next = 1'b0;
      kept.later = 1'b0;
    end
    since_switch = held_symbol - kept.next_symbol;
    if (kept.next && !since_switch[7]) begin
      kept.applied = kept.next_bank;
      kept.joined = kept.joined || kept.next_join;
      kept.next = kept.later;
      kept.next_bank = kept.later_bank;
      kept.next_join = 1'b0;
      kept.next_symbol = kept.later_symbol;
      kept.later = 1'b0;
    end
    start_restart = held_flags[0];
    start_add = !held_flags[0] && kept.pilot_open;
    if (held_flags[0])
      kept.pilot_open = 1'b1;
    start_launch = ADAPT && held_flags[1] && kept.pilot_open;
    start_active = ADAPT ? kept.joined : 1'b1;
    start_bank = ADAPT ? kept.applied : held_lane_bank;
  end

  // what the first cycle decided, for the symbol's other cycles
  logic held_bank, held_active, held_restart, held_add, held_launch, held_epoch, held_zero;
  logic kept_bank, kept_active, kept_restart, kept_add, kept_launch, kept_epoch;

  always_ff @(posedge clk)
    if (held_start)
      {kept_bank, kept_active, kept_restart, kept_add, kept_launch, kept_epoch}
        <= {start_bank, start_active, start_restart, start_add, start_launch, kept.epoch};

  always_comb begin
    {held_bank, held_active, held_restart, held_add, held_launch, held_epoch}
      = held_start ? {start_bank, start_active, start_restart, start_add, start_launch, kept.epoch}
                   : {kept_bank, kept_active, kept_restart, kept_add, kept_launch, kept_epoch};
    held_zero = held_flags[3];
  end

  // stage m0: weight and pilot reads; m1: products and pilot sums; m2: finger sum
  logic [MACS-1:0][2*VALUE_BITS-1:0] data1, pilot1;
  logic                    valid1, valid2, valid3, first1, first2, last1, last2;
  logic                    active1, active2, restart1, add1, launch1, epoch1;
  logic [FINGER_BITS_-1:0] finger1, finger2;
  logic [USER_BITS-1:0]    user3;
  logic [7:0]              symbol1, symbol2, symbol3;
  logic [GROUP_BITS-1:0]   group1;
  logic [MACS-1:0][2*PILOT_SUM_BITS-1:0] pilot_sum;
  logic                    job_push;

  // The weight address is registered, because the applied bank comes from the
  // state read of the same cycle; the data wait a cycle longer to match.
  always_ff @(posedge clk)
    weight_read_address <= held ? {1'b0, held_finger, held_bank, held_group[GROUP_BITS-1:0]}
                                : {1'b1, fetch_finger, fetch_copy, job_pilot_address[GROUP_BITS-1:0]};

  // z = 2 E - S, and zero for a dropped symbol through the registers' reset
  always_ff @(posedge clk) begin
    for (int m = 0; m < MACS; m++) begin
      logic [VALUE_BITS-1:0] early_i, early_q, whole_i, whole_q;
      {early_i, early_q} = middle_line[7][m];
      {whole_i, whole_q} = last_word[m];
      data1[m] <= held_zero ? '0 : {(early_i << 1) - whole_i, (early_q << 1) - whole_q};
      pilot1[m] <= held_zero ? '0 : {whole_i, whole_q};
    end
    valid1 <= held && !rst;
    first1 <= held_group == '0;
    last1 <= held_group == (GROUP_BITS+1)'(GAP - 1);
    finger1 <= held_finger;
    symbol1 <= held_symbol;
    group1 <= held_group[GROUP_BITS-1:0];
    active1 <= held_active && !held_zero;
    restart1 <= held_restart;
    add1 <= held_add;
    launch1 <= held_launch;
    epoch1 <= held_epoch;
  end

`ifndef SYNTHESIS
  // the pair on the bus and the one in the delay line are the held symbol's
  logic [LANE_BITS-1:0]  held_lane;
  logic                  last_seen, last_due;
  logic [PAIR_BITS-1:0]  last_from;
  logic [9:0]            middle_seen;
  logic [PAIR_BITS-1:0]  middle_from [9];

  always_ff @(posedge clk) begin
    if (finishing)
      held_lane <= finish_lane;
    last_due <= |pair_last;
    last_seen <= last_due;
    last_from <= last_source;
    middle_seen <= {middle_seen[8:0], |pair_middle};
    middle_from[0] <= middle_source;
    for (int d = 1; d < 9; d++)
      middle_from[d] <= middle_from[d-1];
  end

  always @(posedge clk)
    if (!rst && held && !held_zero
        && !(last_seen && int'(last_from) == GAP * int'(held_lane) + int'(held_group)
             && middle_seen[9] && int'(middle_from[8]) == GAP * int'(held_lane) + int'(held_group)))
      $error("finger_unit: the pair bus does not carry the held symbol's pair");
`endif

  // pilot sums per finger and antenna, and the finished ones for the adaptation
  logic [FINGER_BITS_+GROUP_BITS-1:0] pilot_read_address;
  logic [MACS-1:0][2*PILOT_SUM_BITS-1:0] pilot_final_word;

  assign pilot_read_address = {held_finger, held_group[GROUP_BITS-1:0]};
  assign job_push = ADAPT && valid1 && last1 && launch1;

  // Both antennas of a group in one 64-bit word, the open sums in the lower
  // half of two block RAMs and the finished ones in the upper half. A pilot's
  // last symbol writes its sum into the upper half instead of the lower one,
  // which no launch reads again before the next restart. The adaptation reads
  // the upper half in the cycles in which the combiner holds no symbol.
  if (ADAPT) begin : pilot_bank
    logic [MACS-1:0][2*PILOT_SUM_BITS-1:0] sums [2 ** (FINGER_BITS_ + GROUP_BITS + 1)];
    logic [MACS-1:0][2*PILOT_SUM_BITS-1:0] running_word;
    logic [MACS-1:0][2*PILOT_SUM_BITS-1:0] operand_next, operand_head;

    // a restart reads zero through the block RAM's output reset
    always_ff @(posedge clk)
      if (held && held_restart)
        running_word <= '0;
      else
        running_word <= sums[held ? {1'b0, pilot_read_address} : {1'b1, job_pilot_address}];

    always_comb
      for (int m = 0; m < MACS; m++) begin
        logic signed [PILOT_SUM_BITS-1:0] sum_i, sum_q;
        sum_i = PILOT_SUM_BITS'($signed(pilot1[m][2*VALUE_BITS-1:VALUE_BITS]))
                + $signed(running_word[m][2*PILOT_SUM_BITS-1:PILOT_SUM_BITS]);
        sum_q = PILOT_SUM_BITS'($signed(pilot1[m][VALUE_BITS-1:0])) + $signed(running_word[m][PILOT_SUM_BITS-1:0]);
        pilot_sum[m] = {sum_i, sum_q};
      end

    always_ff @(posedge clk) begin
      if (valid1 && (restart1 || add1))
        sums[{launch1, finger1, group1}] <= pilot_sum;
      if (fetch_landing)
        operand_next <= running_word;
      if (operand_shift)
        operand_head <= operand_next;
    end

    assign pilot_final_word = operand_head;

`ifndef SYNTHESIS
    always @(posedge clk)
      if (!rst && operand_take
          && pilot_final_word[int'(job_antenna) % MACS]
             != sums[{1'b1, job_finger, GROUP_BITS'(int'(job_antenna) / MACS)}][int'(job_antenna) % MACS])
        $error("finger_unit: adaptation took a stale or missing finished pilot sum");
`endif
  end else begin : no_pilot_bank
    assign pilot_sum = '0;
    assign pilot_final_word = '0;
  end

  // The weights and data go straight into the DSP blocks' input registers, and
  // the products come out of their output registers.
  logic [MACS-1:0][2*VALUE_BITS-1:0] data_wait;
  logic                    valid_wait, first_wait, last_wait, active_wait;
  logic                    valid_late, first_late, last_late, active_late;
  logic [FINGER_BITS_-1:0] finger_wait, finger_late;
  logic [7:0]              symbol_wait, symbol_late;

  always_ff @(posedge clk) begin
    data_wait <= data1;
    valid_wait <= valid1 && !rst;
    first_wait <= first1;
    last_wait <= last1;
    active_wait <= active1;
    finger_wait <= finger1;
    symbol_wait <= symbol1;
    valid_late <= valid_wait && !rst;
    first_late <= first_wait;
    last_late <= last_wait;
    active_late <= active_wait;
    finger_late <= finger_wait;
    symbol_late <= symbol_wait;
  end

  // conj(w) * z, four real products per antenna
  localparam int PRODUCT_BITS = FINGER_WEIGHT_BITS + VALUE_BITS;

  logic signed [MACS-1:0][PRODUCT_BITS-1:0] product_ii, product_qq, product_iq, product_qi;

  for (genvar m = 0; m < MACS; m++) begin : mac
    logic signed [17:0] factor_a [4], factor_b [4];
    logic signed [35:0] factor_p [4];

    always_comb begin
      logic signed [17:0] weight_i, weight_q, value_i, value_q;
      {weight_q, weight_i} = weight_word[m];
      value_i = 18'($signed(data_wait[m][2*VALUE_BITS-1:VALUE_BITS]));
      value_q = 18'($signed(data_wait[m][VALUE_BITS-1:0]));
      factor_a = '{weight_i, weight_q, weight_i, weight_q};
      factor_b = '{value_i, value_q, value_q, value_i};
      product_ii[m] = PRODUCT_BITS'(factor_p[0]);
      product_qq[m] = PRODUCT_BITS'(factor_p[1]);
      product_iq[m] = PRODUCT_BITS'(factor_p[2]);
      product_qi[m] = PRODUCT_BITS'(factor_p[3]);
    end

    for (genvar k = 0; k < 4; k++) begin : product
      xbar_mult u_mult (.clk, .a(factor_a[k]), .b(factor_b[k]), .p(factor_p[k]));
    end
  end

  always_ff @(posedge clk) begin
    valid2 <= valid_late && !rst;
    first2 <= first_late;
    last2 <= last_late;
    active2 <= active_late;
    finger2 <= finger_late;
    symbol2 <= symbol_late;
  end

  // An antenna's two products are added in a register stage of their own, the
  // pair and the finger's sum in the next. With z within +-2016 a finger's
  // output fits 33 bits.
  logic signed [MACS-1:0][PRODUCT_BITS:0] antenna_i, antenna_q;
  logic                         valid_pair, first_pair, last_pair, active_pair;
  logic [FINGER_BITS_-1:0]      finger_pair;
  logic [7:0]                   symbol_pair;
  logic signed [OUTPUT_BITS-1:0] finger_i, finger_q;

  always_ff @(posedge clk) begin
    for (int m = 0; m < MACS; m++) begin
      antenna_i[m] <= (PRODUCT_BITS+1)'($signed(product_ii[m])) + (PRODUCT_BITS+1)'($signed(product_qq[m]));
      antenna_q[m] <= (PRODUCT_BITS+1)'($signed(product_iq[m])) - (PRODUCT_BITS+1)'($signed(product_qi[m]));
    end
    valid_pair <= valid2 && !rst;
    first_pair <= first2;
    last_pair <= last2;
    active_pair <= active2;
    finger_pair <= finger2;
    symbol_pair <= symbol2;
  end

  always_ff @(posedge clk) begin
    logic signed [OUTPUT_BITS-1:0] term_i, term_q;
    term_i = '0;
    term_q = '0;
    for (int m = 0; m < MACS; m++) begin
      term_i = term_i + OUTPUT_BITS'($signed(antenna_i[m]));
      term_q = term_q + OUTPUT_BITS'($signed(antenna_q[m]));
    end
    if (valid_pair) begin
      finger_i <= (first_pair ? '0 : finger_i) + term_i;
      finger_q <= (first_pair ? '0 : finger_q) + term_q;
    end
    valid3 <= valid_pair && last_pair && active_pair && !rst;
    user3 <= user_of(finger_pair);
    symbol3 <= symbol_pair;
  end

  // adaptation jobs, one finger's pilot at a time on one real multiplier

  logic [JOB_BITS-1:0]  job_queue [2 ** FINGER_BITS_];
  logic [FINGER_BITS_:0] job_head, job_tail;
  logic [JOB_BITS-1:0]  job_next;

  typedef enum logic [2:0] {JOB_IDLE, JOB_CHECK, JOB_PILOT, JOB_SOLVE, JOB_UPDATE, JOB_POST} job_state_t;

  job_state_t               job_state;
  logic [7:0]               job_symbol;
  logic                     job_epoch, job_first, job_target, job_loaded;
  logic [3:0]               job_step;
  finger_state_t            job_seen, done_seen, done_kept;
  logic                     job_post;

  assign job_next = job_queue[job_head[FINGER_BITS_-1:0]];
  assign job_seen = state_word;

  always_ff @(posedge clk)
    if (rst)
      job_tail <= '0;
    else if (job_push) begin
      job_queue[job_tail[FINGER_BITS_-1:0]] <= {finger1, symbol1, epoch1};
      job_tail <= job_tail + 1'b1;
    end

  // The first operand reaches 19 bits (R - G, the rotation factor and -w_q)
  // and the second 18 (a weight or G), and no product or sum of the model
  // reaches 2^37, so the product and the sums are kept in 38 bits.
  typedef enum logic [2:0] {TO_G_I, TO_G_Q, TO_ENERGY, TO_T_I, TO_T_Q, TO_NONE} target_t;

  logic signed [18:0] operand_a;
  logic signed [17:0] operand_b;
  logic signed [37:0] product;
  target_t            product_target, operand_target;
  logic signed [37:0] sum_i, sum_q, sum_e;
  logic signed [17:0] weight_i, weight_q, out_word;
  logic signed [18:0] u_i, u_q, u_negative;
  logic signed [17:0] v_i, v_q;
  logic               u_turn;
  logic [5:0]         shift;

  // LMS_STEP - PILOT_SHIFT is registered, and the floors are tested on the
  // sum rather than on its bit length, to keep the path from the energy into
  // the shift short; with a floor of 13 it held the unit to 96 MHz. LMS_STEP
  // changes only at a commit, where the specification allows either step.
  // E stays below 2^34 and |G|^2 at most 2^35, so 36 bits hold either.
  // Below the lower floor the length is never used, so it is found from the
  // bits above that floor alone.
  localparam int ENERGY_BITS = 36;
  localparam int LENGTH_FLOOR = ROTATE_FLOOR < PILOT_SHIFT ? ROTATE_FLOOR : PILOT_SHIFT;

  logic [5:0] lms_offset;

  // Two units take the same LMS_STEP, and without keep Yosys leaves one copy
  // of this register for both.
  (* keep *)
  always_ff @(posedge clk)
    lms_offset <= 6'(lms_step) - 6'(PILOT_SHIFT);

  function automatic logic [5:0] bit_length(logic [40:0] value);
    bit_length = '0;
    for (int b = 0; b < 41; b++)
      if (value[b])
        bit_length = 6'(b + 1);
  endfunction

  // The pilot pass issues six products per antenna and the update pass four,
  // one per cycle. An antenna's weight and pilot sum are read two cycles before
  // its first product and stay latched until its last one, so the reads of
  // the next antenna overlap the products of this one.
  logic [ANTENNA_BITS:0] latched_antenna;
  logic [2:0]            product_step;
  logic                  issuing;
  logic [2:0]            read_step;
  logic                  update_write;

  // Every pass forms (u_i v_i - u_q' v_q, u_q v_i + u_i v_q) with -u_q' held
  // as u_negative, and then v_i^2 + v_q^2:
  //
  //   pilot      u = conj(w)    v = p     G and E
  //   |G|^2                     v = G     E
  //   rotation   u = c          v = w     w c
  //   LMS        u = conj(e)    v = p     p conj(e)
  //
  // Each weight and G is then the second operand, which keeps that one within
  // 18 bits, and each operand comes from a few registers in a fixed order.
  logic [2:0] pattern_step;

  always_comb begin
    pattern_step = job_state == JOB_SOLVE ? (job_step == 4'd2 ? 3'd4 : 3'd5) : product_step;
    case (pattern_step)
      3'd0, 3'd3: operand_a = u_i;
      3'd1: operand_a = u_negative;
      3'd2: operand_a = u_q;
      3'd4: operand_a = 19'(v_i);
      default: operand_a = 19'(v_q);
    endcase
    operand_b = pattern_step[0] ? v_q : v_i;
    operand_target = TO_NONE;
    if (issuing && job_state == JOB_PILOT)
      operand_target = product_step < 3'd2 ? TO_G_I : product_step < 3'd4 ? TO_G_Q
                       : job_first ? TO_NONE : TO_ENERGY;
    if (issuing && job_state == JOB_UPDATE)
      operand_target = product_step < 3'd2 ? TO_T_I : TO_T_Q;
    // |G|^2 of a new finger goes into the energy sum, which its pilot pass left at zero
    if (job_state == JOB_SOLVE && (job_step == 4'd2 || job_step == 4'd3) && job_first)
      operand_target = TO_ENERGY;
  end

  // product, and the last-product flag that goes with it
  logic                       product_last;
  logic                       summed_last, rounded_last;

  // The antenna and weight of an update's last product are held from its
  // issue until the Q part's rounding. The next antenna's last product comes
  // four cycles later at the earliest, in the cycle of the I part's rounding,
  // so the Q part takes its own copy of both then.
  logic                       final_issue;
  logic [ANTENNA_BITS:0]      final_antenna, rounded_antenna;
  logic signed [17:0]         final_weight_i, final_weight_q, rounded_weight_q;

  assign final_issue = issuing && job_state == JOB_UPDATE && product_step == 3'd3;

  always_ff @(posedge clk) begin
    if (final_issue)
      {final_antenna, final_weight_i, final_weight_q} <= {latched_antenna, weight_i, weight_q};
    rounded_antenna <= final_antenna;
    rounded_weight_q <= final_weight_q;
  end

  // The 19 x 18 product is split at bit 17 of the first operand into two
  // partial products, which are registered before they are added, so that no
  // multiplier and adder share a cycle. Bits 16 to 0 of the low part are final
  // as they come.
  target_t               issue_target, part_target;
  logic                  issue_last, part_last;
  logic signed [35:0]    part_low;
  logic signed [20:0]    part_high;
  logic signed [17:0]    low_a, high_a;
  logic signed [35:0]    part_full [2];

  // the operand registers are the DSP blocks' inputs
  assign low_a = {1'b0, operand_a[16:0]};
  assign high_a = 18'($signed(operand_a[18:17]));

  xbar_mult u_low (.clk, .a(low_a), .b(operand_b), .p(part_full[0]));
  xbar_mult u_high (.clk, .a(high_a), .b(operand_b), .p(part_full[1]));

  assign part_low = part_full[0];
  assign part_high = 21'(part_full[1]);

  always_ff @(posedge clk) begin
    issue_target <= rst ? TO_NONE : operand_target;
    issue_last <= final_issue && !rst;

    part_target <= rst ? TO_NONE : issue_target;
    part_last <= issue_last && !rst;

    product <= {21'($signed(part_low[35:17])) + part_high, part_low[16:0]};
    product_target <= rst ? TO_NONE : part_target;
    product_last <= part_last && !rst;
    summed_last <= product_last && !rst;
    rounded_last <= summed_last && !rst;
  end

  // One rounding shifter serves G (by 16) and both parts of every new weight,
  // I a cycle before Q. It forms t = 2x >>> N and then (2w + 1 + t) >>> 1,
  // which is w + rnd(x, N); t is clamped to 23 bits, which still saturates.
  // The shift by whole bytes is registered, the rest follows in the next
  // cycle, because yosys maps a one-cycle shifter of this width as a full
  // multiplexer per bit at about twice the size. N never passes 38 (a 36-bit
  // length and an LMS offset of at most 2), so the last byte step takes every
  // N from 32 on.
  logic               shift_take_q, shift_solve;
  logic [5:0]         shift_amount;
  logic signed [38:0] shift_wide, shift_coarse;
  logic [2:0]         shift_fine;
  logic [7:0]         shift_fits;
  logic signed [29:0] shift_rest;
  logic signed [22:0] shift_part;
  logic signed [17:0] out_base;
  logic signed [23:0] out_sum;
  logic signed [17:0] out_i;

  always_comb begin
    shift_solve = job_state == JOB_SOLVE;
    shift_take_q = shift_solve ? job_step == 4'd1 : summed_last;
    shift_amount = shift_solve ? 6'(PILOT_SHIFT) : shift;
    shift_wide = 39'(shift_take_q ? sum_q : sum_i) <<< 1;
  end

  always_ff @(posedge clk) begin
    case (shift_amount[5:3])
      3'd0: shift_coarse <= shift_wide;
      3'd1: shift_coarse <= shift_wide >>> 8;
      3'd2: shift_coarse <= shift_wide >>> 16;
      3'd3: shift_coarse <= shift_wide >>> 24;
      default: shift_coarse <= shift_wide >>> 32;
    endcase
    shift_fine <= shift_amount[2:0];
  end

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      shift_fits[k] = 1'b1;
      for (int b = 22; b < 38; b++)
        if (b >= 22 + k && shift_coarse[b] != shift_coarse[38])
          shift_fits[k] = 1'b0;
    end
    shift_rest = shift_coarse[29:0] >>> shift_fine;
    shift_part = shift_fits[shift_fine] ? shift_rest[22:0] : {shift_coarse[38], {22{!shift_coarse[38]}}};
  end

  always_comb begin
    out_base = shift_solve || job_first ? 18'sd0 : rounded_last ? rounded_weight_q : final_weight_i;
    out_sum = 24'(({24'(out_base), 1'b1} + 25'(shift_part)) >>> 1);
    out_word = out_sum[23:17] == {7{out_sum[23]}} ? out_sum[17:0] : {out_sum[23], {17{!out_sum[23]}}};
  end

  always_ff @(posedge clk)
    if (summed_last)
      out_i <= out_word;

  // Each sum is cleared once the shifter has taken it: G after its rounding,
  // an antenna's I part with its last product and its Q part a cycle later.
  // The next antenna's products land only after that.
  logic job_take, clear_i, clear_q;

  assign job_take = ADAPT && job_state == JOB_IDLE && job_head != job_tail;
  assign clear_i = job_take || (job_state == JOB_SOLVE && job_step == 4'd2) || product_last;
  assign clear_q = job_take || (job_state == JOB_SOLVE && job_step == 4'd2) || summed_last;

  always_ff @(posedge clk) begin
    if (clear_i)
      sum_i <= '0;
    else if (product_target == TO_G_I || product_target == TO_T_I)
      sum_i <= sum_i + product;
    if (clear_q)
      sum_q <= '0;
    else if (product_target == TO_G_Q || product_target == TO_T_Q)
      sum_q <= sum_q + product;
    if (job_take)
      sum_e <= '0;
    else if (product_target == TO_ENERGY)
      sum_e <= sum_e + product;
  end

  assign update_write = rounded_last;

  // Operand fetch. A position is one group of a job's finger, its finished
  // pilot word and the weights of its two antennas, and a job reads its GAP
  // positions in its pilot pass and again in its update pass. A fetch reads
  // the pilot sums in a cycle in which the combiner holds no symbol and the
  // weights in the cycle after, which the combiner leaves free then as well.
  // It lands in the next registers and moves to the head registers, from
  // which the job takes it, once the head's position has been used by both
  // its antennas. Once a job has used its last position, the next job's first
  // two are fetched, from copy 0 because its finger state is not read yet. A
  // job that finds the record's weights in force fetches again from copy 1,
  // and a job whose position is missing waits at the latch.
  localparam int POSITIONS = 2 * GAP;
  localparam int POSITION_BITS = $clog2(POSITIONS + 1);

  logic [POSITION_BITS-1:0] fetch_count;
  logic                     words_done, fetch_issue, fetch_restart, fetch_flush, fetch_room, fetch_weights;
  logic [MACS-1:0][35:0]    weight_next, weight_head;
  logic                     head_valid, next_valid, operand_latch, operand_used;

  always_comb begin
    fetch_finger = words_done ? FINGER_BITS_'(job_next[JOB_BITS-1:9]) : job_finger;
    job_pilot_address = {fetch_finger, GROUP_BITS'(fetch_count)};
    fetch_room = words_done ? job_head != job_tail && fetch_count < POSITION_BITS'(2)
                            : fetch_count < POSITION_BITS'(POSITIONS);
    operand_latch = (job_state == JOB_PILOT || job_state == JOB_UPDATE) && read_step == 3'd1
                    && job_antenna != (ANTENNA_BITS+1)'(NA) && head_valid;
    operand_take = operand_latch && (job_state == JOB_PILOT || !job_first);
    operand_used = operand_latch && job_antenna[0];
    operand_shift = next_valid && (!head_valid || operand_used);
    fetch_copy = !words_done && job_loaded;
    fetch_restart = (operand_used && job_state == JOB_UPDATE && job_antenna == (ANTENNA_BITS+1)'(NA - 1))
                    || (job_state == JOB_CHECK && !held_start && job_seen.epoch != job_epoch);
    fetch_flush = fetch_restart || (job_state == JOB_CHECK && !held_start && job_seen.latest == 2'd2);
    fetch_issue = ADAPT && !held && !fetch_flush && fetch_room && !fetch_landing && !fetch_weights
                  && (!next_valid || operand_shift);
    adapt_word = weight_head[int'(job_antenna) % MACS];
  end

  always_ff @(posedge clk)
    if (rst || fetch_flush) begin
      fetch_count <= '0;
      fetch_landing <= 1'b0;
      fetch_weights <= 1'b0;
      head_valid <= 1'b0;
      next_valid <= 1'b0;
    end else begin
      fetch_count <= fetch_count + POSITION_BITS'(fetch_issue);
      fetch_landing <= fetch_issue;
      fetch_weights <= fetch_landing;
      head_valid <= operand_shift || (head_valid && !operand_used);
      next_valid <= fetch_weights || (next_valid && !operand_shift);
    end

  always_ff @(posedge clk) begin
    if (fetch_weights)
      weight_next <= weight_word;
    if (operand_shift)
      weight_head <= weight_next;
  end

  always_ff @(posedge clk)
    if (rst)
      words_done <= 1'b1;
    else if (job_take)
      words_done <= 1'b0;
    else if (fetch_restart)
      words_done <= 1'b1;

`ifndef SYNTHESIS
  always @(posedge clk) begin
    if (!rst && fetch_issue && held)
      $error("finger_unit: adaptation read of the pilot sums met a combiner read");
    if (!rst && fetch_landing && valid1)
      $error("finger_unit: adaptation read of the weights met a combiner read");
  end

  for (genvar m = 0; m < MACS; m++) begin : weight_check
    always @(posedge clk)
      if (!rst && ADAPT && operand_latch && int'(job_antenna) % MACS == m
          && adapt_word != weight_bank[m].store[{1'b1, job_finger, job_loaded, GROUP_BITS'(int'(job_antenna) / MACS)}])
        $error("finger_unit: adaptation took a stale or missing weight");
  end
`endif

  always_ff @(posedge clk)
    if (rst) begin
      job_state <= JOB_IDLE;
      job_head <= '0;
      issuing <= 1'b0;
    end else begin
      logic [2:0] period;
      logic [5:0] length;
      u_turn <= 1'b0;
      period = job_state == JOB_PILOT ? 3'd6 : 3'd4;
      case (job_state)
        JOB_IDLE:
          if (job_take) begin
            job_finger <= FINGER_BITS_'(job_next[JOB_BITS-1:9]);
            job_symbol <= job_next[8:1];
            job_epoch <= job_next[0];
            job_loaded <= 1'b0;
            job_head <= job_head + 1'b1;
            job_state <= JOB_CHECK;
          end

        // the finger's state is read from the registered finger, not through
        // the queue, to keep the queue's read off the state's read-modify-write
        JOB_CHECK:
          if (!held_start) begin
            job_first <= !job_seen.joined && !(job_seen.next && job_seen.next_join);
            job_loaded <= job_seen.latest == 2'd2;
            job_target <= job_seen.latest == 2'd0;
            job_state <= job_seen.epoch == job_epoch ? JOB_PILOT : JOB_IDLE;
            job_antenna <= '0;
            read_step <= '0;
            issuing <= 1'b0;
          end

        // both passes: read at step 0 of a period, latch at step 1, and issue
        // the antenna's products from step 2 on
        JOB_PILOT, JOB_UPDATE: begin
          if (!(read_step == 3'd1 && job_antenna != (ANTENNA_BITS+1)'(NA) && !head_valid))
            read_step <= read_step == period - 3'd1 ? 3'd0 : read_step + 3'd1;
          // A weight just loaded becomes conj(w), with w_q kept as
          // u_negative, a cycle later, which is when u_negative is first
          // used; u_q is first used two cycles later. The update pass's u is
          // turned the same way once, after the solve.
          if (u_turn) begin
            if (job_state == JOB_PILOT) begin
              u_q <= -u_q;
              u_negative <= u_q;
            end else
              u_negative <= -u_q;
          end
          if (operand_latch) begin
            {weight_q, weight_i} <= adapt_word;
            if (job_state == JOB_PILOT) begin
              u_i <= 19'($signed(adapt_word[17:0]));
              u_q <= 19'($signed(adapt_word[35:18]));
              u_turn <= 1'b1;
            end
            if (job_state == JOB_UPDATE && job_first) begin
              v_i <= $signed(adapt_word[17:0]);
              v_q <= $signed(adapt_word[35:18]);
            end else begin
              v_i <= 18'($signed(pilot_final_word[int'(job_antenna) % MACS][2*PILOT_SUM_BITS-1:PILOT_SUM_BITS]));
              v_q <= 18'($signed(pilot_final_word[int'(job_antenna) % MACS][PILOT_SUM_BITS-1:0]));
            end
            latched_antenna <= job_antenna;
            job_antenna <= job_antenna + 1'b1;
            issuing <= 1'b1;
            product_step <= '0;
          end else if (issuing) begin
            product_step <= product_step + 3'd1;
            if (product_step == period - 3'd1)
              issuing <= 1'b0;
          end
          if (job_state == JOB_PILOT && !issuing && job_antenna == (ANTENNA_BITS+1)'(NA)
              && read_step == 3'd2) begin
            job_state <= JOB_SOLVE;
            job_step <= '0;
          end
          if (job_state == JOB_UPDATE && rounded_last
              && rounded_antenna == (ANTENNA_BITS+1)'(NA - 1))
            job_state <= JOB_POST;
        end

        // G, then |G|^2 and the rotation factor, or the LMS error, and the shift
        JOB_SOLVE: begin
          job_step <= job_step + 4'd1;
          case (job_step)
            4'd1: v_i <= out_word;
            4'd2: v_q <= out_word;
            4'd7: begin
              length = 6'(LENGTH_FLOOR) + bit_length(41'(sum_e[ENERGY_BITS-1:LENGTH_FLOOR]));
              if (job_first) begin
                u_i <= 19'(v_i) + 19'(v_q);
                u_q <= 19'(v_q) - 19'(v_i);
                u_turn <= 1'b1;
                shift <= (ROTATE_FLOOR > LENGTH_FLOOR && sum_e[ENERGY_BITS-1:ROTATE_FLOOR] == '0
                          ? 6'(ROTATE_FLOOR) : length) - 6'(REFERENCE_BITS);
              end else begin
                u_i <= 19'(1 << REFERENCE_BITS) - 19'(v_i);
                u_q <= 19'(v_q) - 19'(1 << REFERENCE_BITS);
                u_turn <= 1'b1;
                shift <= (PILOT_SHIFT > LENGTH_FLOOR && sum_e[ENERGY_BITS-1:PILOT_SHIFT] == '0
                          ? 6'(PILOT_SHIFT) : length) + lms_offset;
              end
              job_state <= JOB_UPDATE;
              job_antenna <= '0;
              read_step <= '0;
              issuing <= 1'b0;
            end
            default: ;
          endcase
        end

        JOB_POST:
          if (!held_start)
            job_state <= JOB_IDLE;

        default: job_state <= JOB_IDLE;
      endcase
    end

  // the new weights go to the target bank of both copies
  assign job_post = job_state == JOB_POST && !held_start;
  assign done_seen = state_word;

  always_comb begin
    done_kept = done_seen;
    done_kept.latest = {1'b0, job_target};
    if (!done_seen.next) begin
      done_kept.next = 1'b1;
      done_kept.next_bank = job_target;
      done_kept.next_join = job_first;
      done_kept.next_symbol = job_symbol + 8'd17;
    end else begin
      done_kept.later = 1'b1;
      done_kept.later_bank = job_target;
      done_kept.later_symbol = job_symbol + 8'd17;
    end
  end

  // state writes: the combiner's first cycle, otherwise the job's finish
  logic                    state_write, job_write;
  logic [FINGER_BITS_-1:0] state_write_address;
  finger_state_t           state_write_data;

  assign job_write = ADAPT && job_post && done_seen.epoch == job_epoch;
  assign state_write = (ADAPT && held_start) || job_write;
  assign state_write_address = held_start ? held_finger : job_finger;
  assign state_write_data = held_start ? kept : done_kept;
  assign state_word = finger_state[job_finger];

  always_ff @(posedge clk)
    if (state_write)
      finger_state[state_write_address] <= state_write_data;

  always_ff @(posedge clk)
    if (reset_sweep || state_write)
      rotation_due[reset_sweep ? sweep_finger : state_write_address]
        <= !reset_sweep && state_write_data.latest == 2'd2;

  // The combiner's copy is read a cycle before its own write. Captures are GAP
  // cycles apart, so only a job can write in the capture cycle, and a job's
  // write of the captured finger is forwarded. Each lane reads its 16 fingers
  // at its own slot. The lane is chosen from the finishes and waiting drops
  // alone, without the combiner's count, because a capture takes the finishing
  // group if there is one and otherwise the first waiting drop.
  finger_state_t [LANES-1:0] lane_state;
  logic [LANE_BITS-1:0]      read_lane;
  logic [FINGER_BITS_-1:0]   read_finger;

  always_comb begin
    read_lane = finish_lane;
    if (!finishing)
      for (int l = LANES - 1; l >= 0; l--)
        if (drop_waiting[l])
          read_lane = LANE_BITS'(l);
    read_finger = FINGER_BITS_'(16 * int'(read_lane) + int'(lane_captured_slot[read_lane]));
  end

  for (genvar l = 0; l < LANES; l++) begin : state_lane
    finger_state_t copy [16];

    always_ff @(posedge clk)
      if (state_write && int'(state_write_address) / 16 == l)
        copy[state_write_address[3:0]] <= state_write_data;

    assign lane_state[l] = copy[lane_captured_slot[l]];
  end

  always_ff @(posedge clk)
    if (job_write && job_finger == read_finger)
      captured_state <= done_kept;
    else
      captured_state <= lane_state[read_lane];

  // Weight writes. A new weight goes to the combiner's target bank a cycle after
  // its rounding and to copy 0 a cycle later, from registers, because both sit
  // in one memory; the next antenna's weight follows four cycles later in the
  // other memory. Records write copy 1 in the cycles left over.
  logic                     update_bank, update_copy, update_target;
  logic [ANTENNA_BITS:0]    update_antenna;
  logic [FINGER_BITS_-1:0]  update_finger;
  logic [35:0]              update_data;

  always_ff @(posedge clk) begin
    update_bank <= ADAPT && update_write && !rst;
    update_copy <= update_bank && !rst;
    if (update_write)
      {update_data, update_antenna, update_finger, update_target}
        <= {out_word, out_i, rounded_antenna, job_finger, job_target};
  end

  always_comb begin
    weight_write = '0;
    weight_write_address = '0;
    weight_write_data = '0;
    record_write = record_state == RECORD_WEIGHTS && !update_bank && !update_copy;
    if (update_bank || update_copy) begin
      weight_write[int'(update_antenna) % MACS] = 1'b1;
      weight_write_address = {update_copy, update_finger, update_target && !update_copy,
                              GROUP_BITS'(int'(update_antenna) / MACS)};
      weight_write_data = update_data;
    end else if (record_write) begin
      weight_write[int'(record_antenna) % MACS] = 1'b1;
      weight_write_address = {ADAPT == 1'b1, record_finger, ADAPT || record_bank,
                              GROUP_BITS'(int'(record_antenna) / MACS)};
      weight_write_data = loaded_weight(record_weights[20 * int'(record_antenna) +: 20]);
    end
  end

  // User sums by slot: read, add, write back; a sent slot is cleared. An
  // entry is cleared to 2^9 rather than zero, so that the soft symbol's
  // rounding is a plain shift, and no sum comes near the 36-bit limit. The read
  // is registered once more in the fabric, so a write two cycles before the
  // add can be missing from it. A dropped symbol adds nothing, and a send never
  // meets an add on its entry. Where a user's fingers share one lane, two adds
  // to one entry are then at least a round apart, because a lane finishes one
  // symbol a round. Otherwise they are at least GAP cycles apart, and that
  // write is forwarded when GAP is 2.
  localparam bit SUM_FORWARD = GAP < 3 && 16 % FPU != 0;
  localparam int SUM_DEPTH = USERS * SUM_SLOTS;
  localparam int SUM_ADDRESS = USER_BITS + SLOT_BITS;

  // Up to 256 entries, I and Q are two words of SUM_BITS, read and written in
  // consecutive cycles, because 512 words of 36 bits are one block and 256 of
  // 72 bits are two. A deeper memory uses the narrower block shapes, in which
  // both layouts take the same blocks, so it keeps I and Q in one word.
  localparam int SUM_PARTS = SUM_DEPTH <= 256 ? 2 : 1;
  localparam int SUM_WORD = 2 * SUM_BITS / SUM_PARTS;
  localparam int WORD_ADDRESS = SUM_ADDRESS + SUM_PARTS - 1;
  localparam logic [SUM_BITS-1:0] SUM_BIAS = SUM_BITS'(1) << (SYMBOL_SHIFT - 1);

  function automatic logic [WORD_ADDRESS-1:0] word_address(logic [SUM_ADDRESS-1:0] entry, logic part);
    return WORD_ADDRESS'({entry, part} >> (2 - SUM_PARTS));
  endfunction

  logic [SUM_WORD-1:0]     sums [SUM_DEPTH * SUM_PARTS];
  logic [SUM_WORD-1:0]     sum_raw, sum_read, sum_now;
  logic [SUM_ADDRESS-1:0]  sum_read_address, sum_entry, address4, address5;
  logic                    second, part4, part5, send_start;
  logic [WORD_ADDRESS-1:0] sum_word_address, sum_write_address;
  logic [SUM_WORD-1:0]     sum_write_data;
  logic                    sum_write;
  logic                    add4, send4, add5, send5;
  logic signed [SUM_BITS-1:0] add_i4, add_q4;
  logic [SUM_WORD-1:0]     add_word5;
  logic [WORD_ADDRESS-1:0] sweep_address;
  logic [1:0]              written;
  logic [1:0][WORD_ADDRESS-1:0] written_address;
  logic [1:0][SUM_WORD-1:0]     written_data;

  // emission schedule: user (round mod 16) * USERS / 16, once per 16 rounds
  logic                 send_pending;
  logic [USER_BITS-1:0] send_user, send_user4, send_user5;
  logic [26:0]          send_slot, send_slot4, send_slot5;
  logic                 send_due;
  logic [USER_BITS-1:0] due_user;
  logic [30:0]          due_slot_round;

  always_comb begin
    due_user = USER_BITS'(round_now[3:0] >> (4 - USER_BITS));
    send_due = running && position == 4'd0 && user_valid[due_user]
               && (USERS == 16 || !round_now[0]);
    due_slot_round = round_now - {27'(LATENCY), chip_offset[due_user][3:0]};
  end

  assign sum_read_address = valid3 ? {user3, symbol3[SLOT_BITS-1:0]}
                                   : {send_user, send_slot[SLOT_BITS-1:0]};

  // The Q word of an access takes the port in the cycle after its I word. A
  // send therefore starts only where no add follows in the next cycle, and
  // adds never meet a Q word because they are GAP cycles apart.
  assign second = SUM_PARTS == 2 && (add4 || send4) && !part4;
  assign sum_entry = second ? address4 : sum_read_address;
  assign sum_word_address = word_address(sum_entry, second);
  assign send_start = send_pending && !valid3 && !second && !send_due
                      && !(SUM_PARTS == 2 && valid_pair && last_pair && active_pair);

`ifndef SYNTHESIS
  always @(posedge clk) begin
    if (!rst && valid3 && second)
      $error("finger_unit: user-sum add issued on the Q word of another access");
    if (!rst && !SUM_FORWARD && add5 && written[1] && written_address[1] == word_address(address5, part5))
      $error("finger_unit: user-sum add read an entry written two cycles before");
  end
`endif

  always_ff @(posedge clk)
    if (rst) begin
      send_pending <= 1'b0;
      sweep_done <= 1'b0;
      sweep_address <= '0;
      add4 <= 1'b0;
      send4 <= 1'b0;
      add5 <= 1'b0;
      send5 <= 1'b0;
      written <= '0;
    end else begin
      if (!sweep_done) begin
        sweep_address <= sweep_address + 1'b1;
        if (&sweep_address)
          sweep_done <= 1'b1;
      end
      if (send_due) begin
        send_pending <= 1'b1;
        send_user <= due_user;
        send_slot <= 27'(due_slot_round >> 4);
      end else if (send_start)
        send_pending <= 1'b0;
      add4 <= second ? add4 : valid3;
      send4 <= second ? send4 : send_start;
      add5 <= add4;
      send5 <= send4;
      written <= {written[0], sum_write && sweep_done};
    end

  always_ff @(posedge clk) begin
    address4 <= sum_entry;
    part4 <= second;
    if (!second) begin
      add_i4 <= SUM_BITS'(finger_i);
      add_q4 <= SUM_BITS'(finger_q);
    end
    send_user4 <= send_user;
    send_slot4 <= send_slot;
    address5 <= address4;
    part5 <= part4;
    add_word5 <= SUM_WORD'({add_i4, add_q4} >> (SUM_PARTS == 2 && !part4 ? SUM_BITS : 0));
    send_user5 <= send_user4;
    send_slot5 <= send_slot4;
    sum_raw <= sums[sum_word_address];
    sum_read <= sum_raw;
    written_address <= {written_address[0], sum_write_address};
    written_data <= {written_data[0], sum_write_data};
  end

  always_comb begin
    sum_now = sum_read;
    if (SUM_FORWARD && written[1] && written_address[1] == word_address(address5, part5))
      sum_now = written_data[1];
    sum_write = !sweep_done || add5 || send5;
    sum_write_address = !sweep_done ? sweep_address : word_address(address5, part5);
    sum_write_data = {(2 / SUM_PARTS){SUM_BIAS}};
    if (sweep_done && add5)
      for (int k = 0; k < 2 / SUM_PARTS; k++)
        sum_write_data[SUM_BITS * k +: SUM_BITS] = SUM_BITS'($signed(sum_now[SUM_BITS * k +: SUM_BITS])
                                                             + $signed(add_word5[SUM_BITS * k +: SUM_BITS]));
  end

  always_ff @(posedge clk)
    if (sum_write)
      sums[sum_write_address] <= sum_write_data;

  // soft symbol: sat16((sum + 2^9) >>> 10), the 2^9 already in the entry
  function automatic logic [15:0] soft_round(logic signed [SUM_BITS-1:0] sum);
    logic signed [SUM_BITS-SYMBOL_SHIFT-1:0] rounded;
    rounded = sum[SUM_BITS-1:SYMBOL_SHIFT];
    if (rounded[SUM_BITS-SYMBOL_SHIFT-1:15] == {(SUM_BITS-SYMBOL_SHIFT-15){rounded[15]}})
      return rounded[15:0];
    return {rounded[SUM_BITS-SYMBOL_SHIFT-1], {15{!rounded[SUM_BITS-SYMBOL_SHIFT-1]}}};
  endfunction

  logic                  send6;
  logic [USER_BITS-1:0]  send_user6;
  logic [26:0]           send_slot6;
  logic [2*SUM_BITS-1:0] sent_sum;

  // the I word of a split entry waits in sent_sum for its Q word
  always_ff @(posedge clk) begin
    send6 <= send5 && (SUM_PARTS == 1 || part5) && !rst;
    send_user6 <= send_user5;
    send_slot6 <= send_slot5;
    sent_sum <= (2*SUM_BITS)'({sent_sum, sum_now});
    soft_valid <= send6 && !rst;
    soft_user <= 6'(FIRST_USER + int'(send_user6));
    soft_slot <= send_slot6;
    soft_i <= soft_round($signed(sent_sum[2*SUM_BITS-1:SUM_BITS]));
    soft_q <= soft_round($signed(sent_sum[SUM_BITS-1:0]));
  end

endmodule
