// One search engine: sequencer, code generator, correlator and the crossbar and grid
module engine
  import stps_pkg::*;
#(
  parameter int VARIANT = VARIANT_A,
  parameter int ENGINE = 0,
  localparam int NU = users_per_engine(VARIANT)
) (
  input  logic        clk,
  input  logic        rst,

  // time base
  input  logic        time_loaded,
  input  logic        sample_strobe,
  input  logic [31:0] sample_time,
  input  logic [31:0] aligned_time,
  input  logic [16:0] aligned_index,
  input  logic [1:0]  aligned_blanked,

  // sample buffer streams, one per slot
  output logic [SLOTS-1:0][8:0]  rd_addr,
  input  logic [SLOTS-1:0]       rd_valid,
  input  logic [SLOTS-1:0][SEARCH_WORD_BITS-1:0] rd_data,

  // user table write-through, shadow settings and the commit
  input  logic                user_we,
  input  logic [5:0]          user_index,
  input  logic [1:0]          user_field,
  input  logic [23:0]         user_wdata,
  input  logic [7:0]          shadow_accum_count,
  input  logic [7:0]          shadow_threshold,
  input  logic                commit_req,
  output logic                commit_ack,
  output logic [31:0]         commit_time,
  output logic [15:0]         table_version,
  output logic                steer_copy_busy,

  // steering shadow write, for either engine
  input  logic        steer_we,
  input  logic        steer_engine,
  input  logic [3:0]  steer_beam,
  input  logic [2:0]  steer_antenna,
  input  logic [19:0] steer_weight,

  // detector
  output logic             grid_ready,
  output grid_desc_t       grid_desc,
  input  logic             grid_release,
  input  logic             grid_keep,
  input  logic             page_return,
  input  logic             dump_request,
  input  logic [5:0]       dump_user,
  input  logic             grid_rd_valid,
  input  logic             grid_rd_page,
  input  logic [12:0]      grid_rd_cell,
  input  logic             grid_rd_clear,
  output logic [31:0]      grid_rd_data,
  input  logic [3:0]       weight_rd_beam,
  input  logic             weight_rd_parity,
  output logic [159:0]     weight_rd_data,

  output logic             page_wanted,

  // a job or steering copy that found its unit still busy
  output logic             schedule_fault
);

  // sequencer
  logic        correlator_busy, code_busy;
  logic        job_start, job_first, job_last;
  logic [31:0] job_time;
  pass_desc_t  job_desc;
  logic        code_load;
  logic [23:0] code_number;
  logic [7:0]  code_symbol;
  logic        steer_copy, steer_copy_parity;
  logic        grid_done, grid_done_page;
  logic        seq_commit_ack;
  logic [31:0] seq_commit_time;

  engine_seq #(.VARIANT(VARIANT), .ENGINE(ENGINE)) u_seq (
    .clk, .rst,
    .time_loaded, .sample_strobe, .sample_time, .aligned_time, .aligned_index, .aligned_blanked,
    .user_we, .user_index, .user_field, .user_wdata, .shadow_accum_count, .shadow_threshold,
    .commit_req, .commit_ack(seq_commit_ack), .commit_time(seq_commit_time), .version(table_version),
    .steer_copy, .steer_copy_parity,
    .units_idle(!correlator_busy && !code_busy),
    .job_start, .job_time, .job_first, .job_last, .job_desc,
    .code_load, .code_number, .code_symbol,
    .grid_done, .grid_done_page, .grid_ready, .grid_desc, .grid_release, .grid_keep, .page_return,
    .dump_request, .dump_user, .page_wanted
  );

  // The acknowledgement goes to the register block, far from the crossbar that
  // takes the identical steering copy pulse, so it leaves through a register
  // of its own.
  always_ff @(posedge clk) begin
    commit_ack <= seq_commit_ack && !rst;
    commit_time <= seq_commit_time;
  end

  // The sequencer registers the units' idle flag, so it sees them idle a cycle
  // late, and the correlator starts a cycle after the sequencer, which keeps
  // both crossings to one register.
  // Launches are at least a strobe apart, and a job's samples depend on its
  // time only, so neither changes a result.
  logic        correlator_start, correlator_first, correlator_last;
  logic [10:0] correlator_time;
  pass_desc_t  correlator_desc;

  always_ff @(posedge clk) begin
    correlator_start <= job_start && !rst;
    correlator_time <= job_time[10:0];
    correlator_first <= job_first;
    correlator_last <= job_last;
    correlator_desc <= job_desc;
  end

  // code generator
  logic code_go, chip_valid, chip_first, chip_re_negative, chip_im_negative;

  code_gen u_code (
    .clk, .rst,
    .load(code_load), .load_code(code_number), .load_symbol(code_symbol), .load_busy(code_busy),
    .job_start,
    .go(code_go), .chip_valid, .chip_first, .chip_re_negative, .chip_im_negative
  );

  // correlator and its despread store
  logic                pass_valid, pass_half;
  pass_desc_t          pass_desc;
  logic                store_rd_enable, store_rd_half;
  logic [15:0][4:0]    store_rd_addr;
  logic [15:0][2*DESPREAD_BITS-1:0] store_rd_data;

  // The correlator takes its reset through two registers of its own, because
  // the engine's reset comes from the clock block at the die's edge and its
  // copy reached the correlator's slot and store flip-flops across the die.
  // Its reset comes and goes two cycles after the sequencer's, which cannot
  // start a job in that time: a job needs a commit, and the commit request
  // reaches the sequencer from the register block no sooner than its own
  // reset's release plus a register request. The registers start set, so the
  // correlator is held from configuration as it was on the engine's reset.
  (* keep *) logic [1:0] correlator_rst = 2'b11;

  always_ff @(posedge clk)
    correlator_rst <= {correlator_rst[0], rst};

  correlator #(.VARIANT(VARIANT)) u_correlator (
    .clk, .rst(correlator_rst[1]),
    .job_start(correlator_start), .job_time(correlator_time), .job_first(correlator_first),
    .job_last(correlator_last), .job_desc(correlator_desc),
    .busy(correlator_busy),
    .code_go, .chip_valid, .chip_first, .chip_re_negative, .chip_im_negative,
    .rd_addr, .rd_valid, .rd_data,
    .pass_valid, .pass_half, .pass_desc,
    .store_rd_enable, .store_rd_half, .store_rd_addr, .store_rd_data
  );

  // crossbar, power and grid pages
  // The crossbar takes its reset from a register of its own, because the
  // engine's reset copy reached its flip-flops across the die. Its reset comes
  // and goes a cycle after the other units', while the correlator has no pass
  // for it, so no result moves.
  logic grid_rst = 1'b1;

  (* keep *)
  always_ff @(posedge clk)
    grid_rst <= rst;

  crossbar_grid #(.VARIANT(VARIANT)) u_grid (
    .clk, .rst(grid_rst),
    .pass_valid, .pass_half, .pass_desc,
    .store_rd_enable, .store_rd_half, .store_rd_addr, .store_rd_data,
    .steer_we(steer_we && steer_engine == 1'(ENGINE)),
    .steer_beam, .steer_antenna, .steer_weight,
    .steer_copy, .steer_copy_parity, .steer_copy_busy,
    .weight_rd_beam, .weight_rd_parity, .weight_rd_data,
    .grid_done, .grid_done_page,
    .grid_rd_valid, .grid_rd_page, .grid_rd_cell, .grid_rd_clear, .grid_rd_data
  );

  always_ff @(posedge clk)
    schedule_fault <= !rst && (correlator_start && correlator_busy || job_start && code_busy ||
                               steer_copy && steer_copy_busy);

`ifndef SYNTHESIS
  // the unit that found itself busy drops the job or copy
  always @(posedge clk)
    if (!rst && schedule_fault)
      $error("engine %0d: a job or steering copy came while its unit was busy and was lost", ENGINE);
`endif

endmodule
