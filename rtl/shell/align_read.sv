// Core-side reader of the two alignment buffers.
// Every 12 cycles it reads both groups at sample_time - L, checks each entry's
// stamp and the write pointer distance, and hands the samples to the core with
// failed groups blanked to zero. sample_time is loaded from the newest entry of
// the first group to lock, and a group that fails a check is sent back to lock
// and rejoins only when its stamps agree with sample_time again.
module align_read (
  input  logic               clk_core,
  input  logic               rst_core,
  input  logic [5:0]         latency,
  input  logic               retime,

  input  logic [1:0]         group_locked,
  input  logic [1:0][5:0]    write_pointer,
  input  logic [1:0][35:0]   read_data,
  output logic [1:0][7:0]    read_address,
  output logic [1:0]         relock,
  output logic [1:0]         slip,
  output logic [1:0]         joined,

  output logic               sample_strobe,
  output logic [31:0]        aligned_time,
  output logic [2:0]         aligned_frame,
  output logic [16:0]        aligned_index,
  output logic [8*24-1:0]    aligned_sample,
  output logic [1:0]         aligned_blanked,
  output logic               time_loaded,
  output logic [31:0]        sample_time
);

  import stps_pkg::*;

  localparam int DISTANCE_MIN = 2;
  localparam int DISTANCE_MAX = 60;
  localparam int JOIN_STROBES = 64;

  function automatic logic [19:0] frame_start(logic [2:0] frame);
    logic [19:0] start;
    start = '0;
    for (int f = 1; f < 8; f++)
      if (frame == 3'(f))
        start = 20'(SAMPLES_PER_FRAME * f);
    return start;
  endfunction

  // sample phase
  logic [3:0] phase;

  always_ff @(posedge clk_core)
    if (rst_core || phase == 4'(CYCLES_PER_SAMPLE - 1))
      phase <= '0;
    else
      phase <= phase + 4'd1;

  // current time and the time being read
  logic [31:0] now_time, read_time;
  logic [2:0]  now_frame, read_frame;
  logic [16:0] now_index, read_index;
  logic [17:0] index_difference;
  logic        loading, loaded;
  logic        load_group;
  logic [19:0] load_stamp;

  always_ff @(posedge clk_core) begin
    case (phase)
      4'd0: begin
        index_difference <= {1'b0, now_index} - 18'(latency);
        read_time <= now_time - 32'(latency);
      end
      4'd1:
        if (index_difference[17]) begin
          read_index <= 17'(index_difference + 18'(SAMPLES_PER_FRAME));
          read_frame <= now_frame - 3'd1;
        end else begin
          read_index <= index_difference[16:0];
          read_frame <= now_frame;
        end
      default: ;
    endcase

    if (rst_core) begin
      now_time <= '0;
      now_frame <= '0;
      now_index <= '0;
    end else if (loading && phase == 4'd5) begin
      now_frame <= load_stamp[19:17];
      now_index <= load_stamp[16:0];
      now_time <= 32'(frame_start(load_stamp[19:17])) + 32'(load_stamp[16:0]);
    end else if (phase == 4'd8) begin
      now_time <= now_time + 32'd1;
      if (now_index == 17'(SAMPLES_PER_FRAME - 1)) begin
        now_index <= '0;
        now_frame <= now_frame + 3'd1;
      end else begin
        now_index <= now_index + 17'd1;
      end
    end
  end

  // shared load and RETIME control
  typedef enum logic [1:0] {OFF, JOIN, RUN, WAIT_DROP} group_state_t;

  group_state_t [1:0] group_state;
  logic [1:0]         qualified;
  logic               retime_pending;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      loaded <= 1'b0;
      loading <= 1'b0;
      retime_pending <= 1'b0;
    end else begin
      if (retime)
        retime_pending <= 1'b1;

      // load from the first qualified group, group 0 on a tie
      if (!loaded && !loading && phase == 4'd0) begin
        if (qualified[0] && group_state[0] != WAIT_DROP) begin
          loading <= 1'b1;
          load_group <= 1'b0;
        end else if (qualified[1] && group_state[1] != WAIT_DROP) begin
          loading <= 1'b1;
          load_group <= 1'b1;
        end
      end

      if (loading && phase == 4'd4)
        load_stamp <= load_group ? read_data[1][19:0] : read_data[0][19:0];

      if (loading && phase == 4'd8) begin
        loading <= 1'b0;
        loaded <= 1'b1;
      end

      // RETIME drops both groups back to OFF and reloads sample_time
      if (retime_pending && phase == 4'd7) begin
        retime_pending <= 1'b0;
        loaded <= 1'b0;
      end
    end
  end

  // A change of L makes the read time jump, and the chip filters would mix
  // samples from both sides of the jump. Both groups are blanked for as many
  // strobes as the filter is long plus a margin, so the grids that hold the
  // jump are marked.
  localparam int SETTLE_STROBES = 32;
  logic [5:0] latency_seen;
  logic [5:0] settle_count;
  logic       settling;

  assign settling = settle_count != '0;

  always_ff @(posedge clk_core)
    if (rst_core) begin
      latency_seen <= latency;
      settle_count <= '0;
    end else if (latency != latency_seen) begin
      latency_seen <= latency;
      settle_count <= 6'(SETTLE_STROBES);
    end else if (phase == 4'd8 && settling) begin
      settle_count <= settle_count - 6'd1;
    end

  // reads, checks and join state per group
  logic [1:0] pass;

  for (genvar group = 0; group < 2; group++) begin : g_group
    logic [19:0] entry_stamp;
    logic [95:0] entry_data;
    logic [1:0]  locked_strobes;
    logic        stamp_match, distance_good, check_good;
    logic [5:0]  distance;
    logic [5:0]  join_count;
    logic [7:0]  address;
    logic        slip_q, pass_q, blanked_q;
    // power-on value, because the relock toggle samples it in the first cycle
    logic        relock_q = 1'b0;
    logic [95:0] sample_q;
    group_state_t state;

    // Each group counts the sample phase in a copy of its own, because the
    // one counter had to reach both groups' address, check and sample
    // registers on opposite sides of the die.
    logic [3:0] group_phase;

    (* keep *)
    always_ff @(posedge clk_core)
      if (rst_core || group_phase == 4'(CYCLES_PER_SAMPLE - 1))
        group_phase <= '0;
      else
        group_phase <= group_phase + 4'd1;

`ifndef SYNTHESIS
    always @(posedge clk_core)
      if (!rst_core && group_phase != phase)
        $error("align_read: group %0d phase copy %0d, phase %0d", group, group_phase, phase);
`endif

    assign read_address[group] = address;
    assign relock[group] = relock_q;
    assign slip[group] = slip_q;
    assign pass[group] = pass_q;
    assign group_state[group] = state;
    assign aligned_blanked[group] = blanked_q;
    assign aligned_sample[96*group +: 96] = sample_q;

    // Words 0 to 3 are addressed in phases 1 to 4 and arrive two cycles
    // later, in phases 3 to 6. Word 0 is addressed before read_time is
    // registered, so its address is worked out from now_time directly. A load
    // reads the newest entry's stamp in place of word 1, which arrives in
    // phase 4. The loading group is off until the load ends, so neither its
    // checks nor its samples are used in that period.
    always_ff @(posedge clk_core)
      case (group_phase)
        4'd0:
          address <= {now_time[5:0] - latency, 2'd0};
        4'd1:
          if (loading && load_group == 1'(group))
            address <= {write_pointer[group] - 6'd1, 2'd0};
          else
            address <= {read_time[5:0], 2'd1};
        4'd2, 4'd3:
          address <= {read_time[5:0], 2'(group_phase)};
        default: ;
      endcase

    always_ff @(posedge clk_core)
      case (group_phase)
        4'd3: entry_stamp <= read_data[group][19:0];
        4'd4: entry_data[31:0] <= read_data[group][31:0];
        4'd5: entry_data[63:32] <= read_data[group][31:0];
        4'd6: entry_data[95:64] <= read_data[group][31:0];
        default: ;
      endcase

    // a group must stay locked for two strobes
    always_ff @(posedge clk_core)
      if (rst_core || !group_locked[group])
        locked_strobes <= '0;
      else if (group_phase == 4'd7 && locked_strobes != 2'd3)
        locked_strobes <= locked_strobes + 2'd1;

    assign qualified[group] = group_locked[group] && locked_strobes >= 2'd2;

    // checks, registered in phases 4 to 6
    always_ff @(posedge clk_core)
      case (group_phase)
        4'd4: begin
          stamp_match <= entry_stamp == {read_frame, read_index};
          distance <= write_pointer[group] - read_time[5:0];
        end
        4'd5:
          distance_good <= distance >= 6'(DISTANCE_MIN) && distance <= 6'(DISTANCE_MAX);
        4'd6:
          check_good <= qualified[group] && stamp_match && distance_good;
        default: ;
      endcase

    // join state
    always_ff @(posedge clk_core) begin
      relock_q <= 1'b0;
      slip_q <= 1'b0;

      if (rst_core) begin
        state <= OFF;
      end else if (group_phase == 4'd7) begin
        case (state)
          OFF:
            if (qualified[group] && loaded && !retime_pending) begin
              state <= JOIN;
              join_count <= '0;
            end

          JOIN:
            if (!group_locked[group]) begin
              state <= OFF;
            end else if (check_good) begin
              state <= RUN;
            end else if (join_count == 6'(JOIN_STROBES - 1)) begin
              slip_q <= 1'b1;
              relock_q <= 1'b1;
              state <= WAIT_DROP;
            end else begin
              join_count <= join_count + 6'd1;
            end

          RUN:
            if (!group_locked[group]) begin
              state <= OFF;
            end else if (!check_good) begin
              slip_q <= 1'b1;
              relock_q <= 1'b1;
              state <= WAIT_DROP;
            end

          default:
            if (!group_locked[group])
              state <= OFF;
        endcase

        if (retime_pending && state != WAIT_DROP)
          state <= OFF;
      end
    end

    // outputs, valid while the strobe is high. Their reset comes from a
    // register of the group's own, because the core reset reached these 97
    // flip-flops from the far clock block. The phase counter holds at 0 in
    // reset, so phase 8 comes nine cycles after the release and the late copy
    // changes no output that a strobe shows. The keep is on the process,
    // because on the wire alone it let synthesis merge the two groups' copies.
    logic output_rst;

    initial output_rst = 1'b1;

    (* keep *)
    always_ff @(posedge clk_core)
      output_rst <= rst_core;

    // Each group keeps its own flag of settle_count != 0, set and cleared
    // with the count, because the count's decode had to reach both groups'
    // 96 sample flip-flops from one place.
    logic settle_flag;

    (* keep *)
    always_ff @(posedge clk_core)
      if (rst_core)
        settle_flag <= 1'b0;
      else if (latency != latency_seen)
        settle_flag <= 1'b1;
      else if (group_phase == 4'd8 && settling)
        settle_flag <= settle_count != 6'd1;

`ifndef SYNTHESIS
    always @(posedge clk_core)
      if (!rst_core && settle_flag != settling)
        $error("align_read: group %0d settle flag %b, settle count %0d", group, settle_flag,
               settle_count);
`endif

    always_ff @(posedge clk_core) begin
      if (group_phase == 4'd7)
        pass_q <= loaded && !retime_pending && check_good
                       && (state == RUN || state == JOIN);
      if (output_rst) begin
        blanked_q <= 1'b1;
        sample_q <= '0;
      end else if (group_phase == 4'd8) begin
        blanked_q <= !pass_q || settle_flag;
        sample_q <= pass_q && !settle_flag ? entry_data : '0;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    sample_strobe <= !rst_core && phase == 4'd8;
    if (rst_core)
      time_loaded <= 1'b0;
    if (phase == 4'd8) begin
      aligned_time <= read_time;
      aligned_frame <= read_frame;
      aligned_index <= read_index;
      sample_time <= now_time;
      time_loaded <= loaded;
    end
  end

  always_comb
    for (int group = 0; group < 2; group++)
      joined[group] = group_state[group] == RUN;

endmodule
