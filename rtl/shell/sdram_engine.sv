// SDRAM side of the snapshot controller, on clk_sdram.
// After the power-up sequence it refreshes the device on a fixed interval and
// runs one sequential stream at a time: capture words from the core written from
// address 0, or a readout of a stored capture in frame-sized blocks with headers.
// Every access is a burst of one word, issued back to back along each row, and
// the next bank is opened while the current row is still being used, so a row
// change costs a single cycle.
module sdram_engine #(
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
  input  logic        clk,
  input  logic        rst,

  // crossings to clk_core, linked only while both sides run
  input  logic        core_link,
  input  logic        event_link,
  input  logic        write_valid,
  input  logic [32:0] write_data,
  output logic        write_ready,
  input  logic        request_valid,
  input  logic [54:0] request_data,
  output logic        request_ready,
  output logic        event_valid,
  output logic [1:0]  event_code,
  input  logic        event_ready,

  // readout FIFO to clk_sys
  output logic        out_valid,
  output logic [32:0] out_data,
  input  logic        out_ready,
  output logic        out_commit,
  input  logic        out_link,

  // to sdram_io
  output logic        cke,
  output logic        cs_n,
  output logic        ras_n,
  output logic        cas_n,
  output logic        we_n,
  output logic [1:0]  ba,
  output logic [12:0] addr,
  output logic [3:0]  dqm,
  output logic [31:0] dq_out,
  output logic        dq_drive,
  input  logic [31:0] dq_in
);

  localparam logic [1:0] EVENT_READY = 2'd0;
  localparam logic [1:0] EVENT_STORED = 2'd1;
  localparam logic [1:0] EVENT_READ_DONE = 2'd2;
  localparam logic [1:0] EVENT_READ_CUT = 2'd3;

  localparam logic [3:0] CMD_NOP = 4'b0111;
  localparam logic [3:0] CMD_ACTIVE = 4'b0011;
  localparam logic [3:0] CMD_READ = 4'b0101;
  localparam logic [3:0] CMD_WRITE = 4'b0100;
  localparam logic [3:0] CMD_PRECHARGE = 4'b0010;
  localparam logic [3:0] CMD_REFRESH = 4'b0001;
  localparam logic [3:0] CMD_MODE = 4'b0000;

  // burst length 1, sequential, programmed CAS latency
  localparam logic [12:0] MODE_WORD = 13'(CAS_LATENCY << 4);

  localparam int SKID_DEPTH = 16;
  localparam int BLOCK_WORDS = 256;
  localparam int TIMER_BITS = $clog2(T_RC + T_RFC + T_RAS + T_WR + T_RP);

  // An auto-precharge starts no earlier than T_RAS after the activate, so the
  // bank is taken as busy for the longer of T_RAS and T_WR, then T_RP. The
  // bank is not opened again for three rows, so the margin costs nothing.
  localparam int AUTO_PRECHARGE_CLOSE = (T_RAS > T_WR ? T_RAS : T_WR) + T_RP;
  localparam int AUTO_PRECHARGE_WAIT = (AUTO_PRECHARGE_CLOSE > T_RC ? AUTO_PRECHARGE_CLOSE : T_RC) - 1;
  localparam int INIT_BITS = $clog2(POWER_UP_CYCLES + 1);
  localparam int REFRESH_BITS = $clog2(REFRESH_CYCLES + 1);

  // power-up: wait, precharge all, two refreshes, mode register
  typedef enum logic [2:0] {POWER_UP, INIT_PRECHARGE, INIT_REFRESH, INIT_MODE, RUN} init_t;
  typedef enum logic [1:0] {IDLE, WRITE, READ} mode_t;

  init_t                 init_state;
  logic [INIT_BITS-1:0]  init_count;
  logic                  init_second;
  mode_t                 mode;

  // timers, each the cycles left until the command is allowed
  logic [3:0][TIMER_BITS-1:0] activate_wait, precharge_wait, column_wait;
  logic [TIMER_BITS-1:0]      bank_to_bank_wait, command_wait;
  logic [3:0]                 activate_free, precharge_free;
  logic                       bank_to_bank_free, command_free, pipe_empty;
  logic [3:0]                 bank_open;

  // The flags of the bank in use and of the next one are kept as copies, so
  // the command decision never selects a bank by the address.
  logic current_open, current_activate_free, current_column_free;
  logic next_open, next_activate_free;

  logic [REFRESH_BITS-1:0] refresh_count;
  logic                    refresh_due;

  // stream position
  logic [23:0] address, word_total;
  logic [1:0]  bank, next_bank;
  logic [12:0] row, next_row;
  logic [8:0]  column;
  logic        column_last, column_access, bank_step, stream_restart;

  assign column = address[8:0];
  assign bank = address[10:9];
  assign row = address[23:11];
  assign next_bank = bank + 2'd1;
  assign next_row = bank == 2'd3 ? row + 13'd1 : row;

  // six words per sample
  assign word_total = {request_data[53:32], 2'b00} + {1'b0, request_data[53:32], 1'b0};

  // readout state
  logic [15:0] block;
  logic [8:0]  block_left;
  logic [23:0] read_left;
  logic [14:0] last_chunk;
  logic        read_more, final_word, block_final, more_rows, next_row_last, header_due;

  // The row part of the address stands still for 511 reads before it is
  // needed, so this compare is registered ahead of its use.
  always_ff @(posedge clk)
    next_row_last <= address[23:9] + 15'd1 == last_chunk;

  logic [1:0]  header_step;
  logic        in_header;
  logic        closing, close_event;
  logic [1:0]  close_code;
  logic [31:0] read_start_time;
  logic [21:0] read_samples;
  logic        read_overflow;

  logic [READ_LATENCY-1:0] pipe_valid, pipe_last;
  logic [4:0] reserved;

  // links
  logic link, ready_sent;
  logic event_pending;
  logic [1:0] event_pending_code;

  assign link = core_link && event_link;

  // a stream ends once its banks are closed and its event can be sent
  logic close_done;

  // decision for this cycle
  logic any_open, precharge_allowed, all_idle, column_allowed, next_wanted;
  logic do_activate, do_activate_next, do_precharge_all, do_refresh, do_write, do_read;
  logic do_header, do_end;
  logic end_marker;

  assign end_marker = write_data[32];
  assign any_open = |bank_open;
  assign precharge_allowed = precharge_free == '1 && pipe_empty;
  assign all_idle = activate_free == '1;
  assign column_allowed = current_open && current_column_free;
  assign next_wanted = mode == WRITE || more_rows;

  always_comb begin
    do_activate = 1'b0;
    do_activate_next = 1'b0;
    do_precharge_all = 1'b0;
    do_refresh = 1'b0;
    do_write = 1'b0;
    do_read = 1'b0;
    do_header = 1'b0;
    do_end = 1'b0;

    if (init_state == RUN && command_free) begin
      if (refresh_due || closing) begin
        if (any_open)
          do_precharge_all = precharge_allowed;
        else
          do_refresh = refresh_due && all_idle;
      end else if (mode == WRITE) begin
        if (write_valid && end_marker)
          do_end = 1'b1;
        else if (!current_open)
          do_activate = current_activate_free && bank_to_bank_free;
        else if (!next_open && next_wanted)
          do_activate_next = next_activate_free && bank_to_bank_free;
        if (!do_end && !do_activate && !do_activate_next)
          do_write = column_allowed && write_valid;
      end else if (mode == READ) begin
        if (in_header)
          do_header = pipe_empty && !reserved[4];
        else if (read_more) begin
          if (!current_open)
            do_activate = current_activate_free && bank_to_bank_free;
          else if (!next_open && next_wanted)
            do_activate_next = next_activate_free && bank_to_bank_free;
          if (!do_activate && !do_activate_next)
            do_read = column_allowed && !reserved[4];
        end
      end
    end
  end

  assign write_ready = do_write || do_end;

  // readout skid buffer, reserved ahead for every read in flight
  logic [32:0] skid [SKID_DEPTH];
  logic [3:0]  skid_write, skid_read;
  logic [4:0]  skid_count;
  logic        skid_push, skid_pop;
  logic [32:0] skid_in, header_word;

  always_comb
    case (header_step)
      2'd0: header_word = {1'b0, 8'h30, 7'd0, read_overflow, block};
      2'd1: header_word = {1'b0, read_start_time};
      default: header_word = {1'b0, 10'd0, read_samples};
    endcase

  assign skid_push = do_header || pipe_valid[READ_LATENCY-1];
  assign skid_in = do_header ? header_word : {pipe_last[READ_LATENCY-1], dq_in};
  assign out_valid = skid_count != '0 && mode == READ;
  assign out_data = skid[skid_read];
  assign out_commit = out_valid && out_data[32];
  assign skid_pop = out_valid && out_ready;

  always_ff @(posedge clk)
    if (skid_push)
      skid[skid_write] <= skid_in;

  // readout cut by a reset of clk_sys or clk_core
  logic read_abort;
  assign read_abort = mode == READ && !closing && (!out_link || !link);

  always_ff @(posedge clk) begin
    if (rst || read_abort || mode != READ) begin
      skid_write <= '0;
      skid_read <= '0;
      skid_count <= '0;
      reserved <= '0;
    end else begin
      if (skid_push)
        skid_write <= skid_write + 4'd1;
      if (skid_pop)
        skid_read <= skid_read + 4'd1;
      skid_count <= skid_count + 5'(skid_push) - 5'(skid_pop);
      reserved <= reserved + 5'(do_read || do_header) - 5'(skid_pop);
    end
  end

  // read data pipeline, one flag per word in flight
  always_ff @(posedge clk) begin
    if (rst || read_abort) begin
      pipe_valid <= '0;
      pipe_last <= '0;
    end else begin
      pipe_valid <= {pipe_valid[READ_LATENCY-2:0], do_read};
      pipe_last <= {pipe_last[READ_LATENCY-2:0], do_read && (block_final || final_word)};
    end
  end

  // command outputs, registered
  logic [3:0] command;

  always_ff @(posedge clk) begin
    command <= CMD_NOP;
    dq_drive <= 1'b0;
    if (rst) begin
      cke <= 1'b0;
      ba <= '0;
      addr <= '0;
    end else begin
      cke <= 1'b1;
      if (init_state == INIT_PRECHARGE && command_free) begin
        command <= CMD_PRECHARGE;
        addr <= 13'h0400;
      end else if (init_state == INIT_REFRESH && command_free) begin
        command <= CMD_REFRESH;
      end else if (init_state == INIT_MODE && command_free) begin
        command <= CMD_MODE;
        ba <= '0;
        addr <= MODE_WORD;
      end else if (do_precharge_all) begin
        command <= CMD_PRECHARGE;
        addr <= 13'h0400;
      end else if (do_refresh) begin
        command <= CMD_REFRESH;
      end else if (do_activate) begin
        command <= CMD_ACTIVE;
        ba <= bank;
        addr <= row;
      end else if (do_activate_next) begin
        command <= CMD_ACTIVE;
        ba <= next_bank;
        addr <= next_row;
      end else if (do_write || do_read) begin
        // auto precharge on the last column closes the row in passing
        command <= do_write ? CMD_WRITE : CMD_READ;
        ba <= bank;
        addr <= {2'b00, column_last, 1'b0, column};
        dq_drive <= do_write;
      end
    end
    if (do_write)
      dq_out <= write_data[31:0];
  end

  assign {cs_n, ras_n, cas_n, we_n} = command;
  assign dqm = 4'h0;

  // timers
  function automatic logic [TIMER_BITS-1:0] at_least(logic [TIMER_BITS-1:0] now, logic [TIMER_BITS-1:0] cycles);
    return now > cycles ? now : cycles;
  endfunction

  function automatic logic [TIMER_BITS-1:0] count_down(logic [TIMER_BITS-1:0] now);
    return now == '0 ? now : now - 1'b1;
  endfunction

  // A timer is loaded with the cycles to wait minus one, because it counts
  // down in the cycle of the command itself.
  always_ff @(posedge clk) begin
    if (rst) begin
      activate_wait <= '0;
      precharge_wait <= '0;
      column_wait <= '0;
      bank_to_bank_wait <= '0;
      command_wait <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        activate_wait[b] <= count_down(activate_wait[b]);
        precharge_wait[b] <= count_down(precharge_wait[b]);
        column_wait[b] <= count_down(column_wait[b]);
      end
      bank_to_bank_wait <= count_down(bank_to_bank_wait);
      command_wait <= count_down(command_wait);

      if (init_state == INIT_PRECHARGE && command_free)
        command_wait <= TIMER_BITS'(T_RP - 1);
      else if (init_state == INIT_REFRESH && command_free)
        command_wait <= TIMER_BITS'(T_RFC - 1);
      else if (init_state == INIT_MODE && command_free)
        command_wait <= TIMER_BITS'(T_MRD - 1);
      else if (do_refresh)
        command_wait <= TIMER_BITS'(T_RFC - 1);

      if (do_precharge_all)
        for (int b = 0; b < 4; b++)
          activate_wait[b] <= at_least(count_down(activate_wait[b]), TIMER_BITS'(T_RP - 1));

      if (do_activate || do_activate_next) begin
        activate_wait[do_activate ? bank : next_bank] <= TIMER_BITS'(T_RC - 1);
        precharge_wait[do_activate ? bank : next_bank] <= TIMER_BITS'(T_RAS - 1);
        column_wait[do_activate ? bank : next_bank] <= TIMER_BITS'(T_RCD - 1);
        bank_to_bank_wait <= TIMER_BITS'(T_RRD - 1);
      end

      if (do_write)
        precharge_wait[bank] <= at_least(count_down(precharge_wait[bank]), TIMER_BITS'(T_WR - 1));
      if (bank_step)
        activate_wait[bank] <= TIMER_BITS'(AUTO_PRECHARGE_WAIT);
    end
  end

  // Each timer has a flag that is set while it reads zero. The flag is loaded
  // from the constant or from the timer's own count, so the command decision
  // reads one flop per timer and no compare.
  function automatic logic ends(logic [TIMER_BITS-1:0] now);
    return now <= TIMER_BITS'(1);
  endfunction

  assign column_access = do_write || do_read;
  assign bank_step = column_access && column_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_open <= '0;
      activate_free <= '1;
      precharge_free <= '1;
      bank_to_bank_free <= 1'b1;
      command_free <= 1'b1;
    end else begin
      for (int b = 0; b < 4; b++) begin
        activate_free[b] <= ends(activate_wait[b]);
        precharge_free[b] <= ends(precharge_wait[b]);
      end
      bank_to_bank_free <= ends(bank_to_bank_wait);
      command_free <= ends(command_wait);

      if (init_state == INIT_PRECHARGE && command_free)
        command_free <= T_RP == 1;
      else if (init_state == INIT_REFRESH && command_free)
        command_free <= T_RFC == 1;
      else if (init_state == INIT_MODE && command_free)
        command_free <= T_MRD == 1;
      else if (do_refresh)
        command_free <= T_RFC == 1;

      if (do_precharge_all) begin
        bank_open <= '0;
        for (int b = 0; b < 4; b++)
          activate_free[b] <= ends(activate_wait[b]) && T_RP == 1;
      end

      if (do_activate || do_activate_next) begin
        bank_open[do_activate ? bank : next_bank] <= 1'b1;
        activate_free[do_activate ? bank : next_bank] <= T_RC == 1;
        precharge_free[do_activate ? bank : next_bank] <= T_RAS == 1;
        bank_to_bank_free <= T_RRD == 1;
      end

      if (do_write)
        precharge_free[bank] <= ends(precharge_wait[bank]) && T_WR == 1;

      // auto precharge on the last column
      if (bank_step) begin
        bank_open[bank] <= 1'b0;
        activate_free[bank] <= AUTO_PRECHARGE_WAIT == 0;
      end
    end
  end

  // Copies for the bank in use and the next one, loaded with what the flags
  // of the bank that the address will hold are about to become. They are
  // written out per case rather than selected from the whole next state,
  // which would put a bank multiplexer behind the decision. No activate and
  // no column access can share a cycle with a stream restart or a bank step,
  // and a precharge of all banks never shares one with a bank step.
  logic [1:0] far_bank;
  logic       current_timer_free, next_timer_free, far_timer_free, far_open;

  assign far_bank = bank + 2'd2;
  assign current_timer_free = ends(activate_wait[bank]);
  assign next_timer_free = ends(activate_wait[next_bank]);
  assign far_timer_free = ends(activate_wait[far_bank]);
  assign far_open = bank_open[far_bank];

  always_ff @(posedge clk) begin
    if (rst) begin
      current_open <= 1'b0;
      current_activate_free <= 1'b1;
      current_column_free <= 1'b1;
      next_open <= 1'b0;
      next_activate_free <= 1'b1;
    end else if (stream_restart) begin
      current_open <= bank_open[0] && !do_precharge_all;
      current_activate_free <= ends(activate_wait[0]) && (!do_precharge_all || T_RP == 1);
      current_column_free <= ends(column_wait[0]);
      next_open <= bank_open[1] && !do_precharge_all;
      next_activate_free <= ends(activate_wait[1]) && (!do_precharge_all || T_RP == 1);
    end else if (bank_step) begin
      current_open <= next_open;
      current_activate_free <= next_timer_free;
      current_column_free <= ends(column_wait[next_bank]);
      next_open <= far_open;
      next_activate_free <= far_timer_free;
    end else begin
      current_open <= !do_precharge_all && (current_open || do_activate);
      next_open <= !do_precharge_all && (next_open || do_activate_next);
      if (do_precharge_all) begin
        current_activate_free <= current_timer_free && T_RP == 1;
        next_activate_free <= next_timer_free && T_RP == 1;
      end else begin
        current_activate_free <= do_activate ? T_RC == 1 : current_timer_free;
        next_activate_free <= do_activate_next ? T_RC == 1 : next_timer_free;
      end
      current_column_free <= do_activate ? T_RCD == 1 : ends(column_wait[bank]);
    end
  end

  always_ff @(posedge clk)
    if (rst || read_abort)
      pipe_empty <= 1'b1;
    else
      pipe_empty <= pipe_valid[READ_LATENCY-2:0] == '0 && !do_read;

  // power-up sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      init_state <= POWER_UP;
      init_count <= INIT_BITS'(POWER_UP_CYCLES);
      init_second <= 1'b0;
    end else begin
      case (init_state)
        POWER_UP:
          if (init_count == '0)
            init_state <= INIT_PRECHARGE;
          else
            init_count <= init_count - 1'b1;
        INIT_PRECHARGE:
          if (command_free)
            init_state <= INIT_REFRESH;
        INIT_REFRESH:
          if (command_free) begin
            init_second <= 1'b1;
            if (init_second)
              init_state <= INIT_MODE;
          end
        INIT_MODE:
          if (command_free)
            init_state <= RUN;
        default: ;
      endcase
    end
  end

  // refresh interval, counted from the end of the power-up sequence
  always_ff @(posedge clk) begin
    if (rst || init_state != RUN) begin
      refresh_count <= REFRESH_BITS'(REFRESH_CYCLES - 1);
      refresh_due <= 1'b0;
    end else begin
      if (refresh_count == '0) begin
        refresh_count <= REFRESH_BITS'(REFRESH_CYCLES - 1);
        refresh_due <= 1'b1;
      end else begin
        refresh_count <= refresh_count - 1'b1;
      end
      if (do_refresh)
        refresh_due <= 1'b0;
    end
  end

  // streams
  assign request_ready = init_state == RUN && mode == IDLE && !closing && !event_pending && link;
  assign in_header = header_step != 2'd3;
  assign close_done = closing && !any_open && pipe_empty && !event_pending;

  logic read_start, write_start;

  assign read_start = request_valid && request_ready;
  assign write_start = mode == IDLE && !closing && write_valid && link && init_state == RUN && !event_pending;
  assign stream_restart = read_start || write_start || close_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      mode <= IDLE;
      address <= '0;
      column_last <= 1'b0;
      closing <= 1'b0;
      close_event <= 1'b0;
      header_step <= 2'd3;
    end else begin
      if (read_start) begin
        mode <= READ;
        address <= '0;
        column_last <= 1'b0;
        read_start_time <= request_data[31:0];
        read_samples <= request_data[53:32];
        read_overflow <= request_data[54];
        read_left <= word_total;
        read_more <= 1'b1;
        final_word <= 1'b0;
        last_chunk <= 15'((word_total - 24'd1) >> 9);
        more_rows <= (word_total - 24'd1) >> 9 != '0;
        block <= '0;
        block_left <= 9'(BLOCK_WORDS);
        block_final <= 1'b0;
        header_due <= 1'b0;
        header_step <= 2'd0;
      end

      if (write_start) begin
        mode <= WRITE;
        address <= '0;
        column_last <= 1'b0;
      end

      if (column_access) begin
        address <= address + 24'd1;
        column_last <= column == 9'd510;
      end

      if (do_header)
        header_step <= header_step + 2'd1;

      // Counts and their flags are kept in registers to keep compares out of
      // the command decision. header_due is block_final && !final_word.
      if (do_read) begin
        read_left <= read_left - 24'd1;
        read_more <= read_left != 24'd1;
        final_word <= read_left == 24'd2;
        block_left <= block_left - 9'd1;
        block_final <= block_left == 9'd2;
        header_due <= block_left == 9'd2 && !block_final && read_left != 24'd2;
        if (column_last)
          more_rows <= !next_row_last;
        if (block_final) begin
          block <= block + 16'd1;
          block_left <= 9'(BLOCK_WORDS);
          block_final <= 1'b0;
        end
        if (header_due)
          header_step <= 2'd0;
      end

      // ends: finished, cut or abandoned
      if (do_end) begin
        closing <= 1'b1;
        close_event <= 1'b1;
        close_code <= EVENT_STORED;
      end else if (mode == WRITE && !closing && !link) begin
        closing <= 1'b1;
        close_event <= 1'b0;
      end else if (read_abort) begin
        closing <= 1'b1;
        close_event <= link;
        close_code <= EVENT_READ_CUT;
      end else if (mode == READ && !closing && !read_more && !in_header && pipe_empty
                   && skid_count == '0) begin
        closing <= 1'b1;
        close_event <= 1'b1;
        close_code <= EVENT_READ_DONE;
      end

      if (close_done) begin
        closing <= 1'b0;
        mode <= IDLE;
        address <= '0;
        column_last <= 1'b0;
        header_step <= 2'd3;
      end
    end
  end

  // events to the core
  always_ff @(posedge clk) begin
    if (rst || !event_link) begin
      event_pending <= 1'b0;
      ready_sent <= 1'b0;
    end else begin
      if (event_pending && event_ready)
        event_pending <= 1'b0;
      if (init_state == RUN && link && !ready_sent && !event_pending) begin
        event_pending <= 1'b1;
        event_pending_code <= EVENT_READY;
        ready_sent <= 1'b1;
      end else if (close_done && close_event && link) begin
        event_pending <= 1'b1;
        event_pending_code <= close_code;
      end
    end
  end

  assign event_valid = event_pending;
  assign event_code = event_pending_code;

endmodule
