// Crossings of the finger bank from clk_core to clk_finger: the sample FIFO,
// the record handshake, and the committed table with its two handshakes. The
// finger side restarts while any of the four is down, drops the samples of a
// start-up time after that, and holds every transfer meanwhile, so the units
// only ever see consecutive samples and no word from before a restart.
module finger_links
  import stps_pkg::*;
#(
  parameter int VARIANT = VARIANT_A,
  parameter int SLOTS_PER_USER = FINGERS_PER_USER,
  localparam int USERS = users(VARIANT)
) (
  input  logic                   clk_core,
  input  logic                   rst_core,

  input  logic                   sample_valid,
  input  logic [31:0]            sample_time,
  input  logic [FINGER_WORD_BITS-1:0] sample_data,

  input  logic                   record_valid,
  output logic                   record_ready,
  input  assign_record_t         record,

  output logic [3:0]             table_row,
  input  logic [USERS/16-1:0][41:0] table_entries,
  input  logic [3:0]             shadow_lms_step,
  input  logic [1:0]             commit_ack,

  input  logic                   clk_finger,
  input  logic                   rst_finger,
  output logic                   restart,

  // samples for every unit, taken only when all of them are ready
  output logic                   word_valid,
  input  logic                   word_ready,
  output logic [FINGER_WORD_BITS+31:0] word,

  // records, each to the unit of its user
  output logic                   record_arrived,
  input  logic                   record_taken,
  output assign_record_t         record_out,

  output logic                   user_write,
  output logic [5:0]             user_index,
  output logic [23:0]            user_code,
  output logic [16:0]            user_offset,
  // LMS_STEP of each unit, engine 0's for units 0 and 1
  output logic [3:0][3:0]        lms_step
);

  // Only the weight positions and slot bits that the bank uses are sent. The
  // bits above them are zero (weights 4 to 7 in B, slot bit 2 with four slots).
  localparam int RECORD_SLOT_BITS = $clog2(SLOTS_PER_USER);
  localparam int RECORD_WEIGHT_BITS = 20 * antennas_per_engine(VARIANT);
  localparam int RECORD_BITS = $bits(assign_record_t) - FINGER_SLOT_BITS + RECORD_SLOT_BITS - 160
                               + RECORD_WEIGHT_BITS;
  localparam int RECORD_HEAD_BITS = RECORD_BITS - RECORD_WEIGHT_BITS - 32;

  // samples; the write port is closed in the first cycle of a core reset,
  // before the link flops have fallen
  logic         sample_link_core, sample_link, sample_word_valid, sample_word_ready;
  logic         unused_ready;

  async_fifo #(.WIDTH(FINGER_WORD_BITS + 32), .DEPTH_LOG2(4)) sample_fifo (
    .wr_clk     (clk_core),
    .wr_rst     (rst_core),
    .wr_valid   (sample_valid && !rst_core),
    .wr_data    ({sample_time, sample_data}),
    .wr_ready   (unused_ready),
    .wr_commit  (1'b0),
    .wr_discard (1'b0),
    .wr_link    (sample_link_core),
    .rd_clk     (clk_finger),
    .rd_rst     (rst_finger),
    .rd_valid   (sample_word_valid),
    .rd_data    (word),
    .rd_ready   (sample_word_ready),
    .rd_link    (sample_link)
  );

  // records
  logic                   record_link_core, record_link, record_free, record_waiting;
  logic [RECORD_BITS-1:0] record_bits;

  word_handshake #(.WIDTH(RECORD_BITS)) record_channel (
    .src_clk   (clk_core),
    .src_rst   (rst_core),
    .src_valid (record_valid && !rst_core),
    .src_data  ({record.user, record.slot[RECORD_SLOT_BITS-1:0], record.action, record.delay,
                 record.beam, record.weights[RECORD_WEIGHT_BITS-1:0], record.effect_time}),
    .src_ready (record_free),
    .src_link  (record_link_core),
    .dst_clk   (clk_finger),
    .dst_rst   (rst_finger),
    .dst_valid (record_waiting),
    .dst_data  (record_bits),
    .dst_ready (record_taken && !restart),
    .dst_link  (record_link)
  );

  assign record_ready = record_free && !rst_core;
  always_comb begin
    record_out = '0;
    {record_out.user, record_out.slot[RECORD_SLOT_BITS-1:0], record_out.action, record_out.delay,
     record_out.beam} = record_bits[RECORD_BITS-1 -: RECORD_HEAD_BITS];
    record_out.weights[RECORD_WEIGHT_BITS-1:0] = record_bits[32 +: RECORD_WEIGHT_BITS];
    record_out.effect_time = record_bits[31:0];
  end
  assign record_arrived = record_waiting && !restart;

  // committed table
  logic        table_link_core, table_link, step_link_core, step_link;
  logic        user_send, user_sent, user_arrived;
  logic [5:0]  send_index;
  logic [23:0] send_code;
  logic [16:0] send_offset;
  logic        step_send, step_sent, step_arrived;
  logic [7:0]  step_value, step_word;

  finger_table #(.VARIANT(VARIANT)) committed (
    .clk             (clk_core),
    .rst             (rst_core),
    .link            (sample_link_core && record_link_core && table_link_core && step_link_core),
    .table_row       (table_row),
    .table_entries   (table_entries),
    .shadow_lms_step (shadow_lms_step),
    .commit_ack      (commit_ack),
    .user_valid      (user_send),
    .user_ready      (user_sent),
    .user_index      (send_index),
    .user_code       (send_code),
    .user_offset     (send_offset),
    .step_valid      (step_send),
    .step_ready      (step_sent),
    .step_value      (step_value)
  );

  word_handshake #(.WIDTH(47)) user_channel (
    .src_clk   (clk_core),
    .src_rst   (rst_core),
    .src_valid (user_send),
    .src_data  ({send_index, send_code, send_offset}),
    .src_ready (user_sent),
    .src_link  (table_link_core),
    .dst_clk   (clk_finger),
    .dst_rst   (rst_finger),
    .dst_valid (user_arrived),
    .dst_data  ({user_index, user_code, user_offset}),
    .dst_ready (!restart),
    .dst_link  (table_link)
  );

  assign user_write = user_arrived && !restart;

  word_handshake #(.WIDTH(8)) step_channel (
    .src_clk   (clk_core),
    .src_rst   (rst_core),
    .src_valid (step_send),
    .src_data  (step_value),
    .src_ready (step_sent),
    .src_link  (step_link_core),
    .dst_clk   (clk_finger),
    .dst_rst   (rst_finger),
    .dst_valid (step_arrived),
    .dst_data  (step_word),
    .dst_ready (1'b1),
    .dst_link  (step_link)
  );

  // restart while any crossing is down, and from power-on
  initial restart = 1'b1;

  always_ff @(posedge clk_finger)
    restart <= rst_finger || !(sample_link && record_link && table_link && step_link);

  // Each unit gets its own kept copy. Fed from one register, two units had
  // their step registers merged by Yosys, and the survivor drove the other
  // unit across the die.
  for (genvar k = 0; k < 4; k++) begin : step_copy
    logic [3:0] step;

    (* keep *)
    always_ff @(posedge clk_finger)
      if (restart)
        step <= 4'(LMS_STEP_DEFAULT);
      else if (step_arrived)
        step <= step_word[4 * (k / 2) +: 4];

    assign lms_step[k] = step;
  end

  // After a restart the units clear their sum memories (up to 1,024 cycles in
  // B) before they take samples at the full rate, which the 16-word FIFO
  // cannot bridge. The words of the first 2,048 cycles are therefore dropped,
  // and the units start on consecutive samples after that.
  logic [10:0] warmup;
  logic        feeding;

  always_ff @(posedge clk_finger)
    if (restart)
      warmup <= '0;
    else if (!feeding)
      warmup <= warmup + 1'b1;

  assign feeding = &warmup;
  assign word_valid = sample_word_valid && feeding && !restart;
  assign sample_word_ready = restart || !feeding || word_ready;

endmodule
