// Finger allocator with four slots per user, updated after every grid of the
// user from its first four accepted peaks. Active slots keep the best free
// target within one half-chip, one slot and target pair every two cycles, and
// the others are released. Free slots then take the remaining targets best
// first, one target per cycle after a cycle that finds the lowest free slot.
// Changed slots leave as records.
module finger_alloc
  import stps_pkg::*;
#(
  parameter int VARIANT = VARIANT_A,
  localparam int USERS = users(VARIANT),
  localparam int NA = antennas_per_engine(VARIANT)
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 finger_reset,

  // one grid, inputs held from start until busy falls
  input  logic                 start,
  input  logic                 engine,
  input  logic [5:0]           user,
  input  logic [2:0]           target_count,

  // targets are read one at a time from the peak list, one cycle ahead of use
  output logic [1:0]           target_read,
  input  logic [9:0]           target_read_delay,
  input  logic [3:0]           target_read_beam,
  input  logic                 parity,
  input  logic [31:0]          effect_time,
  output logic                 decided,
  output logic                 busy,

  // slot entries of the report, held until the next start
  output finger_action_t [3:0] slot_action,
  output logic [3:0][9:0]      slot_delay,
  output logic [3:0][3:0]      slot_beam,

  // steering weights of the grid's version, one cycle of latency
  output logic [3:0]           weight_rd_beam,
  output logic                 weight_rd_parity,
  input  logic [1:0][159:0]    weight_rd_data,

  // the user's slots, read from the detector's user table before start and
  // written back by the detector at the end of the grid
  input  logic [3:0][10:0]     stored_slots,
  output logic [3:0][10:0]     entry,

  // records to the finger bank
  output logic                 record_valid,
  input  logic                 record_ready,
  output assign_record_t       record
);

  localparam int USER_BITS = $clog2(USERS);
  localparam logic [159:0] WEIGHT_MASK = 160'({(20 * NA){1'b1}});

  typedef enum logic [3:0] {IDLE, LOAD, MATCH, KEEP, VACANT, PLACE, STORE, NEXT, SEND} state_t;

  state_t state, state_next;

  // LOAD, KEEP and PLACE are also kept as flags registered from the next
  // state, so that the slot enables take no decode of the state, and so is
  // busy, which the detector's sequence reads.
  logic loading, keeping, placing;

  // A finger reset clears every user's valid bit at once, and a user whose
  // bit is clear reads as four free slots.
  logic [USERS-1:0]     table_valid;
  logic [USER_BITS-1:0] index;
  logic                 store;

  logic [3:0]           active, claimed, moved;
  logic [3:0][9:0]      delay;
  logic [1:0]           slot, target;
  logic [9:0]           target_delay;
  logic [3:0]           target_beam;
  logic                 aborted;

  // The user index is copied beside the valid bits in two steps, because the
  // descriptor it comes from sits across the die and a single copy was placed
  // halfway, too far from the valid bits' select. The descriptor is loaded
  // thousands of cycles before a start and held until busy falls, so the copy
  // is never stale when read.
  logic [USER_BITS-1:0] index_far;

  (* keep *)
  always_ff @(posedge clk) begin
    index_far <= user[USER_BITS-1:0];
    index <= index_far;
  end

  always_comb
    for (int s = 0; s < 4; s++)
      entry[s] = {active[s], delay[s]};

  logic table_read_valid;

  always_ff @(posedge clk)
    table_read_valid <= table_valid[index];

  always_ff @(posedge clk)
    if (rst || finger_reset)
      table_valid <= '0;
    else if (store)
      table_valid[index] <= 1'b1;

  // A pair takes two cycles in KEEP. Everything it needs is read in the cycle
  // before and registered (the target, whether it is still free, the slot's
  // delay and whether the slot is active). The pair is judged in its first
  // cycle and the registered decision acts in its second, so the distance test
  // never drives the slot enables directly. Only the current target and slot
  // change when a pair acts, and a kept slot takes no further target, so the
  // copies are never stale when used.
  // The slot of the next pair leaves the state out. Judged is only set in
  // KEEP, and the one cycle outside KEEP whose pair is used is MATCH, where
  // the slot is already 0, so the state decode stays off the delay select.
  logic [1:0]  slot_next, target_next;
  logic [9:0]  pair_delay;
  logic [10:0] gap;
  logic        target_free, slot_live, slot_kept, judged, keep;

  assign target_next = placing || keeping && judged ? target + 2'd1
                     : keeping ? target : 2'd0;
  assign target_read = target_next;
  assign slot_next = judged && target == 2'd3 ? slot + 2'd1 : slot;

  always_ff @(posedge clk) begin
    target_delay <= target_read_delay;
    target_beam <= target_read_beam;
    target_free <= !claimed[target_next];
    pair_delay <= delay[slot_next];
    slot_live <= active[slot_next];
  end

  // the pair under test
  logic target_open, near, same;

  assign gap = {1'b0, target_delay} - {1'b0, pair_delay};
  assign same = target_delay == pair_delay;
  assign near = gap == 11'd0 || gap == 11'd1 || gap == '1;
  assign target_open = target_free;

  always_ff @(posedge clk) begin
    judged <= keeping && !judged;
    if (!keeping)
      slot_kept <= 1'b0;
    else if (judged)
      slot_kept <= target != 2'd3 && (slot_kept || keep);
  end

  // The slot that the next target would take is kept one-hot in a register,
  // found from the active flags in VACANT and moved on after each placement,
  // so that the priority search over the flags never drives the slot enables.
  // Placing fills the free slots in ascending order, and only placing changes
  // the flags in PLACE.
  logic [3:0] free_slot;

  function automatic logic [3:0] lowest(logic [3:0] flags);
    return flags & (~flags + 4'd1);
  endfunction

  // The release of a slot is registered in the pair's first cycle like the
  // keep, and so is whether a kept target moves the finger, so that the
  // second cycle loads the slot from flip-flops. The slot, the target and the
  // slot's live and kept flags do not change between the two cycles. Both
  // decisions are cleared under reset, because the allocator is idle in the
  // cycle after.
  logic       release_slot, shifted;
  logic [3:0] kept, released, placed;

  always_ff @(posedge clk) begin
    keep <= !rst && keeping && !judged && slot_live && !slot_kept && target_open && near;
    release_slot <= !rst && keeping && !judged && target == 2'd3 && slot_live && !slot_kept
                    && !(target_open && near);
    shifted <= !same;
  end

  always_comb
    for (int s = 0; s < 4; s++) begin
      kept[s] = keep && slot == 2'(s);
      released[s] = release_slot && slot == 2'(s);
      placed[s] = placing && target_open && free_slot[s];
    end

  assign slot_delay = delay;
  assign store = state == STORE && !aborted && !finger_reset;

  // record of the slot under test, the weights straight from the engine
  // a kept finger that moved by one half-chip is sent as a delay change
  finger_action_t record_action;
  logic           record_sent, record_weighted;

  assign record_action = slot_action[slot];
  assign record_weighted = record_action == FINGER_ASSIGNED || record_action == FINGER_KEPT;
  assign record_sent = record_action == FINGER_ASSIGNED || record_action == FINGER_RELEASED
                       || (record_action == FINGER_KEPT && moved[slot]);
  assign weight_rd_beam = slot_beam[slot];
  assign weight_rd_parity = parity;

  always_comb begin
    record.user = user;
    record.slot = FINGER_SLOT_BITS'(slot);
    record.action = record_action;
    record.delay = delay[slot];
    record.beam = slot_beam[slot];
    record.weights = record_weighted ? weight_rd_data[engine] & WEIGHT_MASK : '0;
    record.effect_time = effect_time;
  end

  // Each active slot, in slot order, tries the targets best first in KEEP and
  // is released after its last target if none was near. Free slots then take
  // the remaining targets in PLACE.
  always_comb begin
    state_next = state;
    if (rst)
      state_next = IDLE;
    else
      case (state)
        IDLE:
          if (start)
            state_next = LOAD;
        LOAD:
          state_next = MATCH;
        MATCH:
          state_next = KEEP;
        KEEP:
          if (judged && target == 2'd3 && slot == 2'd3)
            state_next = VACANT;
        VACANT:
          state_next = PLACE;
        PLACE:
          if (target == 2'd3)
            state_next = STORE;
        STORE:
          state_next = NEXT;
        NEXT:
          if (aborted || finger_reset || !record_sent && slot == 2'd3)
            state_next = IDLE;
          else if (record_sent)
            state_next = SEND;
        SEND:
          if (finger_reset || record_ready && slot == 2'd3)
            state_next = IDLE;
          else if (record_ready)
            state_next = NEXT;
        default:
          state_next = IDLE;
      endcase
  end

  always_ff @(posedge clk) begin
    state <= state_next;
    busy <= state_next != IDLE;
    loading <= state_next == LOAD;
    keeping <= state_next == KEEP;
    placing <= state_next == PLACE;
  end

  // slot entries
  always_ff @(posedge clk)
    if (rst) begin
      slot_action <= '{default: FINGER_NONE};
      slot_beam <= '0;
      delay <= '0;
    end else
      for (int s = 0; s < 4; s++)
        if (loading) begin
          delay[s] <= table_read_valid && stored_slots[s][10] ? stored_slots[s][9:0] : 10'd0;
          slot_action[s] <= FINGER_NONE;
          slot_beam[s] <= '0;
        end else if (kept[s] || placed[s]) begin
          delay[s] <= target_delay;
          slot_action[s] <= kept[s] ? FINGER_KEPT : FINGER_ASSIGNED;
          slot_beam[s] <= target_beam;
        end else if (released[s]) begin
          slot_action[s] <= FINGER_RELEASED;
        end

  always_ff @(posedge clk)
    if (!rst)
      for (int s = 0; s < 4; s++)
        if (loading) begin
          active[s] <= table_read_valid && stored_slots[s][10];
          moved[s] <= 1'b0;
        end else begin
          if (placed[s])
            active[s] <= 1'b1;
          else if (released[s])
            active[s] <= 1'b0;
          if (kept[s])
            moved[s] <= shifted;
        end

  // targets, slot and records
  always_ff @(posedge clk) begin
    decided <= 1'b0;
    if (rst) begin
      record_valid <= 1'b0;
      aborted <= 1'b0;
      slot <= '0;
      target <= '0;
    end else begin
      if (finger_reset && state != IDLE)
        aborted <= 1'b1;

      case (state)
        IDLE:
          if (start)
            aborted <= finger_reset;

        // targets beyond the count start out claimed
        LOAD: begin
          for (int t = 0; t < 4; t++)
            claimed[t] <= 3'(t) >= target_count;
          slot <= 2'd0;
          target <= 2'd0;
        end

        KEEP:
          if (judged) begin
            if (keep)
              claimed[target] <= 1'b1;
            target <= target + 2'd1;
            if (target == 2'd3)
              slot <= slot + 2'd1;
          end

        VACANT:
          free_slot <= lowest(~active);

        PLACE: begin
          if (target_open && free_slot != 4'd0) begin
            claimed[target] <= 1'b1;
            free_slot <= lowest(~active & ~free_slot);
          end
          target <= target + 2'd1;
        end

        STORE: begin
          decided <= 1'b1;
          slot <= 2'd0;
        end

        // Records go in slot order. The weight read address follows the slot,
        // so a record is offered one cycle after its slot is reached.
        NEXT:
          if (!aborted && !finger_reset) begin
            if (record_sent)
              record_valid <= 1'b1;
            else
              slot <= slot + 2'd1;
          end

        // a finger reset drops the record, since the bank behind it is empty
        SEND:
          if (finger_reset || record_ready) begin
            record_valid <= 1'b0;
            slot <= slot + 2'd1;
          end

        default: ;
      endcase
    end
  end

`ifndef SYNTHESIS
  logic [1:0] slot_then;

  always_comb
    slot_then = state == KEEP && judged && target == 2'd3 ? slot + 2'd1
              : state == KEEP ? slot : 2'd0;

  always @(posedge clk)
    if (!rst && (state == MATCH || state == KEEP) && slot_next != slot_then)
      $error("finger_alloc: pair slot %0d, but the state gives slot %0d", slot_next, slot_then);

  // The flags and the pair strobes must equal the decode of the state in the
  // cycle they act, which they replace.
  logic [3:0] kept_then, released_then;

  always_comb begin
    kept_then = '0;
    released_then = '0;
    if (state == KEEP && judged && keep)
      kept_then[slot] = 1'b1;
    if (state == KEEP && judged && !keep && target == 2'd3 && slot_live && !slot_kept)
      released_then[slot] = 1'b1;
  end

  always @(posedge clk)
    if (!rst) begin
      if ({busy, loading, keeping, placing}
          != {state != IDLE, state == LOAD, state == KEEP, state == PLACE})
        $error("finger_alloc: flags %b%b%b%b in state %s", busy, loading, keeping, placing,
               state.name());
      if (kept != kept_then || released != released_then)
        $error("finger_alloc: kept %b released %b, but the state gives %b and %b",
               kept, released, kept_then, released_then);
      if (kept != 4'd0 && shifted == same)
        $error("finger_alloc: moved flag %b registered for delays %0d and %0d",
               shifted, target_delay, pair_delay);
    end

  always @(posedge clk)
    if (!rst && (start || busy) && index != user[USER_BITS-1:0])
      $error("finger_alloc: user index copy %0d behind user %0d", index, user);

  always @(posedge clk)
    if (!rst && state == PLACE && free_slot != lowest(~active))
      $error("finger_alloc: free slot register %b, but the lowest free slot is %b", free_slot,
             lowest(~active));
`endif

endmodule
