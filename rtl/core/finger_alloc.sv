// Finger allocator with four slots per user, updated after every grid of the
// user from its first four accepted peaks. Active slots keep the best free
// target within one half-chip, the others are released, and free slots then take
// the remaining targets best first. Changed slots leave as records.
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
  input  logic [3:0][9:0]      target_delay,
  input  logic [3:0][3:0]      target_beam,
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

  // records to the finger bank
  output logic                 record_valid,
  input  logic                 record_ready,
  output assign_record_t       record
);

  localparam int USER_BITS = $clog2(USERS);
  localparam logic [159:0] WEIGHT_MASK = 160'({(20 * NA){1'b1}});

  typedef enum logic [2:0] {IDLE, LOAD, MATCH, KEEP, PLACE, STORE, NEXT, SEND} state_t;

  state_t state;

  // slot table, every user cleared at once by a finger reset
  logic [3:0][10:0]     table_entry [USERS];
  logic [USERS-1:0]     table_valid;
  logic [USER_BITS-1:0] index;
  logic [3:0][10:0]     entry;
  logic                 store;

  logic [3:0]           active, claimed, moved;
  logic [3:0][9:0]      delay;
  logic [1:0]           step;
  logic                 aborted;

  assign index = user[USER_BITS-1:0];

  always_comb
    for (int s = 0; s < 4; s++)
      entry[s] = {active[s], delay[s]};

  logic [3:0][10:0] table_read;
  logic             table_read_valid;

  always_ff @(posedge clk) begin
    if (store)
      table_entry[index] <= entry;
    table_read <= table_entry[index];
    table_read_valid <= table_valid[index];
  end

  always_ff @(posedge clk)
    if (rst || finger_reset)
      table_valid <= '0;
    else if (store)
      table_valid[index] <= 1'b1;

  // targets within one half-chip of each slot, and equal to it, a cycle ahead of use
  logic [3:0][3:0] nearby, equal;
  logic [3:0]      near;
  logic [1:0]      near_first, free_first;
  logic            any_near, any_free, target_open;

  always_ff @(posedge clk)
    for (int s = 0; s < 4; s++)
      for (int t = 0; t < 4; t++) begin
        logic [10:0] difference;
        difference = {1'b0, target_delay[t]} - {1'b0, delay[s]} + 11'd1;
        nearby[s][t] <= 3'(t) < target_count && difference <= 11'd2;
        equal[s][t] <= target_delay[t] == delay[s];
      end

  // each step decides in one cycle and applies in the next
  logic       apply;
  logic [1:0] near_first_q, free_first_q;
  logic       any_near_q, any_free_q, target_open_q;

  always_comb begin
    near = nearby[step] & ~claimed;
    any_near = |near;
    near_first = near[0] ? 2'd0 : near[1] ? 2'd1 : near[2] ? 2'd2 : 2'd3;
    any_free = active != 4'b1111;
    free_first = !active[0] ? 2'd0 : !active[1] ? 2'd1 : !active[2] ? 2'd2 : 2'd3;
    target_open = 3'(step) < target_count && !claimed[step];
  end

  always_ff @(posedge clk) begin
    near_first_q <= near_first;
    free_first_q <= free_first;
    any_near_q <= any_near;
    any_free_q <= any_free;
    target_open_q <= target_open;
  end

  assign slot_delay = delay;
  assign busy = state != IDLE;
  assign store = state == STORE && !aborted && !finger_reset;

  // record of the slot under test, the weights straight from the engine
  // a kept finger that moved by one half-chip is sent as a delay change
  finger_action_t record_action;
  logic           record_sent, record_weighted;

  assign record_action = slot_action[step];
  assign record_weighted = record_action == FINGER_ASSIGNED || record_action == FINGER_KEPT;
  assign record_sent = record_action == FINGER_ASSIGNED || record_action == FINGER_RELEASED
                       || (record_action == FINGER_KEPT && moved[step]);
  assign weight_rd_beam = slot_beam[step];
  assign weight_rd_parity = parity;

  always_comb begin
    record.user = user;
    record.slot = step;
    record.action = record_action;
    record.delay = delay[step];
    record.beam = slot_beam[step];
    record.weights = record_weighted ? weight_rd_data[engine] & WEIGHT_MASK : '0;
    record.effect_time = effect_time;
  end

  always_ff @(posedge clk) begin
    decided <= 1'b0;
    if (rst) begin
      state <= IDLE;
      record_valid <= 1'b0;
      aborted <= 1'b0;
      slot_action <= '{default: FINGER_NONE};
      slot_beam <= '0;
      delay <= '0;
    end else begin
      if (finger_reset && state != IDLE)
        aborted <= 1'b1;

      case (state)
        IDLE:
          if (start) begin
            aborted <= finger_reset;
            state <= LOAD;
          end

        LOAD: begin
          for (int s = 0; s < 4; s++) begin
            active[s] <= table_read_valid && table_read[s][10];
            delay[s] <= table_read_valid && table_read[s][10] ? table_read[s][9:0] : 10'd0;
          end
          slot_action <= '{default: FINGER_NONE};
          slot_beam <= '0;
          claimed <= '0;
          moved <= '0;
          step <= 2'd0;
          state <= MATCH;
        end

        MATCH: begin
          apply <= 1'b0;
          state <= KEEP;
        end

        // keep or release each active slot, in slot order
        KEEP: begin
          apply <= !apply;
          if (apply) begin
            if (active[step]) begin
              if (any_near_q) begin
                claimed[near_first_q] <= 1'b1;
                delay[step] <= target_delay[near_first_q];
                slot_action[step] <= FINGER_KEPT;
                moved[step] <= !equal[step][near_first_q];
                slot_beam[step] <= target_beam[near_first_q];
              end else begin
                active[step] <= 1'b0;
                slot_action[step] <= FINGER_RELEASED;
              end
            end
            step <= step + 2'd1;
            if (step == 2'd3)
              state <= PLACE;
          end
        end

        // new fingers, best target first
        PLACE: begin
          apply <= !apply;
          if (apply) begin
            if (target_open_q && any_free_q) begin
              claimed[step] <= 1'b1;
              active[free_first_q] <= 1'b1;
              delay[free_first_q] <= target_delay[step];
              slot_action[free_first_q] <= FINGER_ASSIGNED;
              slot_beam[free_first_q] <= target_beam[step];
            end
            step <= step + 2'd1;
            if (step == 2'd3)
              state <= STORE;
          end
        end

        STORE: begin
          decided <= 1'b1;
          step <= 2'd0;
          state <= NEXT;
        end

        // Records go in slot order. The weight read address follows the slot,
        // so a record is offered one cycle after its slot is reached.
        NEXT:
          if (aborted || finger_reset) begin
            state <= IDLE;
          end else if (record_sent) begin
            record_valid <= 1'b1;
            state <= SEND;
          end else begin
            step <= step + 2'd1;
            if (step == 2'd3)
              state <= IDLE;
          end

        // a finger reset drops the record, since the bank behind it is empty
        SEND:
          if (finger_reset || record_ready) begin
            record_valid <= 1'b0;
            step <= step + 2'd1;
            state <= finger_reset || step == 2'd3 ? IDLE : NEXT;
          end

        default:
          state <= IDLE;
      endcase
    end
  end

endmodule
