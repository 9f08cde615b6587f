// Committed user table of the finger units, on clk_core. When an engine
// acknowledges a commit, its users are read from the shadow one per cycle,
// which is safe because the shadow refuses writes until the commit's response,
// at least 131 cycles after the last acknowledgement, and reading both
// engines' users takes at most 70. An active user whose code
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

  // shadow, read from the register block's mirror by row, every bank of 16
  // users a cycle later, and the engines' acknowledgements
  output logic [3:0]             table_row,
  input  logic [USERS/16-1:0][41:0] table_entries,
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

  // read, select, compare and write stages; successive users differ, so the
  // stages never meet on one entry. The mirror answers a row with the entry
  // of every bank of 16 users, and the bank is chosen in the compare stage.
  localparam int QUARTERS = USERS / 16;

  logic                  select_valid;
  logic [INDEX_BITS-1:0] select_index;
  logic [QUARTERS-1:0][41:0] quarter_entry;
  logic                  compare_valid, compare_active, compare_held;
  logic [INDEX_BITS-1:0] compare_index, write_index;
  logic [40:0]           compare_entry, compare_stored, write_entry;
  logic                  write_valid, write_active, write_entry_valid;
  logic                  compare_lost, write_lost;

  // One read port serves the compare stage and the sender, so the sender
  // waits while a commit is being read.
  logic [INDEX_BITS-1:0] scan, found;
  logic [40:0]           entry_read;

  assign entry_read = held_entry[select_valid ? select_index : found];

  assign table_row = read_local[3:0];
  assign quarter_entry = table_entries;

  always_ff @(posedge clk) begin
    select_valid <= reading && !rst;
    select_index <= INDEX_BITS'({read_engine, read_local});
    compare_valid <= select_valid && !rst;
    compare_index <= select_index;
    {compare_active, compare_entry} <= quarter_entry[select_index[INDEX_BITS-1:4]];
    compare_stored <= entry_read;
    compare_held <= held[select_index];
    compare_lost <= !link;
  end

  always_ff @(posedge clk) begin
    write_valid <= compare_valid && !rst;
    write_index <= compare_index;
    write_entry <= compare_entry;
    write_active <= compare_active;
    write_lost <= compare_lost || !link;
    write_entry_valid <= compare_valid && compare_active
                         && (!compare_held || compare_stored != compare_entry);
  end

  always_ff @(posedge clk)
    if (write_entry_valid)
      held_entry[write_index] <= write_entry;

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

  // Queued users are sent by a pointer that visits one user per cycle and
  // looks its flag up a cycle ahead, which keeps a priority encoder and a wide
  // select off the path. A word crossing takes about ten cycles, so the
  // pointer costs little.
  logic hit, sending, send_start;

  assign send_start = !sending && hit && !select_valid;

  always_ff @(posedge clk)
    if (rst || !link) begin
      scan <= '0;
      hit <= 1'b0;
      sending <= 1'b0;
    end else if (sending) begin
      if (user_ready)
        sending <= 1'b0;
    end else if (hit) begin
      if (send_start) begin
        hit <= 1'b0;
        sending <= 1'b1;
        user_index <= 6'(found);
        {user_code, user_offset} <= entry_read;
      end
    end else begin
      hit <= queued[scan];
      found <= scan;
      scan <= scan + 1'b1;
    end

  assign user_valid = sending;

  always_ff @(posedge clk)
    if (rst) begin
      held <= '0;
      committed_active <= '0;
      queued <= '0;
    end else begin
      if (!link) begin
        held <= committed_active;
        queued <= committed_active;
      end else if (send_start)
        queued[found] <= 1'b0;

      // An active user is queued too if the link was down since its compare,
      // which may have read a flag that the link-down then cleared. Its entry
      // is the one that the compare found, and without this the restarted
      // unit never got it.
      if (write_valid) begin
        committed_active[write_index] <= write_active;
        if (write_entry_valid || write_active && (write_lost || !link)) begin
          held[write_index] <= 1'b1;
          queued[write_index] <= 1'b1;
        end
      end
    end

`ifndef SYNTHESIS
  always @(posedge clk)
    if (!rst && (committed_active & ~held) != '0)
      $error("finger_table: a committed active user is not held by its unit");
`endif

  // LMS_STEP follows every acknowledgement and every restart
  always_ff @(posedge clk)
    if (rst || !link)
      step_valid <= 1'b1;
    else if (!reading && ack_waiting != '0)
      step_valid <= 1'b1;
    else if (step_ready)
      step_valid <= 1'b0;

endmodule
