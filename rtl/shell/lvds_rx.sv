// LVDS receiver for one four-antenna group.
// The receiver scans the frame lane's delay in steps of 8 taps, centers all
// five lanes in the longest run of taps where word lock holds, and locks again
// there. Once locked, a local stamp counter addresses the alignment buffer and
// the received frame word is only compared with it. A clock monitor on
// clk_core holds the capture logic in reset while the group clock is missing.
module lvds_rx (
  input  logic        clk_rx,
  input  logic        rst_rx,
  input  logic        frame_pin,
  input  logic [3:0]  data_pins,

  input  logic        clk_core,
  input  logic        rst_core,
  input  logic        relock,
  input  logic [7:0]  read_address,
  output logic [35:0] read_data,
  output logic [5:0]  write_pointer,
  output logic        locked,
  output logic        clock_present,
  output logic        clock_lost,
  output logic        frame_lost
);

  import stps_pkg::*;

  localparam int LANES = 5;
  localparam int WORD_BITS = 24;
  localparam int SCAN_TAPS = 16;
  localparam int TAP_STEP = 8;
  localparam int CHECK_WORDS = 32;
  localparam int LOCK_WORDS = 4;
  localparam int LOSS_WORDS = 4;
  localparam int SETTLE_CYCLES = 24;

  function automatic logic [19:0] next_stamp(logic [19:0] stamp);
    if (stamp[16:0] == 17'(SAMPLES_PER_FRAME - 1))
      return {stamp[19:17] + 3'd1, 17'd0};
    return {stamp[19:17], stamp[16:0] + 17'd1};
  endfunction

  function automatic logic [5:0] to_gray(logic [5:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [5:0] from_gray(logic [5:0] gray);
    logic [5:0] value;
    value[5] = gray[5];
    for (int i = 4; i >= 0; i--)
      value[i] = value[i + 1] ^ gray[i];
    return value;
  endfunction

  // delay and capture cells, lane 0 is the frame lane
  logic [LANES-1:0] lane_pins, lane_delayed, lane_q0, lane_q1, lane_limit;
  logic delay_loadn, delay_move;

  assign lane_pins = {data_pins, frame_pin};

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    DELAYF #(
      .DEL_MODE  ("USER_DEFINED"),
      .DEL_VALUE (0)
    ) delay (
      .A         (lane_pins[lane]),
      .LOADN     (delay_loadn),
      .MOVE      (delay_move),
      .DIRECTION (1'b0),
      .Z         (lane_delayed[lane]),
      .CFLAG     (lane_limit[lane])
    );

    IDDRX1F capture (
      .D    (lane_delayed[lane]),
      .SCLK (clk_rx),
      .RST  (1'b0),
      .Q0   (lane_q0[lane]),
      .Q1   (lane_q1[lane])
    );
  end

  // bit history, earliest bit highest
  logic [WORD_BITS:0] history [LANES];

  always_ff @(posedge clk_rx)
    for (int lane = 0; lane < LANES; lane++)
      history[lane] <= {history[lane][WORD_BITS-2:0], lane_q0[lane], lane_q1[lane]};

  // word capture at the selected bit position
  logic [4:0]  position;
  logic [3:0]  cycle;
  logic        word_valid;
  logic [23:0] frame_word;
  logic [95:0] data_words;

  always_ff @(posedge clk_rx) begin
    if (rst_rx || cycle == 4'd11)
      cycle <= '0;
    else
      cycle <= cycle + 4'd1;
    word_valid <= cycle == position[4:1];
    if (cycle == position[4:1]) begin
      frame_word <= position[0] ? history[0][WORD_BITS:1] : history[0][WORD_BITS-1:0];
      for (int antenna = 0; antenna < 4; antenna++)
        data_words[24*antenna +: 24] <= position[0] ? history[antenna + 1][WORD_BITS:1]
                                                    : history[antenna + 1][WORD_BITS-1:0];
    end
  end

  // word checks, one cycle after the capture
  logic        word_ready, sync_good, stamp_match;
  logic [19:0] expected_stamp;

  always_ff @(posedge clk_rx) begin
    word_ready <= word_valid;
    sync_good <= frame_word[23:20] == SYNC_PATTERN && frame_word[16:0] < 17'(SAMPLES_PER_FRAME);
    stamp_match <= frame_word[19:0] == expected_stamp;
  end

  // relock request from the core side
  logic relock_toggle = 1'b0;
  logic relock_toggle_sync, relock_seen, relock_request;

  always_ff @(posedge clk_core)
    if (relock)
      relock_toggle <= !relock_toggle;

  sync_bits sync_relock (.clk(clk_rx), .d(relock_toggle), .q(relock_toggle_sync));

  always_ff @(posedge clk_rx)
    relock_seen <= relock_toggle_sync;

  assign relock_request = relock_seen != relock_toggle_sync && !rst_rx;

  // scan, lock and frame check
  typedef enum logic [3:0] {
    SCAN_START,
    TAP_LOAD,
    TAP_MOVE,
    TAP_SETTLE,
    WORD_LOCK,
    TAP_CHECK,
    SCAN_NEXT,
    SCAN_EVALUATE,
    SCAN_CHOOSE,
    LOCKED
  } state_t;

  state_t          state;
  logic            final_pass;
  logic [6:0]      target_tap, moves_left;
  logic            move_high;
  logic [4:0]      settle_count;
  logic [3:0]      tap_index;
  logic [15:0]     good_taps;
  logic            tap_good;
  logic [4:0]      positions_tried;
  logic [2:0]      good_words;
  logic [5:0]      check_words;
  logic [3:0]      run_first, best_first, best_last;
  logic [4:0]      run_length, best_length;
  logic [19:0]     local_stamp;
  logic [2:0]      bad_words;
  logic            frame_lost_toggle = 1'b0;
  logic            rx_locked;
  logic            entry_start;

  always_ff @(posedge clk_rx) begin
    entry_start <= 1'b0;
    if (rst_rx || relock_request) begin
      state <= SCAN_START;
      rx_locked <= 1'b0;
      delay_loadn <= 1'b1;
      delay_move <= 1'b0;
      position <= '0;
    end else begin
      case (state)
        SCAN_START: begin
          tap_index <= '0;
          target_tap <= '0;
          good_taps <= '0;
          final_pass <= 1'b0;
          state <= TAP_LOAD;
        end

        // load returns every lane to tap 0, then step up to the target
        TAP_LOAD: begin
          delay_loadn <= 1'b0;
          moves_left <= target_tap;
          move_high <= 1'b0;
          state <= TAP_MOVE;
        end

        TAP_MOVE: begin
          delay_loadn <= 1'b1;
          if (move_high) begin
            delay_move <= 1'b0;
            move_high <= 1'b0;
            moves_left <= moves_left - 7'd1;
          end else if (moves_left != 0) begin
            delay_move <= 1'b1;
            move_high <= 1'b1;
          end else begin
            settle_count <= '0;
            state <= TAP_SETTLE;
          end
        end

        TAP_SETTLE: begin
          settle_count <= settle_count + 5'd1;
          if (settle_count == 5'(SETTLE_CYCLES - 1)) begin
            positions_tried <= '0;
            good_words <= '0;
            state <= WORD_LOCK;
          end
        end

        // four words with good sync and a stamp stepping by one
        WORD_LOCK:
          if (word_ready) begin
            expected_stamp <= next_stamp(frame_word[19:0]);
            if (sync_good && (good_words == 0 || stamp_match)) begin
              good_words <= good_words + 3'd1;
              if (good_words == 3'(LOCK_WORDS - 1)) begin
                local_stamp <= frame_word[19:0];
                check_words <= '0;
                bad_words <= '0;
                if (final_pass) begin
                  rx_locked <= 1'b1;
                  state <= LOCKED;
                end else begin
                  state <= TAP_CHECK;
                end
              end
            end else begin
              good_words <= '0;
              position <= position == 5'd23 ? 5'd0 : position + 5'd1;
              positions_tried <= positions_tried + 5'd1;
              if (positions_tried == 5'd23) begin
                tap_good <= 1'b0;
                if (final_pass)
                  state <= SCAN_START;
                else
                  state <= SCAN_NEXT;
              end
            end
          end

        TAP_CHECK:
          if (word_ready) begin
            check_words <= check_words + 6'd1;
            if (!sync_good) begin
              tap_good <= 1'b0;
              state <= SCAN_NEXT;
            end else if (check_words == 6'(CHECK_WORDS - 1)) begin
              tap_good <= 1'b1;
              state <= SCAN_NEXT;
            end
          end

        SCAN_NEXT: begin
          good_taps[tap_index] <= tap_good;
          if (tap_index == 4'(SCAN_TAPS - 1)) begin
            tap_index <= '0;
            run_length <= '0;
            best_length <= '0;
            state <= SCAN_EVALUATE;
          end else begin
            tap_index <= tap_index + 4'd1;
            target_tap <= 7'(TAP_STEP) * 7'(tap_index + 4'd1);
            state <= TAP_LOAD;
          end
        end

        // longest run of good taps, one tap per cycle
        SCAN_EVALUATE: begin
          if (good_taps[tap_index]) begin
            run_length <= run_length + 5'd1;
            if (run_length == 0)
              run_first <= tap_index;
            if (run_length + 5'd1 > best_length) begin
              best_length <= run_length + 5'd1;
              best_first <= run_length == 0 ? tap_index : run_first;
              best_last <= tap_index;
            end
          end else begin
            run_length <= '0;
          end
          tap_index <= tap_index + 4'd1;
          if (tap_index == 4'(SCAN_TAPS - 1))
            state <= SCAN_CHOOSE;
        end

        // middle of the best run, or a fresh scan if no tap was good
        SCAN_CHOOSE:
          if (best_length == 0) begin
            state <= SCAN_START;
          end else begin
            target_tap <= 7'(TAP_STEP / 2) * 7'(best_first + best_last);
            final_pass <= 1'b1;
            state <= TAP_LOAD;
          end

        LOCKED:
          if (word_ready) begin
            local_stamp <= expected_stamp;
            entry_start <= 1'b1;
            if (sync_good && stamp_match) begin
              bad_words <= '0;
            end else begin
              bad_words <= bad_words + 3'd1;
              if (bad_words == 3'(LOSS_WORDS - 1)) begin
                frame_lost_toggle <= !frame_lost_toggle;
                rx_locked <= 1'b0;
                state <= SCAN_START;
              end
            end
          end

        default:
          state <= SCAN_START;
      endcase

      if (state == LOCKED && !word_ready)
        expected_stamp <= next_stamp(local_stamp);
    end
  end

  // alignment buffer, four 36-bit words per entry
  logic [35:0] buffer [ALIGN_DEPTH * 4];
  logic [95:0] entry_data;
  logic [19:0] entry_stamp;
  logic [5:0]  entry_address;
  logic [2:0]  write_step;
  logic        buffer_write;
  logic [7:0]  buffer_address;
  logic [35:0] buffer_word;
  logic [5:0]  write_gray;

  always_ff @(posedge clk_rx) begin
    buffer_write <= 1'b0;
    if (rst_rx) begin
      write_step <= '0;
      write_gray <= '0;
    end else if (entry_start) begin
      entry_data <= data_words;
      entry_stamp <= local_stamp;
      entry_address <= local_stamp[5:0] + {local_stamp[17], 5'd0};
      write_step <= 3'd1;
    end else if (write_step != 0) begin
      buffer_write <= 1'b1;
      buffer_address <= {entry_address, 2'(write_step - 3'd1)};
      case (write_step)
        3'd1:    buffer_word <= {16'd0, entry_stamp};
        3'd2:    buffer_word <= {4'd0, entry_data[31:0]};
        3'd3:    buffer_word <= {4'd0, entry_data[63:32]};
        default: buffer_word <= {4'd0, entry_data[95:64]};
      endcase
      write_step <= write_step == 3'd4 ? 3'd0 : write_step + 3'd1;
    end

    // the pointer moves once the last word of the entry is in
    if (!rst_rx && buffer_write && buffer_address[1:0] == 2'd3)
      write_gray <= to_gray(buffer_address[7:2] + 6'd1);
  end

  // EBRs start at zero after configuration, and the stamp checks rely on
  // defined contents before the first lock
  initial
    for (int i = 0; i < ALIGN_DEPTH * 4; i++)
      buffer[i] = '0;

  always_ff @(posedge clk_rx)
    if (buffer_write)
      buffer[buffer_address] <= buffer_word;

  // Lock report. A reset or lock loss leaves the old entries in the buffer,
  // so the core hears of a lock only once every entry has been written since
  // it. The count moves with the write pointer.
  localparam int FILL_BITS = $clog2(ALIGN_DEPTH);

  logic [FILL_BITS:0] filled_entries;

  always_ff @(posedge clk_rx)
    if (rst_rx || !rx_locked)
      filled_entries <= '0;
    else if (buffer_write && buffer_address[1:0] == 2'd3 && !filled_entries[FILL_BITS])
      filled_entries <= filled_entries + 1'd1;

  // Two registers after the read, so that the block RAM's clock-to-output
  // (about 4.1 ns) ends at a flop beside it and not at the reader mid-die.
  // The reader addresses every word a cycle earlier to make up for it.
  logic [35:0] buffer_out;

  always_ff @(posedge clk_core)
    buffer_out <= buffer[read_address];

  always_ff @(posedge clk_core)
    read_data <= buffer_out;

  // status into clk_core
  logic [5:0] write_gray_sync;
  logic       frame_lost_sync, frame_lost_seen;
  logic       locked_sync;

  sync_bits #(.WIDTH(6)) sync_pointer (.clk(clk_core), .d(write_gray), .q(write_gray_sync));
  sync_bits sync_locked (.clk(clk_core), .d(filled_entries[FILL_BITS]), .q(locked_sync));
  sync_bits sync_frame_lost (.clk(clk_core), .d(frame_lost_toggle), .q(frame_lost_sync));

  assign write_pointer = from_gray(write_gray_sync);

  always_ff @(posedge clk_core) begin
    frame_lost_seen <= frame_lost_sync;
    frame_lost <= frame_lost_seen != frame_lost_sync && !rst_core;
  end

  // Clock monitor. The divider has no reset beyond its power-on value, so
  // the monitor still sees edges while the capture logic is held in reset.
  // Its top bit toggles every 4 group clocks, and 24 quiet core cycles
  // declare a loss, well before the read side runs into stale entries.
  localparam int SILENCE_LIMIT = 24;
  localparam int QUALIFY_CYCLES = 12000;

  logic [2:0]  divider = '0;
  logic        divider_sync, divider_seen;
  logic [4:0]  silence;
  logic [13:0] qualify;

  always_ff @(posedge clk_rx)
    divider <= divider + 3'd1;

  sync_bits sync_divider (.clk(clk_core), .d(divider[2]), .q(divider_sync));

  always_ff @(posedge clk_core) begin
    divider_seen <= divider_sync;
    clock_lost <= 1'b0;
    if (rst_core) begin
      silence <= '0;
      qualify <= '0;
      clock_present <= 1'b1;
    end else if (divider_seen != divider_sync) begin
      silence <= '0;
      if (!clock_present) begin
        qualify <= qualify + 14'd1;
        if (qualify >= 14'(QUALIFY_CYCLES - 4))
          clock_present <= 1'b1;
      end
    end else if (silence == 5'(SILENCE_LIMIT)) begin
      qualify <= '0;
      if (clock_present)
        clock_lost <= 1'b1;
      clock_present <= 1'b0;
    end else begin
      silence <= silence + 5'd1;
      if (!clock_present)
        qualify <= qualify + 14'd1;
    end
  end

  // The capture side cannot drop its own flag without a clock, and a core
  // reset forces the monitor present. So the flag also waits for a divider
  // edge seen since the core reset, to keep a dead group from loading
  // sample_time. It is registered here, by the group's pins, because the
  // reader sits mid-die.
  logic edge_seen;

  always_ff @(posedge clk_core) begin
    if (rst_core)
      edge_seen <= 1'b0;
    else if (divider_seen != divider_sync)
      edge_seen <= 1'b1;
    locked <= locked_sync && clock_present && edge_seen && !rst_core;
  end

endmodule
