// Finger bank: four finger units on clk_finger and their crossings from the
// core. The finger samples of each sampling instant cross as one FIFO word and
// go to all four units, records go one at a time to the unit of their user,
// and the committed user table and LMS_STEP follow each commit. The units are
// held in reset while any crossing is down, so a core reset restarts them as
// a finger reset does. Their soft symbols leave as type 0x20 block payloads.
module finger_bank
  import stps_pkg::*;
#(
  parameter int VARIANT = VARIANT_A,
  localparam int USERS = users(VARIANT)
) (
  input  logic                   clk_core,
  input  logic                   rst_core,

  // finger samples of the eight chip filters, one sampling instant a word
  input  logic                   sample_valid,
  input  logic [31:0]            sample_time,
  input  logic [159:0]           sample_data,

  // allocator records
  input  logic                   record_valid,
  output logic                   record_ready,
  input  assign_record_t         record,

  // shadow table and the engines' commit acknowledgements
  input  logic [USERS-1:0]       shadow_active,
  input  logic [USERS-1:0][23:0] shadow_code,
  input  logic [USERS-1:0][16:0] shadow_offset,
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
  localparam int RECORD_BITS = $bits(assign_record_t);

  // samples
  logic         sample_link_core, sample_link;
  logic         word_valid, word_ready;
  logic [191:0] word;
  logic [1:0]   unused_sample;

  async_fifo #(.WIDTH(192), .DEPTH_LOG2(4)) sample_fifo (
    .wr_clk     (clk_core),
    .wr_rst     (rst_core),
    .wr_valid   (sample_valid && !rst_core),
    .wr_data    ({sample_time, sample_data}),
    .wr_ready   (unused_sample[0]),
    .wr_commit  (1'b0),
    .wr_discard (1'b0),
    .wr_link    (sample_link_core),
    .rd_clk     (clk_finger),
    .rd_rst     (rst_finger),
    .rd_valid   (word_valid),
    .rd_data    (word),
    .rd_ready   (word_ready),
    .rd_link    (sample_link)
  );

  // records
  logic           record_link_core, record_link, record_free;
  logic           record_arrived, record_taken;
  assign_record_t record_out;
  logic [RECORD_BITS-1:0] record_bits;

  word_handshake #(.WIDTH(RECORD_BITS)) record_channel (
    .src_clk   (clk_core),
    .src_rst   (rst_core),
    .src_valid (record_valid && !rst_core),
    .src_data  (record),
    .src_ready (record_free),
    .src_link  (record_link_core),
    .dst_clk   (clk_finger),
    .dst_rst   (rst_finger),
    .dst_valid (record_arrived),
    .dst_data  (record_bits),
    .dst_ready (record_taken),
    .dst_link  (record_link)
  );

  // the link flops fall a cycle into a reset, the port at once
  assign record_ready = record_free && !rst_core;
  assign record_out = assign_record_t'(record_bits);

  // committed table
  logic        table_link_core, table_link, step_link_core, step_link;
  logic        user_send, user_sent, user_arrived, user_taken;
  logic [5:0]  user_index;
  logic [23:0] user_code;
  logic [16:0] user_offset;
  logic [46:0] user_word;
  logic        step_send, step_sent, step_arrived;
  logic [7:0]  step_value, step_word;

  finger_table #(.VARIANT(VARIANT)) committed (
    .clk             (clk_core),
    .rst             (rst_core),
    .link            (sample_link_core && record_link_core && table_link_core && step_link_core),
    .shadow_active   (shadow_active),
    .shadow_code     (shadow_code),
    .shadow_offset   (shadow_offset),
    .shadow_lms_step (shadow_lms_step),
    .commit_ack      (commit_ack),
    .user_valid      (user_send),
    .user_ready      (user_sent),
    .user_index      (user_index),
    .user_code       (user_code),
    .user_offset     (user_offset),
    .step_valid      (step_send),
    .step_ready      (step_sent),
    .step_value      (step_value)
  );

  word_handshake #(.WIDTH(47)) user_channel (
    .src_clk   (clk_core),
    .src_rst   (rst_core),
    .src_valid (user_send),
    .src_data  ({user_index, user_code, user_offset}),
    .src_ready (user_sent),
    .src_link  (table_link_core),
    .dst_clk   (clk_finger),
    .dst_rst   (rst_finger),
    .dst_valid (user_arrived),
    .dst_data  (user_word),
    .dst_ready (user_taken),
    .dst_link  (table_link)
  );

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

  // restart while any crossing is down
  logic restart;

  always_ff @(posedge clk_finger)
    restart <= rst_finger || !(sample_link && record_link && table_link && step_link);

  logic [7:0] lms_step;

  always_ff @(posedge clk_finger)
    if (restart)
      lms_step <= {2{4'(LMS_STEP_DEFAULT)}};
    else if (step_arrived)
      lms_step <= step_word;

  // units
  logic [3:0]       unit_sample_ready, unit_record_valid, unit_record_ready;
  logic [3:0]       unit_soft_valid, unit_gap, unit_lost;
  logic [3:0][5:0]  unit_soft_user;
  logic [3:0][26:0] unit_soft_slot;
  logic [3:0][15:0] unit_soft_i, unit_soft_q;
  logic [1:0]       record_unit;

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
  assign word_ready = restart || !feeding || &unit_sample_ready;
  assign record_unit = 2'(record_out.user / 6'(UNIT_USERS));
  assign record_taken = !restart && unit_record_ready[record_unit];
  assign user_taken = !restart;

  for (genvar k = 0; k < 4; k++) begin : unit
    assign unit_record_valid[k] = record_arrived && !restart && record_unit == 2'(k);

    finger_unit #(
      .VARIANT (VARIANT),
      .UNIT    (k)
    ) finger (
      .clk          (clk_finger),
      .rst          (restart),
      .sample_valid (word_valid && word_ready && feeding && !restart),
      .sample_ready (unit_sample_ready[k]),
      .sample_time  (word[191:160]),
      .sample_data  (word[159:0]),
      .user_write   (user_arrived && user_taken),
      .user_index   (user_word[46:41]),
      .user_code    (user_word[40:17]),
      .user_offset  (user_word[16:0]),
      .record_valid (unit_record_valid[k]),
      .record_ready (unit_record_ready[k]),
      .record       (record_out),
      .lms_step     (lms_step[4 * (k / 2) +: 4]),
      .soft_valid   (unit_soft_valid[k]),
      .soft_user    (unit_soft_user[k]),
      .soft_slot    (unit_soft_slot[k]),
      .soft_i       (unit_soft_i[k]),
      .soft_q       (unit_soft_q[k]),
      .sample_gap   (unit_gap[k]),
      .symbol_lost  (unit_lost[k])
    );
  end

  // blocks
  logic [3:0][31:0] unit_soft_value;
  logic             symbol_late;

  for (genvar k = 0; k < 4; k++) begin : value
    assign unit_soft_value[k] = {unit_soft_i[k], unit_soft_q[k]};
  end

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

  // faults as one-cycle pulses, a unit's flags being held until its reset
  logic [7:0] flags_seen;

  always_ff @(posedge clk_finger) begin
    flags_seen <= restart ? 8'd0 : {unit_gap, unit_lost};
    fault <= !restart && ({unit_gap, unit_lost} & ~flags_seen) != '0 || symbol_late;
  end

endmodule
