// Search core: chip filters and sample buffers of the eight antennas, the two
// engines, the path detector with the finger allocator, the finger bank, and
// the core registers.
// In A both engines read every antenna, one read stream each. In B each engine
// owns its sector's four antennas and takes both streams of each, the second
// for the slots that sit 24 delays further on.
module stps_core
  import stps_pkg::*;
#(
  parameter int VARIANT = VARIANT_A,
  // 0 leaves the finger bank out of a full-chip netlist until its units fit
  // the device; simulation always builds it
  parameter bit FINGER_BANK = 1'b1,
  parameter int FINGER_UNITS = 4,
  localparam int USERS = users(VARIANT),
  localparam int NU = users_per_engine(VARIANT)
) (
  input  logic         clk_core,
  // reset copies: registers, shared units, engine 0, engine 1
  input  logic [3:0]   rst_core,
  input  logic         clk_finger,
  input  logic         rst_finger,

  // aligned samples from the shell
  input  logic         sample_strobe,
  input  logic [31:0]  aligned_time,
  input  logic [2:0]   aligned_frame,
  input  logic [16:0]  aligned_index,
  input  logic [191:0] aligned_sample,
  input  logic [1:0]   aligned_blanked,
  input  logic         time_loaded,
  input  logic [31:0]  sample_time,
  output logic [5:0]   latency,
  output logic         retime,

  // register bus
  input  logic         reg_valid,
  input  logic         reg_write,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_done,
  output logic [2:0]   reg_status,
  output logic [31:0]  reg_rdata,
  output logic [31:0]  reg_aux,

  // payload streams
  output logic         report_valid,
  input  logic         report_ready,
  output logic [31:0]  report_data,
  output logic         report_last,
  output logic         dump_valid,
  input  logic         dump_ready,
  output logic [31:0]  dump_data,
  output logic         dump_last,
  output logic         dump_truncated,

  // soft-symbol block payloads and finger faults, clk_finger
  output logic         soft_valid,
  output logic [31:0]  soft_data,
  output logic         soft_last,
  output logic         soft_fault,

  // value of the VARIANT register, read by the shell
  output logic [7:0]   variant_id
);

  assign variant_id = 8'(VARIANT);

  // registers
  logic [4:0]  filter_shift;
  logic        dump_request, dump_started;
  logic [5:0]  dump_user;
  logic        user_we;
  logic [3:0]  table_row;
  logic [USERS/16-1:0][41:0] table_entries;
  logic [5:0]  user_index;
  logic [1:0]  user_field;
  logic [23:0] user_wdata;
  logic [7:0]  accum_count, threshold;
  logic [3:0]  lms_step;
  logic        steer_we, steer_engine;
  logic [3:0]  steer_beam;
  logic [2:0]  steer_antenna;
  logic [19:0] steer_weight;
  logic        commit_req;
  logic [1:0]  commit_ack;
  logic [1:0][31:0] commit_time;
  logic [1:0]  steer_copy_busy;
  logic [1:0][15:0] table_version;

  core_regs #(
    .VARIANT (VARIANT)
  ) regs (
    .clk           (clk_core),
    .rst           (rst_core[0]),
    .reg_valid     (reg_valid),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_done      (reg_done),
    .reg_status    (reg_status),
    .reg_rdata     (reg_rdata),
    .reg_aux       (reg_aux),
    .sample_time   (sample_time),
    .latency       (latency),
    .retime        (retime),
    .filter_shift  (filter_shift),
    .dump_request  (dump_request),
    .dump_user     (dump_user),
    .dump_started  (dump_started),
    .table_row     (table_row),
    .table_entries (table_entries),
    .user_we       (user_we),
    .user_index    (user_index),
    .user_field    (user_field),
    .user_wdata    (user_wdata),
    .accum_count   (accum_count),
    .threshold     (threshold),
    .lms_step      (lms_step),
    .steer_we      (steer_we),
    .steer_engine  (steer_engine),
    .steer_beam    (steer_beam),
    .steer_antenna (steer_antenna),
    .steer_weight  (steer_weight),
    .commit_req    (commit_req),
    .commit_ack    (commit_ack),
    .commit_time   (commit_time),
    .copy_busy     (steer_copy_busy),
    .table_version (table_version)
  );

  // The loaded strobe is registered once per engine and once per filter, so
  // that no single flop reaches across the die to all eight filters.
  // The aligned time, samples and flags hold for 12 cycles after the strobe,
  // so the whole core simply runs a cycle behind the reader.
  logic [9:0] strobe;

  for (genvar k = 0; k < 10; k++) begin : g_strobe
    (* keep *)
    always_ff @(posedge clk_core)
      strobe[k] <= sample_strobe && time_loaded;
  end

  // chip filters and sample buffers
  logic [7:0]        search_valid;
  logic [7:0][31:0]  search_time;
  logic [7:0][SEARCH_SAMPLE_BITS-1:0] search_sample;
  logic [7:0][1:0][8:0] buffer_rd_addr;
  logic [7:0][1:0]   buffer_rd_valid;
  logic [7:0][SEARCH_WORD_BITS-1:0] buffer_rd_data;
  logic [7:0]        finger_valid;
  logic [7:0][31:0]  finger_time;
  logic [7:0][FINGER_SAMPLE_BITS-1:0] finger_sample;

  for (genvar a = 0; a < 8; a++) begin : antenna
    chip_filter filter (
      .clk           (clk_core),
      .rst           (rst_core[1]),
      .filter_shift  (filter_shift),
      .in_valid      (strobe[2 + a]),
      .in_time       (aligned_time),
      .in_sample     (aligned_sample[24*a +: 24]),
      .search_valid  (search_valid[a]),
      .search_time   (search_time[a]),
      .search_sample (search_sample[a]),
      .finger_valid  (finger_valid[a]),
      .finger_time   (finger_time[a]),
      .finger_sample (finger_sample[a])
    );

    sample_buffer buffer (
      .clk       (clk_core),
      .rst       (rst_core[1]),
      .wr_valid  (search_valid[a]),
      .wr_time   (search_time[a][10:0]),
      .wr_sample (search_sample[a]),
      .rd_addr   (buffer_rd_addr[a]),
      .rd_valid  (buffer_rd_valid[a]),
      .rd_data   (buffer_rd_data[a])
    );
  end

  // engines
  logic [1:0][SLOTS-1:0][8:0]  slot_rd_addr;
  logic [1:0][SLOTS-1:0]       slot_rd_valid;
  logic [1:0][SLOTS-1:0][SEARCH_WORD_BITS-1:0] slot_rd_data;
  logic [1:0]                  grid_ready, grid_release, grid_rd_valid, grid_rd_clear;
  logic [1:0]                  grid_keep, page_return;
  grid_desc_t [1:0]            grid_desc;
  logic [1:0]                  grid_rd_page;
  logic [1:0][12:0]            grid_rd_cell;
  logic [1:0][31:0]            grid_rd_data;
  logic [1:0][3:0]             weight_rd_beam;
  logic [1:0]                  weight_rd_parity;
  logic [1:0][159:0]           weight_rd_data;
  logic [1:0]                  schedule_fault;
  logic [1:0]                  page_wanted;
  logic [3:0]                  detector_weight_beam;
  logic                        detector_weight_parity;

  assign weight_rd_beam = {2{detector_weight_beam}};
  assign weight_rd_parity = {2{detector_weight_parity}};

  // slot to buffer stream map
  always_comb
    for (int e = 0; e < 2; e++)
      for (int s = 0; s < SLOTS; s++) begin
        int antenna_index, stream;
        antenna_index = VARIANT == VARIANT_B ? 4 * e + s % 4 : s;
        stream = VARIANT == VARIANT_B ? s / 4 : e;
        slot_rd_valid[e][s] = buffer_rd_valid[antenna_index][stream];
        slot_rd_data[e][s] = buffer_rd_data[antenna_index];
      end

  always_comb
    for (int a = 0; a < 8; a++)
      for (int stream = 0; stream < 2; stream++)
        if (VARIANT == VARIANT_B)
          buffer_rd_addr[a][stream] = slot_rd_addr[a / 4][a % 4 + 4 * stream];
        else
          buffer_rd_addr[a][stream] = slot_rd_addr[stream][a];

  for (genvar e = 0; e < 2; e++) begin : search
    engine #(
      .VARIANT (VARIANT),
      .ENGINE  (e)
    ) engine (
      .clk                (clk_core),
      .rst                (rst_core[2 + e]),
      .time_loaded        (time_loaded),
      .sample_strobe      (strobe[e]),
      .sample_time        (sample_time),
      .aligned_time       (aligned_time),
      .aligned_index      (aligned_index),
      .aligned_blanked    (aligned_blanked),
      .rd_addr            (slot_rd_addr[e]),
      .rd_valid           (slot_rd_valid[e]),
      .rd_data            (slot_rd_data[e]),
      .user_we            (user_we),
      .user_index         (user_index),
      .user_field         (user_field),
      .user_wdata         (user_wdata),
      .shadow_accum_count (accum_count),
      .shadow_threshold   (threshold),
      .commit_req         (commit_req),
      .commit_ack         (commit_ack[e]),
      .commit_time        (commit_time[e]),
      .table_version      (table_version[e]),
      .steer_copy_busy    (steer_copy_busy[e]),
      .steer_we           (steer_we),
      .steer_engine       (steer_engine),
      .steer_beam         (steer_beam),
      .steer_antenna      (steer_antenna),
      .steer_weight       (steer_weight),
      .grid_ready         (grid_ready[e]),
      .grid_desc          (grid_desc[e]),
      .grid_release       (grid_release[e]),
      .grid_keep          (grid_keep[e]),
      .page_return        (page_return[e]),
      .dump_request       (dump_request),
      .dump_user          (dump_user),
      .grid_rd_valid      (grid_rd_valid[e]),
      .grid_rd_page       (grid_rd_page[e]),
      .grid_rd_cell       (grid_rd_cell[e]),
      .grid_rd_clear      (grid_rd_clear[e]),
      .grid_rd_data       (grid_rd_data[e]),
      .weight_rd_beam     (weight_rd_beam[e]),
      .weight_rd_parity   (weight_rd_parity[e]),
      .weight_rd_data     (weight_rd_data[e]),
      .page_wanted        (page_wanted[e]),
      .schedule_fault     (schedule_fault[e])
    );
  end

  // The allocator must forget its fingers whenever the finger domain was reset,
  // or a finger on a steady path would never be assigned again.
  logic finger_reset;

  sync_bits #(.WIDTH(1)) sync_finger_reset (
    .clk (clk_core),
    .d   (rst_finger),
    .q   (finger_reset)
  );

  logic           record_valid, record_ready;
  assign_record_t record;

  // The payload streams leave through register slices, because the frame
  // writers that take them sit in the shell, often far from the detector.
  logic        detector_report_valid, detector_report_ready, detector_report_last;
  logic        detector_dump_valid, detector_dump_ready, detector_dump_last;
  logic [31:0] detector_report_data, detector_dump_data;

  stream_slice #(.WIDTH(33)) report_slice (
    .clk       (clk_core),
    .rst       (rst_core[1]),
    .in_valid  (detector_report_valid),
    .in_ready  (detector_report_ready),
    .in_data   ({detector_report_last, detector_report_data}),
    .out_valid (report_valid),
    .out_ready (report_ready),
    .out_data  ({report_last, report_data})
  );

  stream_slice #(.WIDTH(33)) dump_slice (
    .clk       (clk_core),
    .rst       (rst_core[1]),
    .in_valid  (detector_dump_valid),
    .in_ready  (detector_dump_ready),
    .in_data   ({detector_dump_last, detector_dump_data}),
    .out_valid (dump_valid),
    .out_ready (dump_ready),
    .out_data  ({dump_last, dump_data})
  );

  // The detector takes its reset through a register of its own, because the
  // shared copy from the clock block reached its flip-flops across the die.
  // It enters and leaves reset a cycle after the units around it. Whatever it
  // sends in that first cycle meets units already in reset and is dropped (the
  // grid pages take a cycle-late copy too), and after the release no grid can
  // reach it before a commit.
  logic detector_rst = 1'b1;

  (* keep *)
  always_ff @(posedge clk_core)
    detector_rst <= rst_core[1];

  path_detector #(
    .VARIANT (VARIANT)
  ) detector (
    .clk              (clk_core),
    .rst              (detector_rst),
    .grid_ready       (grid_ready),
    .grid_desc        (grid_desc),
    .grid_release     (grid_release),
    .grid_keep        (grid_keep),
    .page_return      (page_return),
    .page_wanted      (page_wanted),
    .grid_rd_valid    (grid_rd_valid),
    .grid_rd_page     (grid_rd_page),
    .grid_rd_cell     (grid_rd_cell),
    .grid_rd_clear    (grid_rd_clear),
    .grid_rd_data     (grid_rd_data),
    .weight_rd_beam   (detector_weight_beam),
    .weight_rd_parity (detector_weight_parity),
    .weight_rd_data   (weight_rd_data),
    .dump_started     (dump_started),
    .dump_truncated   (dump_truncated),
    .finger_reset     (finger_reset),
    .record_valid     (record_valid),
    .record_ready     (record_ready),
    .record           (record),
    .report_valid     (detector_report_valid),
    .report_ready     (detector_report_ready),
    .report_data      (detector_report_data),
    .report_last      (detector_report_last),
    .dump_valid       (detector_dump_valid),
    .dump_ready       (detector_dump_ready),
    .dump_data        (detector_dump_data),
    .dump_last        (detector_dump_last)
  );

  if (FINGER_BANK) begin : g_bank
    // The eight filters run in step, so the first one's strobe and time stand
    // for all of them.
    finger_bank #(
      .VARIANT     (VARIANT),
      .UNITS_BUILT (FINGER_UNITS)
    ) fingers (
      .clk_core        (clk_core),
      .rst_core        (rst_core[1]),
      .sample_valid    (finger_valid[0]),
      .sample_time     (finger_time[0]),
      .sample_data     (finger_sample),
      .record_valid    (record_valid),
      .record_ready    (record_ready),
      .record          (record),
      .table_row       (table_row),
      .table_entries   (table_entries),
      .shadow_lms_step (lms_step),
      .commit_ack      (commit_ack),
      .clk_finger      (clk_finger),
      .rst_finger      (rst_finger),
      .block_valid     (soft_valid),
      .block_data      (soft_data),
      .block_last      (soft_last),
      .fault           (soft_fault)
    );
  end else begin : g_no_bank
    assign record_ready = 1'b1;
    assign table_row = '0;
    assign soft_valid = 1'b0;
    assign soft_data = '0;
    assign soft_last = 1'b0;
    assign soft_fault = 1'b0;
  end

endmodule
