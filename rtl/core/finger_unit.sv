// Finger unit: 8 users of 8 antennas (A) or 16 users of 4 antennas (B), with
// FINGERS_PER_USER slots each. It takes one sampling instant per FIFO word and
// runs a round of 16 cycles for every two samples, in which each lane visits its
// 16 finger slots once. The combiner captures one finished finger symbol at a
// time, weights it antenna by antenna on one complex multiplier and adds the
// result into the user's sum for that slot. Each user's sum is sent a fixed
// number of slots after its delay-0 symbol, when every delay has finished it.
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

  // finger samples, one sampling instant of all eight antennas per word
  input  logic         sample_valid,
  output logic         sample_ready,
  input  logic [31:0]  sample_time,
  input  logic [159:0] sample_data,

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

  output logic         sample_gap,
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
  localparam int SUM_BITS = 40;

  localparam logic [15:0] CHIPS_PER_FRAME_16 = 16'(CHIPS_PER_FRAME);

  // sample queue, two words of this unit's antennas
  logic [1:0]              queue_count;
  logic [1:0][31:0]        queue_time;
  logic [1:0][NA-1:0][21:0] queue_data;
  logic [NA-1:0][21:0]     sample_pairs;
  logic                    queue_push, queue_pop2, queue_pop1;

  assign sample_ready = queue_count != 2'd2;
  assign queue_push = sample_valid && sample_ready;

  always_ff @(posedge clk)
    if (rst)
      queue_count <= '0;
    else begin
      if (queue_pop2)
        queue_count <= queue_push ? 2'd1 : 2'd0;
      else if (queue_pop1)
        queue_count <= queue_count - 2'd1 + 2'(queue_push);
      else
        queue_count <= queue_count + 2'(queue_push);
    end

  // each sample as I + Q and I - Q, which the lanes select by chip
  always_comb
    for (int a = 0; a < NA; a++) begin
      logic signed [9:0] part_i, part_q;
      {part_i, part_q} = sample_data[20 * (FIRST_ANTENNA + a) +: 20];
      sample_pairs[a] = {11'(part_i) + 11'(part_q), 11'(part_i) - 11'(part_q)};
    end

  always_ff @(posedge clk) begin
    logic [1:0] at;
    at = queue_pop2 ? 2'd0 : queue_pop1 ? queue_count - 2'd1 : queue_count;
    if (queue_pop1 && queue_count == 2'd2) begin
      queue_time[0] <= queue_time[1];
      queue_data[0] <= queue_data[1];
    end
    if (queue_push) begin
      queue_time[at[0]] <= sample_time;
      queue_data[at[0]] <= sample_pairs;
    end
  end

  // round engine: prime on an even sample, reduce its round number modulo a
  // frame of chips, then run a round per two samples
  typedef enum logic [1:0] {PRIME, REDUCE, READY} prime_state_t;

  prime_state_t prime_state;
  logic [30:0] round_now;
  logic [15:0] frame_chip;
  logic [16:0] remainder;
  logic [4:0]  reduce_bit;
  logic        running;
  logic [3:0]  position;
  logic [31:0] window_time;
  logic [2:0][NA-1:0][21:0] window;
  logic        sweep_done;
  logic        start_round, end_round;

  assign end_round = running && position == 4'd15;
  assign start_round = prime_state == READY && sweep_done && queue_count == 2'd2
                       && (!running || end_round);
  assign queue_pop1 = prime_state == PRIME && queue_count != 2'd0;
  assign queue_pop2 = running && position == 4'd4;

  function automatic logic [15:0] chip_step(logic [15:0] chip);
    return chip == CHIPS_PER_FRAME_16 - 16'd1 ? 16'd0 : chip + 16'd1;
  endfunction

  always_ff @(posedge clk)
    if (rst) begin
      prime_state <= PRIME;
      running <= 1'b0;
      position <= '0;
      sample_gap <= 1'b0;
    end else begin
      case (prime_state)
        PRIME:
          if (queue_count != 2'd0 && !queue_time[0][0]) begin
            prime_state <= REDUCE;
            window[2] <= queue_data[0];
            window_time <= queue_time[0];
            round_now <= queue_time[0][31:1];
            remainder <= '0;
            reduce_bit <= 5'd30;
          end
        REDUCE: begin
          logic [16:0] doubled, reduced;
          doubled = {remainder[15:0], round_now[reduce_bit]};
          reduced = doubled >= 17'(CHIPS_PER_FRAME) ? doubled - 17'(CHIPS_PER_FRAME) : doubled;
          remainder <= reduced;
          reduce_bit <= reduce_bit - 5'd1;
          if (reduce_bit == 5'd0) begin
            prime_state <= READY;
            frame_chip <= reduced[15:0];
          end
        end
        READY: ;
        default: prime_state <= PRIME;
      endcase

      if (start_round) begin
        running <= 1'b1;
        position <= '0;
      end else if (running) begin
        position <= position + 4'd1;
        if (end_round)
          running <= 1'b0;
      end
      if (end_round) begin
        round_now <= round_now + 31'd1;
        frame_chip <= chip_step(frame_chip);
      end

      // the two new samples replace the window once the last slot is past it
      if (queue_pop2) begin
        window <= {queue_data[1], queue_data[0], window[2]};
        window_time <= queue_time[1];
        if (queue_time[0] != window_time + 32'd1 || queue_time[1] != window_time + 32'd2)
          sample_gap <= 1'b1;
      end
    end

  // user table
  logic [USERS-1:0]       user_valid;
  logic [23:0]            code_table [USERS];
  logic [USERS-1:0][15:0] chip_offset;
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
      user_odd[user_here] <= user_offset[0];
    end
  end

  // code loader: steps a user's generators from chip 0 of its frame until it
  // stands at the user's chip of the round, where each lane of the user takes it
  `include "code_jump.svh"

  localparam logic [24:0] SHIFT_X_MASK = CODE_SHIFT_X[0];
  localparam logic [24:0] SHIFT_Y_MASK = 25'h0020050;

  logic                 loader_busy;
  logic [USER_BITS-1:0] loader_user;
  logic [24:0]          loader_x, loader_y;
  logic                 loader_c2;
  logic [15:0]          loader_chip, loader_target;
  logic [LANES-1:0]     loader_taken, loader_lanes, loader_done_lanes;
  logic [USER_BITS-1:0] next_load;
  logic                 any_load;

  function automatic logic [15:0] frame_distance(logic [15:0] now, logic [15:0] offset);
    logic signed [17:0] n;
    n = 18'(now) - 18'(offset);
    if (n < 0)
      n = n + 18'sd50000;
    return n[15:0];
  endfunction

  function automatic logic lane_has_user(int lane, int user);
    return user * FPU < 16 * lane + 16 && user * FPU + FPU > 16 * lane;
  endfunction

  always_comb begin
    any_load = 1'b0;
    next_load = '0;
    for (int u = USERS - 1; u >= 0; u--)
      if (needs_load[u]) begin
        any_load = 1'b1;
        next_load = USER_BITS'(u);
      end
    for (int l = 0; l < LANES; l++)
      loader_lanes[l] = 1'b0;
    for (int l = 0; l < LANES; l++)
      for (int u = 0; u < USERS; u++)
        if (lane_has_user(l, u) && loader_user == USER_BITS'(u))
          loader_lanes[l] = 1'b1;
  end

  // The loader holds at the user's chip of the round, and at a round's last
  // position already at the next round's, so that it steps as the round ends.
  // The target is taken a cycle ahead to keep the comparison off the round's
  // position decode.
  always_ff @(posedge clk)
    loader_target <= frame_distance(running && position >= 4'd14 ? chip_step(frame_chip) : frame_chip,
                                    chip_offset[loader_user]);

  always_ff @(posedge clk)
    if (rst) begin
      loader_busy <= 1'b0;
      needs_load <= '0;
      loader_user <= '0;
    end else begin
      if (user_mine)
        needs_load[user_here] <= 1'b1;
      if (!loader_busy) begin
        if (any_load && prime_state == READY) begin
          loader_busy <= 1'b1;
          loader_user <= next_load;
          loader_x <= {1'b1, code_table[next_load]};
          loader_y <= 25'h1ffffff;
          loader_c2 <= 1'b0;
          loader_chip <= '0;
          loader_done_lanes <= '0;
          if (!(user_mine && user_here == next_load))
            needs_load[next_load] <= 1'b0;
        end
      end else begin
        loader_done_lanes <= loader_done_lanes | loader_taken;
        if ((loader_done_lanes | loader_taken) == loader_lanes || (user_mine && user_here == loader_user))
          loader_busy <= 1'b0;
        else if (loader_chip != loader_target) begin
          logic z2;
          z2 = loader_chip[0] ? loader_c2 : (^(SHIFT_X_MASK & loader_x) ^ ^(SHIFT_Y_MASK & loader_y));
          if (loader_chip == CHIPS_PER_FRAME_16 - 16'd1) begin
            loader_x <= {1'b1, code_table[loader_user]};
            loader_y <= 25'h1ffffff;
            loader_chip <= '0;
          end else begin
            loader_x <= {loader_x[3] ^ loader_x[0], loader_x[24:1]};
            loader_y <= {loader_y[3] ^ loader_y[2] ^ loader_y[1] ^ loader_y[0], loader_y[24:1]};
            loader_chip <= loader_chip + 16'd1;
          end
          loader_c2 <= z2;
        end
      end
    end

  // records: find the finger's lane and slot and the round of the slot's
  // delay-0 chip 0, wait for the slot's visit, then write an assignment's weights
  typedef enum logic [1:0] {RECORD_IDLE, RECORD_INJECT, RECORD_WEIGHTS} record_state_t;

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
  logic [31:0]          record_ahead;

  assign record_ready = record_state == RECORD_IDLE;
  assign record_mine = record.user >= 6'(FIRST_USER) && 7'(record.user) < 7'(FIRST_USER + USERS)
                       && record.action != FINGER_NONE && 32'(record.slot) < 32'(FPU);
  assign record_user = USER_BITS'(record.user - 6'(FIRST_USER));

  // first slot with T at or after the effect time, T = 32 s + (o mod 32)
  assign record_ahead = record.effect_time - 32'({chip_offset[record_user][3:0], user_odd[record_user]})
                        + 32'd31;

  always_ff @(posedge clk)
    if (rst)
      record_state <= RECORD_IDLE;
    else
      case (record_state)
        RECORD_IDLE:
          if (record_valid && record_mine) begin
            record_state <= RECORD_INJECT;
            record_finger <= FINGER_BITS_'(int'(record_user) * FPU + int'(record.slot));
            record_kind <= record.action == FINGER_ASSIGNED ? 2'd0
                           : record.action == FINGER_KEPT ? 2'd1 : 2'd2;
            record_delay <= record.delay;
            record_start <= {record_ahead[20:5], chip_offset[record_user][3:0]};
            record_weights <= record.weights;
          end
        RECORD_INJECT:
          if (|inject_done) begin
            record_bank <= |(inject_done & inject_bank);
            record_antenna <= '0;
            record_state <= record_kind == 2'd0 ? RECORD_WEIGHTS : RECORD_IDLE;
          end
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
  // lane gives the assignment; with ADAPT the adaptation writes both banks, and
  // its own copy keeps the record's weights as a third bank.
  localparam int WEIGHT_DEPTH = 2 ** (FINGER_BITS_ + 1 + GROUP_BITS);
  localparam int ADAPT_DEPTH = 2 ** (FINGER_BITS_ + 1 + $clog2(NA));

  logic [MACS-1:0]      weight_write;
  logic [FINGER_BITS_+GROUP_BITS:0] weight_write_address;
  logic [MACS-1:0][35:0] weight_write_data;
  logic [FINGER_BITS_+GROUP_BITS:0] weight_read_address;
  logic [MACS-1:0][35:0] weight_word;

  function automatic logic [35:0] loaded_weight(logic [19:0] pair);
    return {{2{pair[19]}}, pair[19:10], 6'd0, {2{pair[9]}}, pair[9:0], 6'd0};
  endfunction

  for (genvar m = 0; m < MACS; m++) begin : weight_bank
    logic [35:0] store [WEIGHT_DEPTH];

    always_ff @(posedge clk) begin
      if (weight_write[m])
        store[weight_write_address] <= weight_write_data[m];
      weight_word[m] <= store[weight_read_address];
    end
  end

  logic                 adapt_write;
  logic [FINGER_BITS_+$clog2(NA):0] adapt_write_address, adapt_read_address;
  logic [35:0]          adapt_write_data, adapt_word;

  if (ADAPT) begin : adapt_weights
    logic [35:0] store [ADAPT_DEPTH];

    always_ff @(posedge clk) begin
      if (adapt_write)
        store[adapt_write_address] <= adapt_write_data;
      adapt_word <= store[adapt_read_address];
    end
  end else begin : no_adapt_weights
    assign adapt_word = '0;
  end

  // Capture: a finished symbol waits in its lane until the combiner is free at
  // the slot's visit, which comes every round. With two multiplier lanes the
  // combiner is at most 75% busy, so every symbol is taken within its 16 rounds;
  // a lane flags a symbol that was overwritten untaken.
  logic [LANES-1:0] lane_fresh, capture_grant;
  logic             combiner_free;
  logic [$clog2(LANES+1)-1:0] first_lane;

  // the lane checked first moves on by one every round
  always_ff @(posedge clk)
    if (rst)
      first_lane <= '0;
    else if (end_round)
      first_lane <= int'(first_lane) == LANES - 1 ? '0 : first_lane + 1'b1;

  always_comb begin
    capture_grant = '0;
    for (int n = 0; n < LANES; n++) begin
      int l;
      l = (int'(first_lane) + n) % LANES;
      if (combiner_free && lane_fresh[l] && capture_grant == '0)
        capture_grant[l] = 1'b1;
    end
  end

  // lanes
  logic [LANES-1:0]              lane_captured, lane_lost;
  logic [LANES-1:0][3:0]         lane_captured_slot;
  logic [LANES-1:0][7:0]         lane_captured_symbol;
  logic [LANES-1:0]              lane_captured_bank;
  logic [LANES-1:0][3:0]         lane_captured_flags;
  logic [LANES-1:0][NA-1:0][63:0] lane_captured_data;

  for (genvar l = 0; l < LANES; l++) begin : lane
    localparam int FIRST = (16 * l) / FPU;
    logic       write_here, load_here;
    logic [1:0] write_local, load_local;

    always_comb begin
      write_here = 1'b0;
      write_local = '0;
      for (int u = 0; u < USERS; u++)
        if (lane_has_user(l, u) && user_here == USER_BITS'(u)) begin
          write_here = user_mine;
          write_local = 2'(u - FIRST);
        end
      load_here = loader_busy && loader_lanes[l] && !loader_done_lanes[l];
      load_local = 2'(int'(loader_user) - FIRST);
    end

    finger_lane #(.VARIANT(VARIANT), .LANE(l), .FPU(FPU), .ADAPT(ADAPT)) u_lane (
      .clk, .rst,
      .run              (running),
      .position,
      .round            (round_now),
      .frame_chip,
      .window,
      .user_write       (write_here),
      .user_local       (write_local),
      .user_chip_offset (user_offset[16:1]),
      .user_odd         (user_offset[0]),
      .loader_busy      (load_here),
      .loader_local     (load_local),
      .loader_chip,
      .loader_x,
      .loader_y,
      .loader_c2,
      .loader_code      (code_table[loader_user]),
      .loader_taken     (loader_taken[l]),
      .inject           (record_state == RECORD_INJECT && 32'(record_finger) / 16 == l),
      .inject_slot      (record_finger[3:0]),
      .inject_kind      (record_kind),
      .inject_delay     (record_delay),
      .inject_start     (record_start),
      .inject_done      (inject_done[l]),
      .inject_bank      (inject_bank[l]),
      .fresh            (lane_fresh[l]),
      .capture          (capture_grant[l]),
      .lost             (lane_lost[l]),
      .captured         (lane_captured[l]),
      .captured_slot    (lane_captured_slot[l]),
      .captured_symbol  (lane_captured_symbol[l]),
      .captured_bank    (lane_captured_bank[l]),
      .captured_flags   (lane_captured_flags[l]),
      .captured_data    (lane_captured_data[l])
    );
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

  // One read port serves the combiner in a symbol's first cycle and the job's
  // start and finish in the other cycles, so the state fits distributed RAM.
  finger_state_t finger_state [2 ** FINGER_BITS_];
  finger_state_t state_word;
  logic [FINGER_BITS_-1:0] state_address;

  localparam int JOB_BITS = FINGER_BITS_ + 9;
  localparam int ANTENNA_BITS = $clog2(NA);

  logic [FINGER_BITS_-1:0]  job_finger;
  logic [ANTENNA_BITS:0]    job_antenna;
  logic [FINGER_BITS_+GROUP_BITS-1:0] job_pilot_address;

  // capture: pick the lane and hold the symbol; the finger's state is read and
  // written in the symbol's first cycle of the combiner, from registers
  logic                    capturing;
  logic [FINGER_BITS_-1:0] capture_finger;
  logic [7:0]              capture_symbol;
  logic                    capture_bank;
  logic [3:0]              capture_flags;
  logic [NA-1:0][63:0]     capture_data;

  // the grant is one-hot, so the lane number alone selects the symbol
  localparam int LANE_BITS = LANES > 1 ? $clog2(LANES) : 1;

  logic [LANE_BITS-1:0] capture_lane;

  always_comb begin
    capturing = |lane_captured;
    capture_lane = '0;
    for (int l = 0; l < LANES; l++)
      if (lane_captured[l])
        capture_lane = LANE_BITS'(l);
    capture_finger = FINGER_BITS_'(16 * int'(capture_lane) + int'(lane_captured_slot[capture_lane]));
    capture_symbol = lane_captured_symbol[capture_lane];
    capture_bank = lane_captured_bank[capture_lane];
    capture_flags = lane_captured_flags[capture_lane];
    capture_data = lane_captured_data[capture_lane];
  end

  assign symbol_lost = |lane_lost;

  logic                     held;
  logic [FINGER_BITS_-1:0]  held_finger;
  logic [7:0]               held_symbol;
  logic                     held_lane_bank;
  logic [3:0]               held_flags;
  logic [NA-1:0][63:0]      held_data;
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
  // that their enable does not wait for the grant. The data keep the captured
  // flag as their enable, with which yosys maps the lane select of B in about
  // 1,300 fewer LUT4.
  always_ff @(posedge clk)
    if (combiner_free) begin
      held_finger <= capture_finger;
      held_symbol <= capture_symbol;
      held_lane_bank <= capture_bank;
      held_flags <= capture_flags;
    end

  always_ff @(posedge clk)
    if (capturing)
      held_data <= capture_data;

  finger_state_t           seen, kept;
  logic                    start_active, start_bank, start_restart, start_add, start_launch;
  logic [7:0]              since_switch;

  always_comb begin
    seen = state_word;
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
  logic [MACS-1:0][31:0]   data1, pilot1;
  logic                    valid1, valid2, valid3, first1, first2, last1, last2;
  logic                    active1, active2, restart1, add1, launch1, epoch1;
  logic [FINGER_BITS_-1:0] finger1, finger2, finger3;
  logic [7:0]              symbol1, symbol2, symbol3;
  logic [GROUP_BITS-1:0]   group1;
  logic [MACS-1:0][39:0]   pilot_sum;
  logic                    job_push;

  // The weight address is registered, because the applied bank comes from the
  // state read of the same cycle; the data wait a cycle longer to match.
  always_ff @(posedge clk)
    weight_read_address <= {held_finger, held_bank, held_group[GROUP_BITS-1:0]};

  always_ff @(posedge clk) begin
    // z = 2 E - S
    for (int m = 0; m < MACS; m++) begin
      logic [63:0] word;
      word = held_zero ? '0 : held_data[MACS * int'(held_group[GROUP_BITS-1:0]) + m];
      data1[m] <= {16'({word[62:48], 1'b0}) - word[31:16], 16'({word[46:32], 1'b0}) - word[15:0]};
      pilot1[m] <= word[31:0];
    end
    valid1 <= held && !rst;
    first1 <= held_group == '0;
    last1 <= held_group == (GROUP_BITS+1)'(GAP - 1);
    finger1 <= held_finger;
    symbol1 <= held_symbol;
    group1 <= held_group[GROUP_BITS-1:0];
    active1 <= held_active;
    restart1 <= held_restart;
    add1 <= held_add;
    launch1 <= held_launch;
    epoch1 <= held_epoch;
  end

  // pilot sums per finger and antenna, and the finished ones for the adaptation
  logic [FINGER_BITS_+GROUP_BITS-1:0] pilot_read_address;
  logic [MACS-1:0][39:0] pilot_final_word;

  assign pilot_read_address = {held_finger, held_group[GROUP_BITS-1:0]};
  assign job_push = ADAPT && valid1 && last1 && launch1;

  // Both antennas of a group share one word, so that each memory of 80-bit
  // words takes three block RAMs rather than two of 40 bits per antenna.
  if (ADAPT) begin : pilot_bank
    logic [MACS-1:0][39:0] open_sum [2 ** (FINGER_BITS_ + GROUP_BITS)];
    logic [MACS-1:0][39:0] finished [2 ** (FINGER_BITS_ + GROUP_BITS)];
    logic [MACS-1:0][39:0] running_word;

    // a restart reads zero through the block RAM's output reset
    always_ff @(posedge clk)
      if (held_restart)
        running_word <= '0;
      else
        running_word <= open_sum[pilot_read_address];

    always_comb
      for (int m = 0; m < MACS; m++) begin
        logic signed [19:0] sum_i, sum_q;
        sum_i = 20'($signed(pilot1[m][31:16])) + $signed(running_word[m][39:20]);
        sum_q = 20'($signed(pilot1[m][15:0])) + $signed(running_word[m][19:0]);
        pilot_sum[m] = {sum_i, sum_q};
      end

    always_ff @(posedge clk) begin
      if (valid1 && (restart1 || add1))
        open_sum[{finger1, group1}] <= pilot_sum;
      if (valid1 && launch1)
        finished[{finger1, group1}] <= pilot_sum;
      pilot_final_word <= finished[job_pilot_address];
    end
  end else begin : no_pilot_bank
    assign pilot_sum = '0;
    assign pilot_final_word = '0;
  end

  // the weights leave the block RAM through a fabric register first
  logic [MACS-1:0][35:0]   weight_late;
  logic [MACS-1:0][31:0]   data_wait, data_late;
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
    weight_late <= weight_word;
    data_late <= data_wait;
    valid_late <= valid_wait && !rst;
    first_late <= first_wait;
    last_late <= last_wait;
    active_late <= active_wait;
    finger_late <= finger_wait;
    symbol_late <= symbol_wait;
  end

  // conj(w) * z, four real products per antenna
  logic signed [MACS-1:0][33:0] product_ii, product_qq, product_iq, product_qi;

  always_ff @(posedge clk) begin
    for (int m = 0; m < MACS; m++) begin
      logic signed [17:0] weight_i, weight_q;
      logic signed [15:0] value_i, value_q;
      {weight_q, weight_i} = weight_late[m];
      {value_i, value_q} = data_late[m];
      product_ii[m] <= weight_i * value_i;
      product_qq[m] <= weight_q * value_q;
      product_iq[m] <= weight_i * value_q;
      product_qi[m] <= weight_q * value_i;
    end
    valid2 <= valid_late && !rst;
    first2 <= first_late;
    last2 <= last_late;
    active2 <= active_late;
    finger2 <= finger_late;
    symbol2 <= symbol_late;
  end

  // An antenna's two products are added in a register stage of their own, the
  // pair and the finger's sum in the next. An antenna fits 34 bits, a pair 35
  // and a finger's output 37.
  logic signed [MACS-1:0][34:0] antenna_i, antenna_q;
  logic                         valid_pair, first_pair, last_pair, active_pair;
  logic [FINGER_BITS_-1:0]      finger_pair;
  logic [7:0]                   symbol_pair;
  logic signed [37:0]           finger_i, finger_q;

  always_ff @(posedge clk) begin
    for (int m = 0; m < MACS; m++) begin
      antenna_i[m] <= 35'($signed(product_ii[m])) + 35'($signed(product_qq[m]));
      antenna_q[m] <= 35'($signed(product_iq[m])) - 35'($signed(product_qi[m]));
    end
    valid_pair <= valid2 && !rst;
    first_pair <= first2;
    last_pair <= last2;
    active_pair <= active2;
    finger_pair <= finger2;
    symbol_pair <= symbol2;
  end

  always_ff @(posedge clk) begin
    logic signed [37:0] term_i, term_q;
    term_i = '0;
    term_q = '0;
    for (int m = 0; m < MACS; m++) begin
      term_i = term_i + 38'($signed(antenna_i[m]));
      term_q = term_q + 38'($signed(antenna_q[m]));
    end
    if (valid_pair) begin
      finger_i <= (first_pair ? 38'sd0 : finger_i) + term_i;
      finger_q <= (first_pair ? 38'sd0 : finger_q) + term_q;
    end
    valid3 <= valid_pair && last_pair && active_pair && !rst;
    finger3 <= finger_pair;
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
  assign job_pilot_address = {job_finger, GROUP_BITS'(int'(job_antenna) / MACS)};
  assign job_seen = state_word;

  always_ff @(posedge clk)
    if (rst)
      job_tail <= '0;
    else if (job_push) begin
      job_queue[job_tail[FINGER_BITS_-1:0]] <= {finger1, symbol1, epoch1};
      job_tail <= job_tail + 1'b1;
    end

  // Operands are at most 20 bits (pilot sums), and no product of the model
  // exceeds 2^37, so the product is kept in 38 bits and the sums in 42.
  typedef enum logic [2:0] {TO_G_I, TO_G_Q, TO_ENERGY, TO_T_I, TO_T_Q, TO_NONE} target_t;

  logic signed [19:0] operand_a, operand_b;
  logic signed [37:0] product;
  target_t            product_target, operand_target;
  logic signed [41:0] sum_i, sum_q, sum_e;
  logic signed [17:0] weight_i, weight_q, out_word;
  logic signed [19:0] u_i, u_q, u_negative, v_i, v_q;
  logic               u_turn;
  logic [5:0]         shift;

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

  // Every pass forms conj(u) v from u = (u_i, u_q) and v = (v_i, v_q), with
  // -u_q held apart, and then v_i^2 + v_q^2:
  //
  //   pilot      u = w        v = p     G and E
  //   |G|^2                   v = G     E
  //   rotation   u = conj(w)  v = c     w c
  //   LMS        u = e        v = p     p conj(e)
  //
  // so each operand comes from a few registers in a fixed order of steps.
  logic [2:0] pattern_step;

  always_comb begin
    pattern_step = job_state == JOB_SOLVE ? (job_step == 4'd2 ? 3'd4 : 3'd5) : product_step;
    case (pattern_step)
      3'd0, 3'd2: operand_a = u_i;
      3'd1: operand_a = u_q;
      3'd3: operand_a = u_negative;
      3'd4: operand_a = v_i;
      default: operand_a = v_q;
    endcase
    operand_b = pattern_step == 3'd0 || pattern_step == 3'd3 || pattern_step == 3'd4 ? v_i : v_q;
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

  // product, and the antenna, weight and last-product flag that go with it
  logic                       product_last;
  logic [ANTENNA_BITS:0]      product_antenna, summed_antenna, rounded_antenna;
  logic signed [17:0]         product_weight_i, product_weight_q, summed_weight_i, summed_weight_q;
  logic signed [17:0]         rounded_weight_q;
  logic                       summed_last, rounded_last;

  // The 20 x 20 product is split at bit 17 into four partial products, which are
  // registered before they are added, so that no multiplier and adder tree
  // share a cycle. Bits 16 to 0 of the low part are final as they come.
  logic signed [19:0]    issue_a, issue_b;
  target_t               issue_target, part_target;
  logic                  issue_last, part_last;
  logic [ANTENNA_BITS:0] issue_antenna, part_antenna;
  logic signed [17:0]    issue_weight_i, issue_weight_q, part_weight_i, part_weight_q;
  logic signed [35:0]    part_low;
  logic signed [20:0]    part_high_low, part_low_high;
  logic signed [5:0]     part_high;

  always_ff @(posedge clk) begin
    issue_a <= operand_a;
    issue_b <= operand_b;
    issue_target <= rst ? TO_NONE : operand_target;
    issue_last <= issuing && job_state == JOB_UPDATE && product_step == 3'd3 && !rst;
    issue_antenna <= latched_antenna;
    issue_weight_i <= weight_i;
    issue_weight_q <= weight_q;

    part_low <= $signed({1'b0, issue_a[16:0]}) * $signed({1'b0, issue_b[16:0]});
    part_high_low <= $signed(issue_a[19:17]) * $signed({1'b0, issue_b[16:0]});
    part_low_high <= $signed({1'b0, issue_a[16:0]}) * $signed(issue_b[19:17]);
    part_high <= $signed(issue_a[19:17]) * $signed(issue_b[19:17]);
    part_target <= rst ? TO_NONE : issue_target;
    part_last <= issue_last && !rst;
    part_antenna <= issue_antenna;
    part_weight_i <= issue_weight_i;
    part_weight_q <= issue_weight_q;

    product <= {21'({4'd0, part_low[33:17]}) + part_high_low + part_low_high + (21'(part_high) <<< 17),
                part_low[16:0]};
    product_target <= rst ? TO_NONE : part_target;
    product_last <= part_last && !rst;
    product_antenna <= part_antenna;
    product_weight_i <= part_weight_i;
    product_weight_q <= part_weight_q;
    summed_last <= product_last && !rst;
    summed_antenna <= product_antenna;
    summed_weight_i <= product_weight_i;
    summed_weight_q <= product_weight_q;
    rounded_last <= summed_last && !rst;
    rounded_antenna <= summed_antenna;
    rounded_weight_q <= summed_weight_q;
  end

  // One rounding shifter serves G (by 16) and both parts of every new weight,
  // I a cycle before Q. It forms t = 2x >>> N and then (2w + 1 + t) >>> 1,
  // which is w + rnd(x, N); t is clamped to 23 bits, which still saturates.
  // The shift by whole bytes is registered, the rest follows in the next
  // cycle, because yosys maps a one-cycle shifter of this width as a full
  // multiplexer per bit at about twice the size.
  logic               shift_take_q, shift_solve;
  logic [5:0]         shift_amount;
  logic signed [42:0] shift_wide, shift_coarse;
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
    shift_wide = 43'(shift_take_q ? sum_q : sum_i) <<< 1;
  end

  always_ff @(posedge clk) begin
    case (shift_amount[5:3])
      3'd0: shift_coarse <= shift_wide;
      3'd1: shift_coarse <= shift_wide >>> 8;
      3'd2: shift_coarse <= shift_wide >>> 16;
      3'd3: shift_coarse <= shift_wide >>> 24;
      3'd4: shift_coarse <= shift_wide >>> 32;
      default: shift_coarse <= shift_wide >>> 40;
    endcase
    shift_fine <= shift_amount[2:0];
  end

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      shift_fits[k] = 1'b1;
      for (int b = 22; b < 42; b++)
        if (b >= 22 + k && shift_coarse[b] != shift_coarse[42])
          shift_fits[k] = 1'b0;
    end
    shift_rest = shift_coarse[29:0] >>> shift_fine;
    shift_part = shift_fits[shift_fine] ? shift_rest[22:0] : {shift_coarse[42], {22{!shift_coarse[42]}}};
  end

  always_comb begin
    out_base = shift_solve || job_first ? 18'sd0 : rounded_last ? rounded_weight_q : summed_weight_i;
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
      sum_i <= sum_i + 42'(product);
    if (clear_q)
      sum_q <= '0;
    else if (product_target == TO_G_Q || product_target == TO_T_Q)
      sum_q <= sum_q + 42'(product);
    if (job_take)
      sum_e <= '0;
    else if (product_target == TO_ENERGY)
      sum_e <= sum_e + 42'(product);
  end

  assign update_write = rounded_last;
  assign adapt_read_address = {job_finger, job_loaded, ANTENNA_BITS'(job_antenna)};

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
          read_step <= read_step == period - 3'd1 ? 3'd0 : read_step + 3'd1;
          // a weight just loaded becomes conj(w) for the rotation, and -u_q
          // follows; u_q is first used a cycle later, -u_q three cycles later
          if (u_turn) begin
            if (job_state == JOB_UPDATE) begin
              u_q <= -u_q;
              u_negative <= u_q;
            end else
              u_negative <= -u_q;
          end
          if (read_step == 3'd1 && job_antenna != (ANTENNA_BITS+1)'(NA)) begin
            {weight_q, weight_i} <= adapt_word;
            if (job_state == JOB_PILOT || job_first) begin
              u_i <= 20'($signed(adapt_word[17:0]));
              u_q <= 20'($signed(adapt_word[35:18]));
              u_turn <= 1'b1;
            end
            if (job_state == JOB_PILOT || !job_first)
              {v_i, v_q} <= pilot_final_word[int'(job_antenna) % MACS];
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
            4'd1: v_i <= 20'(out_word);
            4'd2: v_q <= 20'(out_word);
            4'd7: begin
              length = bit_length(sum_e[40:0]);
              if (job_first) begin
                v_i <= v_i + v_q;
                v_q <= v_q - v_i;
                shift <= (length < 6'(ROTATE_FLOOR) ? 6'(ROTATE_FLOOR) : length) - 6'(REFERENCE_BITS);
              end else begin
                u_i <= 20'(1 << REFERENCE_BITS) - v_i;
                u_q <= 20'(1 << REFERENCE_BITS) - v_q;
                u_negative <= v_q - 20'(1 << REFERENCE_BITS);
                shift <= (length < 6'(PILOT_SHIFT) ? 6'(PILOT_SHIFT) : length) + 6'(lms_step)
                         - 6'(PILOT_SHIFT);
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

  // one port: the combiner's first cycle, otherwise the job's start or finish
  assign state_address = held_start ? held_finger : job_finger;
  assign state_word = finger_state[state_address];

  always_ff @(posedge clk)
    if (ADAPT && held_start)
      finger_state[held_finger] <= kept;
    else if (ADAPT && job_post && done_seen.epoch == job_epoch)
      finger_state[job_finger] <= done_kept;

  // weight writes: records, or the adaptation with records in its own copy
  always_comb begin
    weight_write = '0;
    weight_write_address = '0;
    weight_write_data = '0;
    adapt_write = 1'b0;
    adapt_write_address = '0;
    adapt_write_data = '0;
    record_write = record_state == RECORD_WEIGHTS && !(ADAPT && update_write);
    if (ADAPT) begin
      if (update_write) begin
        weight_write[int'(rounded_antenna) % MACS] = 1'b1;
        weight_write_address = {job_finger, job_target, GROUP_BITS'(int'(rounded_antenna) / MACS)};
        adapt_write = 1'b1;
        adapt_write_address = {job_finger, 1'b0, ANTENNA_BITS'(rounded_antenna)};
        for (int m = 0; m < MACS; m++)
          weight_write_data[m] = {out_word, out_i};
        adapt_write_data = {out_word, out_i};
      end else if (record_write) begin
        adapt_write = 1'b1;
        adapt_write_address = {record_finger, 1'b1, ANTENNA_BITS'(record_antenna)};
        adapt_write_data = loaded_weight(record_weights[20 * int'(record_antenna) +: 20]);
      end
    end else if (record_write) begin
      weight_write[int'(record_antenna) % MACS] = 1'b1;
      weight_write_address = {record_finger, record_bank, GROUP_BITS'(int'(record_antenna) / MACS)};
      for (int m = 0; m < MACS; m++)
        weight_write_data[m] = loaded_weight(record_weights[20 * int'(record_antenna) +: 20]);
    end
  end

  // User sums by slot: read, add, write back; a sent slot is cleared. The read
  // is registered once more in the fabric, so a write two cycles before the
  // add can be missing from it. Two adds to one entry are at least GAP cycles
  // apart and a send never meets an add on its entry, so that write is
  // forwarded only when GAP is 2.
  localparam int SUM_DEPTH = USERS * SUM_SLOTS;
  localparam int SUM_ADDRESS = USER_BITS + SLOT_BITS;

  logic [2*SUM_BITS-1:0]  sums [SUM_DEPTH];
  logic [2*SUM_BITS-1:0]  sum_raw, sum_read, sum_now;
  logic [SUM_ADDRESS-1:0] sum_read_address, sum_write_address, address4, address5;
  logic [2*SUM_BITS-1:0]  sum_write_data;
  logic                   sum_write;
  logic                   add4, send4, add5, send5;
  logic signed [SUM_BITS-1:0] add_i4, add_q4, add_i5, add_q5;
  logic [SUM_ADDRESS-1:0] sweep_address;
  logic [1:0]             written;
  logic [1:0][SUM_ADDRESS-1:0] written_address;
  logic [1:0][2*SUM_BITS-1:0]  written_data;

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
    due_slot_round = round_now - 31'(chip_offset[due_user][3:0]);
  end

  assign sum_read_address = valid3 ? {USER_BITS'(int'(finger3) / FPU), symbol3[SLOT_BITS-1:0]}
                                   : {send_user, send_slot[SLOT_BITS-1:0]};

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
        send_slot <= 27'(due_slot_round >> 4) - 27'(LATENCY);
      end else if (!valid3)
        send_pending <= 1'b0;
      add4 <= valid3;
      send4 <= !valid3 && send_pending && !send_due;
      add5 <= add4;
      send5 <= send4;
      written <= {written[0], sum_write && sweep_done};
    end

  always_ff @(posedge clk) begin
    address4 <= sum_read_address;
    add_i4 <= SUM_BITS'(finger_i);
    add_q4 <= SUM_BITS'(finger_q);
    send_user4 <= send_user;
    send_slot4 <= send_slot;
    address5 <= address4;
    add_i5 <= add_i4;
    add_q5 <= add_q4;
    send_user5 <= send_user4;
    send_slot5 <= send_slot4;
    sum_raw <= sums[sum_read_address];
    sum_read <= sum_raw;
    written_address <= {written_address[0], sum_write_address};
    written_data <= {written_data[0], sum_write_data};
  end

  always_comb begin
    sum_now = sum_read;
    if (GAP < 3 && written[1] && written_address[1] == address5)
      sum_now = written_data[1];
    sum_write = !sweep_done || add5 || send5;
    sum_write_address = !sweep_done ? sweep_address : address5;
    sum_write_data = '0;
    if (sweep_done && add5)
      sum_write_data = {SUM_BITS'($signed(sum_now[2*SUM_BITS-1:SUM_BITS]) + add_i5),
                        SUM_BITS'($signed(sum_now[SUM_BITS-1:0]) + add_q5)};
  end

  always_ff @(posedge clk)
    if (sum_write)
      sums[sum_write_address] <= sum_write_data;

  // soft symbol: sat16((sum + 2^12) >>> 13)
  function automatic logic [15:0] soft_round(logic signed [SUM_BITS-1:0] sum);
    logic signed [SUM_BITS-SYMBOL_SHIFT+1:0] upper;
    logic signed [SUM_BITS-SYMBOL_SHIFT:0] rounded;
    upper = (SUM_BITS-SYMBOL_SHIFT+2)'($signed(sum[SUM_BITS-1:SYMBOL_SHIFT-1])) + (SUM_BITS-SYMBOL_SHIFT+2)'(1);
    rounded = upper[SUM_BITS-SYMBOL_SHIFT+1:1];
    if (rounded[SUM_BITS-SYMBOL_SHIFT:15] == {(SUM_BITS-SYMBOL_SHIFT-14){rounded[15]}})
      return rounded[15:0];
    return {rounded[SUM_BITS-SYMBOL_SHIFT], {15{!rounded[SUM_BITS-SYMBOL_SHIFT]}}};
  endfunction

  logic                  send6;
  logic [USER_BITS-1:0]  send_user6;
  logic [26:0]           send_slot6;
  logic [2*SUM_BITS-1:0] sent_sum;

  always_ff @(posedge clk) begin
    send6 <= send5 && !rst;
    send_user6 <= send_user5;
    send_slot6 <= send_slot5;
    sent_sum <= sum_now;
    soft_valid <= send6 && !rst;
    soft_user <= 6'(FIRST_USER + int'(send_user6));
    soft_slot <= send_slot6;
    soft_i <= soft_round($signed(sent_sum[2*SUM_BITS-1:SUM_BITS]));
    soft_q <= soft_round($signed(sent_sum[SUM_BITS-1:0]));
  end

endmodule
