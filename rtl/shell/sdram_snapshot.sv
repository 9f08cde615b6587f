// SDRAM snapshot controller: capture of the aligned samples and their readout.
// On clk_core a capture takes the 192-bit sample of every strobe and sends it
// as six 32-bit words through a gray-coded FIFO to the SDRAM engine, followed by
// an end marker. The engine writes the words from address 0 and, on a readout
// request, sends the stored words in blocks through a packet FIFO to clk_sys.
// Commands and status are on clk_core, and capture and readout never overlap.
module sdram_snapshot #(
  parameter int T_RCD = 2,
  parameter int T_RP = 2,
  parameter int T_RAS = 5,
  parameter int T_RC = 7,
  parameter int T_WR = 2,
  parameter int T_RRD = 2,
  parameter int T_RFC = 7,
  parameter int T_MRD = 2,
  parameter int CAS_LATENCY = 3,
  parameter int READ_LATENCY = 7,
  parameter int REFRESH_CYCLES = 750,
  parameter int POWER_UP_CYCLES = 20000
) (
  input  logic         clk_core,
  input  logic         rst_core,

  // aligned samples
  input  logic         sample_strobe,
  input  logic [31:0]  aligned_time,
  input  logic [191:0] aligned_sample,

  // commands and status
  input  logic         capture_start,
  input  logic [21:0]  capture_samples,
  input  logic         capture_stop,
  input  logic         readout_start,
  output logic         command_ready,
  output logic         snapshot_ready,
  output logic         snapshot_busy,
  output logic         snapshot_capturing,
  output logic         snapshot_reading,
  output logic         snapshot_stored,
  output logic         snapshot_overflow,
  output logic         snapshot_cut,
  output logic [31:0]  snapshot_start_time,
  output logic [21:0]  snapshot_samples,

  input  logic         clk_sdram,
  input  logic         rst_sdram,

  // to sdram_io
  output logic         cke,
  output logic         cs_n,
  output logic         ras_n,
  output logic         cas_n,
  output logic         we_n,
  output logic [1:0]   ba,
  output logic [12:0]  addr,
  output logic [3:0]   dqm,
  output logic [31:0]  dq_out,
  output logic         dq_drive,
  input  logic [31:0]  dq_in,

  // readout stream
  input  logic         clk_sys,
  input  logic         rst_sys,
  output logic         readout_valid,
  output logic [31:0]  readout_data,
  output logic         readout_last,
  input  logic         readout_ready
);

  localparam int MAX_SAMPLES = (1 << 24) / 6;

  localparam logic [1:0] EVENT_READY = 2'd0;
  localparam logic [1:0] EVENT_STORED = 2'd1;
  localparam logic [1:0] EVENT_READ_DONE = 2'd2;

  // crossings
  logic        fifo_valid, fifo_ready, fifo_link;
  logic [32:0] fifo_data;
  logic        engine_write_valid, engine_write_ready, engine_fifo_link;
  logic [32:0] engine_write_data;

  async_fifo #(.WIDTH(33), .DEPTH_LOG2(9), .FULL_STAGE(1'b1)) capture_fifo (
    .wr_clk     (clk_core),
    .wr_rst     (rst_core),
    .wr_valid   (fifo_valid),
    .wr_data    (fifo_data),
    .wr_ready   (fifo_ready),
    .wr_commit  (1'b0),
    .wr_discard (1'b0),
    .wr_link    (fifo_link),
    .rd_clk     (clk_sdram),
    .rd_rst     (rst_sdram),
    .rd_valid   (engine_write_valid),
    .rd_data    (engine_write_data),
    .rd_ready   (engine_write_ready),
    .rd_link    (engine_fifo_link)
  );

  logic        request_valid, request_ready, request_link;
  logic [54:0] request_data;
  logic        engine_request_valid, engine_request_ready, engine_request_link;
  logic [54:0] engine_request_data;

  word_handshake #(.WIDTH(55)) request_channel (
    .src_clk   (clk_core),
    .src_rst   (rst_core),
    .src_valid (request_valid),
    .src_data  (request_data),
    .src_ready (request_ready),
    .src_link  (request_link),
    .dst_clk   (clk_sdram),
    .dst_rst   (rst_sdram),
    .dst_valid (engine_request_valid),
    .dst_data  (engine_request_data),
    .dst_ready (engine_request_ready),
    .dst_link  (engine_request_link)
  );

  logic       event_valid, event_link;
  logic [1:0] event_code;
  logic       engine_event_valid, engine_event_ready, engine_event_link;
  logic [1:0] engine_event_code;

  word_handshake #(.WIDTH(2)) event_channel (
    .src_clk   (clk_sdram),
    .src_rst   (rst_sdram),
    .src_valid (engine_event_valid),
    .src_data  (engine_event_code),
    .src_ready (engine_event_ready),
    .src_link  (engine_event_link),
    .dst_clk   (clk_core),
    .dst_rst   (rst_core),
    .dst_valid (event_valid),
    .dst_data  (event_code),
    .dst_ready (1'b1),
    .dst_link  (event_link)
  );

  logic        out_valid, out_ready, out_commit, out_link;
  logic [32:0] out_data;

  // The read side takes the sys reset a cycle late, from a copy of its own,
  // as the Ethernet unit's transmitter that reads it does.
  logic rst_readout;

  initial rst_readout = 1'b1;

  (* keep *)
  always_ff @(posedge clk_sys)
    rst_readout <= rst_sys;

  async_fifo #(.WIDTH(33), .DEPTH_LOG2(9), .PACKET(1'b1), .EMPTY_STAGE(1'b1)) readout_fifo (
    .wr_clk     (clk_sdram),
    .wr_rst     (rst_sdram),
    .wr_valid   (out_valid),
    .wr_data    (out_data),
    .wr_ready   (out_ready),
    .wr_commit  (out_commit),
    .wr_discard (1'b0),
    .wr_link    (out_link),
    .rd_clk     (clk_sys),
    .rd_rst     (rst_readout),
    .rd_valid   (readout_valid),
    .rd_data    ({readout_last, readout_data}),
    .rd_ready   (readout_ready),
    .rd_link    ()
  );

  // SDRAM side
  sdram_engine #(
    .T_RCD           (T_RCD),
    .T_RP            (T_RP),
    .T_RAS           (T_RAS),
    .T_RC            (T_RC),
    .T_WR            (T_WR),
    .T_RRD           (T_RRD),
    .T_RFC           (T_RFC),
    .T_MRD           (T_MRD),
    .CAS_LATENCY     (CAS_LATENCY),
    .READ_LATENCY    (READ_LATENCY),
    .REFRESH_CYCLES  (REFRESH_CYCLES),
    .POWER_UP_CYCLES (POWER_UP_CYCLES)
  ) engine (
    .clk           (clk_sdram),
    .rst           (rst_sdram),
    .core_link     (engine_fifo_link && engine_request_link),
    .event_link    (engine_event_link),
    .write_valid   (engine_write_valid),
    .write_data    (engine_write_data),
    .write_ready   (engine_write_ready),
    .request_valid (engine_request_valid),
    .request_data  (engine_request_data),
    .request_ready (engine_request_ready),
    .event_valid   (engine_event_valid),
    .event_code    (engine_event_code),
    .event_ready   (engine_event_ready),
    .out_valid     (out_valid),
    .out_data      (out_data),
    .out_ready     (out_ready),
    .out_commit    (out_commit),
    .out_link      (out_link),
    .cke           (cke),
    .cs_n          (cs_n),
    .ras_n         (ras_n),
    .cas_n         (cas_n),
    .we_n          (we_n),
    .ba            (ba),
    .addr          (addr),
    .dqm           (dqm),
    .dq_out        (dq_out),
    .dq_drive      (dq_drive),
    .dq_in         (dq_in)
  );

  // core side
  typedef enum logic [2:0] {IDLE, ARMED, CAPTURE, CLOSING, READOUT} state_t;

  state_t       state;
  logic         linked, sdram_ready;
  logic         capture_pending, readout_pending, request_sent;
  logic [21:0]  target, count;  // target holds the requested count minus one
  logic         ending, overflow, cut, stored;
  logic [191:0] sample_hold;
  logic [2:0]   words_left;
  logic [31:0]  sample_word;
  logic         push, push_end, take_sample;

  assign linked = fifo_link && request_link && event_link;
  assign command_ready = linked;

  // The FIFO's write enable comes from two flags kept beside words_left and
  // the state, so that no compare of them reaches the block RAM. end_due
  // follows the end of a capture a cycle late, so the end marker goes in a
  // cycle later than the state would allow.
  logic has_words, end_due;

  assign push = has_words && fifo_ready;
  assign push_end = end_due && !has_words && fifo_ready;
  assign fifo_valid = has_words || end_due;

  // The word to send is picked by a one-hot select registered from
  // words_next, so words_left is not decoded in front of the block RAM's
  // data. With no words left the select is zero, and so is the marker's word.
  logic [5:0] word_select;

  always_comb begin
    sample_word = '0;
    for (int w = 0; w < 6; w++)
      if (word_select[w])
        sample_word |= sample_hold[32*w +: 32];
  end

  assign fifo_data = {!has_words, sample_word};

  // A sample is lost when the previous one is still being sent, which only a
  // FIFO that has been full can cause. The full flag is kept out of the load
  // enable of the 192 hold flops.
  assign take_sample = sample_strobe && (state == ARMED || (state == CAPTURE && !ending));

  // sample words into the FIFO
  logic [2:0] words_next;

  always_comb
    if (rst_core || !linked)
      words_next = '0;
    else if (push)
      words_next = words_left - 3'd1;
    else if (take_sample && words_left == 3'd0)
      words_next = 3'd6;
    else
      words_next = words_left;

  // The select moves on by one word at each push, so only its first bit
  // depends on the capture decision, which reaches it from the state.
  always_ff @(posedge clk_core) begin
    words_left <= words_next;
    has_words <= words_next != 3'd0;
    if (rst_core || !linked)
      word_select <= '0;
    else if (push)
      word_select <= {word_select[4:0], 1'b0};
    else if (take_sample && !has_words)
      word_select <= 6'b000001;
    end_due <= !rst_core && linked && state == CAPTURE && ending && !push_end;
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk_core)
    if (!rst_core)
      for (int w = 0; w < 6; w++)
        if (word_select[w] != (words_left == 3'(6 - w)))
          $error("sdram_snapshot: word select %b out of step with %0d words left", word_select, words_left);
`endif

  // The hold flops load every strobe while no words are left to send, in any
  // state and in reset too, because only the words of a taken sample are
  // ever read from them. Their enable then has neither the reset nor the
  // state in it. Each word has its own copy of the free flag.
  logic [5:0] hold_free;

  (* keep *)
  always_ff @(posedge clk_core)
    hold_free <= {6{words_next == 3'd0}};

  always_ff @(posedge clk_core)
    for (int w = 0; w < 6; w++)
      if (sample_strobe && hold_free[w])
        sample_hold[32*w +: 32] <= aligned_sample[32*w +: 32];

  logic [21:0] requested;
  assign requested = capture_samples == '0 || capture_samples > 22'(MAX_SAMPLES)
                   ? 22'(MAX_SAMPLES) : capture_samples;

  assign request_valid = state == READOUT && !request_sent;
  assign request_data = {overflow, count, snapshot_start_time};

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      state <= IDLE;
      sdram_ready <= 1'b0;
      capture_pending <= 1'b0;
      readout_pending <= 1'b0;
      request_sent <= 1'b0;
      ending <= 1'b0;
      overflow <= 1'b0;
      cut <= 1'b0;
      stored <= 1'b0;
      count <= '0;
      snapshot_start_time <= '0;
    end else if (!linked) begin
      // a reset of clk_sdram cuts what was running and loses the snapshot
      if (state != IDLE)
        cut <= 1'b1;
      if (!event_link)
        sdram_ready <= 1'b0;
      state <= IDLE;
      capture_pending <= 1'b0;
      readout_pending <= 1'b0;
      request_sent <= 1'b0;
      ending <= 1'b0;
      stored <= 1'b0;
      if (event_valid && event_code == EVENT_READY)
        sdram_ready <= 1'b1;
    end else begin
      if (event_valid && event_code == EVENT_READY)
        sdram_ready <= 1'b1;

      // commands
      if (capture_start && !capture_pending) begin
        if (state == IDLE || state == READOUT) begin
          capture_pending <= 1'b1;
          target <= requested - 22'd1;
        end
      end
      if (capture_stop) begin
        capture_pending <= 1'b0;
        if (state == ARMED)
          state <= IDLE;
        else if (state == CAPTURE)
          ending <= 1'b1;
      end
      if (readout_start) begin
        if (state == ARMED || state == CAPTURE || state == CLOSING)
          readout_pending <= 1'b1;
        else if (state == IDLE && stored && !capture_start)
          readout_pending <= 1'b1;
      end

      case (state)
        IDLE:
          if (capture_pending && sdram_ready && !capture_stop) begin
            capture_pending <= 1'b0;
            state <= ARMED;
            stored <= 1'b0;
            overflow <= 1'b0;
            cut <= 1'b0;
            ending <= 1'b0;
            count <= '0;
          end else if (readout_pending) begin
            readout_pending <= 1'b0;
            request_sent <= 1'b0;
            if (stored) begin
              cut <= 1'b0;
              state <= READOUT;
            end
          end

        ARMED, CAPTURE:
          if (take_sample) begin
            if (words_left != 3'd0) begin
              overflow <= 1'b1;
              ending <= 1'b1;
            end else begin
              if (state == ARMED)
                snapshot_start_time <= aligned_time;
              state <= CAPTURE;
              count <= count + 22'd1;
              if (count == target)
                ending <= 1'b1;
            end
          end else if (push_end) begin
            state <= CLOSING;
          end

        CLOSING:
          if (event_valid && event_code == EVENT_STORED) begin
            stored <= 1'b1;
            state <= IDLE;
          end

        READOUT: begin
          if (request_valid && request_ready)
            request_sent <= 1'b1;
          if (event_valid && event_code != EVENT_READY && event_code != EVENT_STORED) begin
            cut <= event_code != EVENT_READ_DONE;
            state <= IDLE;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

  assign snapshot_ready = linked && sdram_ready;
  assign snapshot_capturing = state == ARMED || state == CAPTURE || state == CLOSING;
  assign snapshot_reading = state == READOUT;
  assign snapshot_busy = state != IDLE || capture_pending || readout_pending;
  assign snapshot_stored = stored;
  assign snapshot_overflow = overflow;
  assign snapshot_cut = cut;
  assign snapshot_samples = count;

endmodule
