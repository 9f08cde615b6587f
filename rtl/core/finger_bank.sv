// Finger bank: four finger units on clk_finger, their crossings from the core
// and the gathering of their soft symbols into type 0x20 block payloads. The
// samples of each sampling instant go to all four units at once, records go
// to the unit of their user through a queue per unit, and the committed users
// and LMS_STEP follow each commit. The units are held in reset while any
// crossing is down, so a core reset restarts them as a finger reset does.
module finger_bank
  import stps_pkg::*;
#(
  parameter int VARIANT = VARIANT_A,
  parameter int UNITS_BUILT = 4,
  parameter int SLOTS_PER_USER = FINGERS_PER_USER,
  localparam int USERS = users(VARIANT)
) (
  input  logic                   clk_core,
  input  logic                   rst_core,

  // finger samples of the eight chip filters, one sampling instant a word
  input  logic                   sample_valid,
  input  logic [31:0]            sample_time,
  input  logic [FINGER_WORD_BITS-1:0] sample_data,

  // allocator records
  input  logic                   record_valid,
  output logic                   record_ready,
  input  assign_record_t         record,

  // shadow table, read from the register block's mirror, and the engines'
  // commit acknowledgements
  output logic [3:0]             table_row,
  input  logic [USERS/16-1:0][41:0] table_entries,
  input  logic [3:0]             shadow_lms_step,
  input  logic [1:0]             commit_ack,

  input  logic                   clk_finger,
  input  logic                   rst_finger,

  // block payloads, taken in every cycle
  output logic                   block_valid,
  output logic [31:0]            block_data,
  output logic                   block_last,
  output logic                   fault
);

  localparam int UNIT_USERS = USERS / 4;

  logic           restart, word_valid, word_ready, record_arrived, record_taken;
  logic           user_write;
  logic [FINGER_WORD_BITS+31:0] word;
  assign_record_t record_out;
  logic [5:0]     user_index;
  logic [23:0]    user_code;
  logic [16:0]    user_offset;
  logic [3:0][3:0] lms_step;

  finger_links #(.VARIANT(VARIANT), .SLOTS_PER_USER(SLOTS_PER_USER)) links (
    .clk_core        (clk_core),
    .rst_core        (rst_core),
    .sample_valid    (sample_valid),
    .sample_time     (sample_time),
    .sample_data     (sample_data),
    .record_valid    (record_valid),
    .record_ready    (record_ready),
    .record          (record),
    .table_row       (table_row),
    .table_entries   (table_entries),
    .shadow_lms_step (shadow_lms_step),
    .commit_ack      (commit_ack),
    .clk_finger      (clk_finger),
    .rst_finger      (rst_finger),
    .restart         (restart),
    .word_valid      (word_valid),
    .word_ready      (word_ready),
    .word            (word),
    .record_arrived  (record_arrived),
    .record_taken    (record_taken),
    .record_out      (record_out),
    .user_write      (user_write),
    .user_index      (user_index),
    .user_code       (user_code),
    .user_offset     (user_offset),
    .lms_step        (lms_step)
  );

  // A unit holds a record back while the slot's previous record has not taken
  // effect, up to about 3,600 samples at ACCUM_COUNT 3. The queues keep that
  // wait away from the allocator, whose detector would otherwise stall and
  // hold pages back from the engines.
  logic [3:0]       queue_ready, queue_valid, unit_record_ready;
  assign_record_t   queue_record [4];
  logic [1:0]       record_unit;

  assign record_unit = 2'(record_out.user / 6'(UNIT_USERS));
  assign record_taken = queue_ready[record_unit];

  // A's records of 216 bits share six EBRs, which saves about 800 LUT4 of
  // LUT RAM. B has too few EBRs left on the device, and its 136-bit records
  // stay in a LUT RAM queue per unit. Six slots per user add a bit to both.
  if (VARIANT == VARIANT_A) begin : queues
    finger_queues #(.SLOTS_PER_USER(SLOTS_PER_USER)) records (
      .clk       (clk_finger),
      .rst       (restart),
      .in_valid  (record_arrived),
      .in_unit   (record_unit),
      .in_ready  (queue_ready),
      .in_data   (record_out),
      .out_valid (queue_valid),
      .out_ready (unit_record_ready),
      .out_data  (queue_record)
    );
  end else begin : queues
    for (genvar k = 0; k < 4; k++) begin : queue
      finger_queue #(.VARIANT(VARIANT), .SLOTS_PER_USER(SLOTS_PER_USER), .DEPTH_LOG2(4)) records (
        .clk       (clk_finger),
        .rst       (restart),
        .in_valid  (record_arrived && record_unit == 2'(k)),
        .in_ready  (queue_ready[k]),
        .in_data   (record_out),
        .out_valid (queue_valid[k]),
        .out_ready (unit_record_ready[k]),
        .out_data  (queue_record[k])
      );
    end
  end

  // sample writer and rounds, shared by the units
  logic             window_write, round_ready, round_start, round_running, sample_gap;
  logic [8:0]       window_address;
  logic [16*FINGER_PART_BITS-1:0] window_data;
  logic [3:0]       round_position;
  logic [30:0]      round_now;
  logic [15:0]      frame_chip;
  logic [3:0]       unit_sums_ready;

  finger_front front (
    .clk            (clk_finger),
    .rst            (restart),
    .sample_valid   (word_valid),
    .sample_ready   (word_ready),
    .sample_time    (word[FINGER_WORD_BITS +: 32]),
    .sample_data    (word[FINGER_WORD_BITS-1:0]),
    .units_ready    (&unit_sums_ready),
    .window_write   (window_write),
    .window_address (window_address),
    .window_data    (window_data),
    .round_ready    (round_ready),
    .round_start    (round_start),
    .round_running  (round_running),
    .round_position (round_position),
    .round_now      (round_now),
    .frame_chip     (frame_chip),
    .sample_gap     (sample_gap)
  );

  // units
  logic [3:0]       unit_soft_valid, unit_lost;
  logic [3:0][5:0]  unit_soft_user;
  logic [3:0][26:0] unit_soft_slot;
  logic [3:0][15:0] unit_soft_i, unit_soft_q;
  logic [3:0][31:0] unit_soft_value;

  for (genvar k = 0; k < UNITS_BUILT; k++) begin : unit
    finger_unit #(
      .VARIANT        (VARIANT),
      .UNIT           (k),
      .SLOTS_PER_USER (SLOTS_PER_USER)
    ) finger (
      .clk          (clk_finger),
      .rst          (restart),
      .window_write   (window_write),
      .window_address (window_address),
      .window_data    (window_data),
      .round_ready    (round_ready),
      .round_start    (round_start),
      .round_running  (round_running),
      .round_position (round_position),
      .round_now      (round_now),
      .frame_chip     (frame_chip),
      .sums_ready     (unit_sums_ready[k]),
      .user_write   (user_write),
      .user_index   (user_index),
      .user_code    (user_code),
      .user_offset  (user_offset),
      .record_valid (queue_valid[k] && !restart),
      .record_ready (unit_record_ready[k]),
      .record       (queue_record[k]),
      .lms_step     (lms_step[k]),
      .soft_valid   (unit_soft_valid[k]),
      .soft_user    (unit_soft_user[k]),
      .soft_slot    (unit_soft_slot[k]),
      .soft_i       (unit_soft_i[k]),
      .soft_q       (unit_soft_q[k]),
      .symbol_lost  (unit_lost[k])
    );

    assign unit_soft_value[k] = {unit_soft_i[k], unit_soft_q[k]};
  end

  // Units past UNITS_BUILT are left out only for the capacity probe of the
  // full-size flow (FINGER_UNITS), which is never simulated.
  for (genvar k = UNITS_BUILT; k < 4; k++) begin : left_out
    assign unit_sums_ready[k] = 1'b1;
    assign unit_record_ready[k] = 1'b1;
    assign unit_soft_valid[k] = 1'b0;
    assign unit_soft_user[k] = '0;
    assign unit_soft_slot[k] = '0;
    assign unit_soft_i[k] = '0;
    assign unit_soft_q[k] = '0;
    assign unit_lost[k] = 1'b0;
    assign unit_soft_value[k] = '0;
  end

  // blocks
  logic symbol_late;

  finger_blocks #(.VARIANT(VARIANT)) blocks (
    .clk         (clk_finger),
    .rst         (rst_finger),
    .restart     (restart),
    .soft_valid  (unit_soft_valid),
    .soft_user   (unit_soft_user),
    .soft_slot   (unit_soft_slot),
    .soft_value  (unit_soft_value),
    .block_valid (block_valid),
    .block_data  (block_data),
    .block_last  (block_last),
    .symbol_late (symbol_late)
  );

  // faults as one-cycle pulses, a flag being held until its reset
  logic [4:0] flags_seen;

  always_ff @(posedge clk_finger) begin
    flags_seen <= restart ? 5'd0 : {sample_gap, unit_lost};
    fault <= !restart && ({sample_gap, unit_lost} & ~flags_seen) != '0 || symbol_late;
  end

endmodule
