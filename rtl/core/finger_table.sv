// Committed user table of the finger units, on clk_core. When an engine
// acknowledges a commit, its users are read from the shadow one per cycle,
// which is safe because the shadow refuses writes until the commit's response,
// at least 131 cycles after the last acknowledgement. An active user whose code
// or offset its unit does not hold yet is queued and sent to clk_finger, and
// LMS_STEP goes with it. While the crossings are down every committed active
// user is queued again, so the units get the table back after each restart.
module finger_table
  import stps_pkg::*;
#(
  parameter int VARIANT = VARIANT_A,
  localparam int USERS = users(VARIANT),
  localparam int NU = users_per_engine(VARIANT)
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   link,

  // shadow and the engines' acknowledgements
  input  logic [USERS-1:0]       shadow_active,
  input  logic [USERS-1:0][23:0] shadow_code,
  input  logic [USERS-1:0][16:0] shadow_offset,
  input  logic [3:0]             shadow_lms_step,
  input  logic [1:0]             commit_ack,

  // one user entry at a time
  output logic                   user_valid,
  input  logic                   user_ready,
  output logic [5:0]             user_index,
  output logic [23:0]            user_code,
  output logic [16:0]            user_offset,

  // LMS_STEP of engine 1 in bits 7:4 and of engine 0 in bits 3:0
  output logic                   step_valid,
  input  logic                   step_ready,
  output logic [7:0]             step_value
);

  localparam int INDEX_BITS = $clog2(USERS);
  localparam int LOCAL_BITS = $clog2(NU);

  // entry held by each user's unit, and the users' state
  logic [40:0]      held_entry [USERS];
  logic [USERS-1:0] held, committed_active, queued;

  // engines waiting to be read
  logic [1:0]            ack_waiting;
  logic                  reading, read_engine;
  logic [LOCAL_BITS-1:0] read_local;

  // read stage
  logic                  compare_valid;
  logic [INDEX_BITS-1:0] compare_index;
  logic [40:0]           compare_entry;
  logic                  compare_active;
  logic                  take_entry;

  always_ff @(posedge clk) begin
    logic [INDEX_BITS-1:0] index;
    index = INDEX_BITS'({read_engine, read_local});
    compare_valid <= reading && !rst;
    compare_index <= index;
    compare_entry <= {shadow_code[index], shadow_offset[index]};
    compare_active <= shadow_active[index];
  end

  assign take_entry = compare_valid && compare_active
                      && (!held[compare_index] || held_entry[compare_index] != compare_entry);

  always_ff @(posedge clk)
    if (take_entry)
      held_entry[compare_index] <= compare_entry;

  // reading the shadow
  always_ff @(posedge clk)
    if (rst) begin
      ack_waiting <= '0;
      reading <= 1'b0;
      read_engine <= 1'b0;
      read_local <= '0;
      step_value <= {2{4'(LMS_STEP_DEFAULT)}};
    end else begin
      ack_waiting <= ack_waiting | commit_ack;
      if (!reading && ack_waiting != '0) begin
        logic engine;
        engine = !ack_waiting[0];
        reading <= 1'b1;
        read_engine <= engine;
        read_local <= '0;
        ack_waiting[engine] <= commit_ack[engine];
        step_value[4 * engine +: 4] <= shadow_lms_step;
      end else if (reading) begin
        read_local <= read_local + 1'b1;
        if (read_local == LOCAL_BITS'(NU - 1))
          reading <= 1'b0;
      end
    end

  // queue of users to send, refilled from the committed flags while the
  // crossings are down
  logic                  any_queued;
  logic [INDEX_BITS-1:0] first_queued;

  always_comb begin
    any_queued = 1'b0;
    first_queued = '0;
    for (int u = USERS - 1; u >= 0; u--)
      if (queued[u]) begin
        any_queued = 1'b1;
        first_queued = INDEX_BITS'(u);
      end
  end

  assign user_valid = any_queued;
  assign user_index = 6'(first_queued);
  assign {user_code, user_offset} = held_entry[first_queued];

  always_ff @(posedge clk)
    if (rst) begin
      held <= '0;
      committed_active <= '0;
      queued <= '0;
    end else begin
      if (!link) begin
        held <= committed_active;
        queued <= committed_active;
      end else if (user_valid && user_ready)
        queued[first_queued] <= 1'b0;

      if (compare_valid) begin
        committed_active[compare_index] <= compare_active;
        if (take_entry) begin
          held[compare_index] <= 1'b1;
          queued[compare_index] <= 1'b1;
        end
      end
    end

  // LMS_STEP follows every acknowledgement and every restart
  always_ff @(posedge clk)
    if (rst || !link)
      step_valid <= 1'b1;
    else if (!reading && ack_waiting != '0)
      step_valid <= 1'b1;
    else if (step_ready)
      step_valid <= 1'b0;

endmodule
