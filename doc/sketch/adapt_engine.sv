// Size sketch of the shared adaptation engine, synthesized alone for its
// budget and not part of the build. Its datapath and widths follow the
// finger unit's job. Pilot passes run back to back, and the update pass of
// each job runs beside the pilot pass of the next.
module adapt_engine #(
  parameter int NA = 8,
  parameter int LANES = 1,
  parameter int SOURCES = 4,
  parameter int FINGER_BITS = 8
) (
  input  logic clk,
  input  logic rst,

  // jobs from the plane, one queue a lane
  input  logic [LANES-1:0]                  job_push,
  input  logic [LANES-1:0][FINGER_BITS+1:0] job_word,
  input  logic [3:0]                        lms_step,

  // operand streams, one antenna every two cycles, zero from a source that is
  // not presenting
  input  logic [SOURCES-1:0][67:0] pilot_stream,
  input  logic [SOURCES-1:0][67:0] update_stream,
  output logic                     pilot_take,
  output logic                     update_take,

  // new weights
  output logic                   write_valid,
  output logic [FINGER_BITS-1:0] write_finger,
  output logic [2:0]             write_antenna,
  output logic                   write_bank,
  output logic [35:0]            write_data
);

  localparam int PILOT_SHIFT = 13;
  localparam int ROTATE_FLOOR = 12;
  localparam int REFERENCE_BITS = 12;
  localparam int ENERGY_BITS = 36;
  localparam int LANE_BITS = LANES > 1 ? $clog2(LANES) : 1;
  localparam int QUEUE_BITS = FINGER_BITS - $clog2(LANES);
  localparam int JOB_BITS = FINGER_BITS + 2;

  // job queues
  logic [LANES-1:0]                queue_ready, queue_pop;
  logic [LANES-1:0][JOB_BITS-1:0]  queue_word;

  for (genvar q = 0; q < LANES; q++) begin : job_queue
    logic [JOB_BITS-1:0] store [2 ** QUEUE_BITS];
    logic [QUEUE_BITS:0] head, tail;

    always_ff @(posedge clk)
      if (rst) begin
        head <= '0;
        tail <= '0;
      end else begin
        if (job_push[q]) begin
          store[tail[QUEUE_BITS-1:0]] <= job_word[q];
          tail <= tail + 1'b1;
        end
        if (queue_pop[q])
          head <= head + 1'b1;
      end

    always_ff @(posedge clk)
      if (queue_pop[q])
        queue_word[q] <= store[head[QUEUE_BITS-1:0]];

    assign queue_ready[q] = head != tail;
  end

  // operand buses
  logic [67:0] pilot_bus, update_bus;

  always_comb begin
    pilot_bus = '0;
    update_bus = '0;
    for (int s = 0; s < SOURCES; s++) begin
      pilot_bus |= pilot_stream[s];
      update_bus |= update_stream[s];
    end
  end

  // pilot pass: G_i, G_q and E on three lanes, two products each per antenna
  logic                 pilot_busy, pilot_phase, pilot_end, pilot_next;
  logic [2:0]           pilot_antenna;
  logic [LANE_BITS-1:0] pilot_lane, next_lane;
  logic [JOB_BITS-1:0]  pilot_job;

  assign pilot_take = pilot_busy && !pilot_phase;
  assign pilot_end = pilot_busy && pilot_phase && pilot_antenna == 3'(NA - 1);
  assign pilot_job = queue_word[LANES > 1 ? pilot_lane : 0];

  // The next job is taken in the last cycle of a pass, so that passes follow
  // with no idle cycle. Lanes take turns.
  always_comb begin
    next_lane = pilot_lane;
    for (int k = LANES; k >= 1; k--)
      if (queue_ready[(int'(pilot_lane) + k) % LANES])
        next_lane = LANE_BITS'((int'(pilot_lane) + k) % LANES);
    pilot_next = (!pilot_busy || pilot_end) && |queue_ready;
    queue_pop = '0;
    if (pilot_next)
      queue_pop[LANES > 1 ? next_lane : 0] = 1'b1;
  end

  always_ff @(posedge clk)
    if (rst) begin
      pilot_busy <= 1'b0;
      pilot_lane <= '0;
    end else if (pilot_next) begin
      pilot_busy <= 1'b1;
      pilot_phase <= 1'b0;
      pilot_antenna <= '0;
      pilot_lane <= next_lane;
    end else if (pilot_busy) begin
      pilot_phase <= !pilot_phase;
      if (pilot_phase) begin
        pilot_antenna <= pilot_antenna + 1'b1;
        if (pilot_antenna == 3'(NA - 1))
          pilot_busy <= 1'b0;
      end
    end

  // w in bits 67:32 ({w_q, w_i}), p in 31:0 ({p_i, p_q})
  typedef struct packed {
    logic                valid;
    logic                first;
    logic                last;
    logic [JOB_BITS-1:0] job;
  } pilot_tag_t;

  pilot_tag_t [3:0]   pilot_tag;
  logic signed [18:0] pa [3];
  logic signed [17:0] pb [3];
  logic signed [37:0] pilot_product [3];
  logic signed [37:0] sum_gi, sum_gq, sum_e;

  always_ff @(posedge clk) begin
    pa[0] <= pilot_phase ? 19'($signed(pilot_bus[67:50])) : 19'($signed(pilot_bus[49:32]));
    pb[0] <= pilot_phase ? 18'($signed(pilot_bus[15:0])) : 18'($signed(pilot_bus[31:16]));
    pa[1] <= pilot_phase ? -19'($signed(pilot_bus[67:50])) : 19'($signed(pilot_bus[49:32]));
    pb[1] <= pilot_phase ? 18'($signed(pilot_bus[31:16])) : 18'($signed(pilot_bus[15:0]));
    pa[2] <= pilot_phase ? 19'($signed(pilot_bus[15:0])) : 19'($signed(pilot_bus[31:16]));
    pb[2] <= pilot_phase ? 18'($signed(pilot_bus[15:0])) : 18'($signed(pilot_bus[31:16]));
    pilot_tag[0] <= {pilot_busy && !rst, !pilot_phase && pilot_antenna == '0, pilot_end, pilot_job};
    for (int k = 1; k < 4; k++)
      pilot_tag[k] <= pilot_tag[k-1];
  end

  // each 19 x 18 product on two multipliers, split at bit 17
  for (genvar l = 0; l < 3; l++) begin : pilot_lane_product
    logic signed [35:0] low, high;
    logic signed [37:0] joined;
    always_ff @(posedge clk) begin
      low <= $signed({1'b0, pa[l][16:0]}) * pb[l];
      high <= $signed(pa[l][18:17]) * pb[l];
      joined <= {21'($signed(low[35:17])) + 21'(high), low[16:0]};
    end
    assign pilot_product[l] = joined;
  end

  // A job's first product loads the sums, so the next job can follow at once.
  always_ff @(posedge clk)
    if (pilot_tag[2].valid) begin
      sum_gi <= (pilot_tag[2].first ? 38'sd0 : sum_gi) + pilot_product[0];
      sum_gq <= (pilot_tag[2].first ? 38'sd0 : sum_gq) + pilot_product[1];
      sum_e <= (pilot_tag[2].first ? 38'sd0 : sum_e) + pilot_product[2];
    end

  // solve: round G, |G|^2 for a new finger, then the error or the rotation
  // factor and the shift
  function automatic logic [5:0] bit_length(logic [ENERGY_BITS-1:0] value);
    bit_length = '0;
    for (int b = 0; b < ENERGY_BITS; b++)
      if (value[b])
        bit_length = 6'(b + 1);
  endfunction

  function automatic logic signed [17:0] round_g(logic signed [37:0] value);
    logic signed [37:0] rounded;
    rounded = (value + 38'(1 << (PILOT_SHIFT - 1))) >>> PILOT_SHIFT;
    round_g = rounded[37:17] == {21{rounded[37]}} ? rounded[17:0] : {rounded[37], {17{!rounded[37]}}};
  endfunction

  logic [3:1]             solve_stage;
  logic [JOB_BITS-1:0]    solve_job [3:1];
  logic signed [17:0]     g_i [3:1], g_q [3:1];
  logic [5:0]             e_length [3:1];
  logic signed [35:0]     g_ii, g_qq;
  logic [5:0]             g_length;
  logic [5:0]             lms_offset;
  logic                   solve_valid;
  logic [JOB_BITS-1:0]    solved_job;
  logic signed [18:0]     ue_i, ue_q;
  logic [5:0]             update_shift;

  always_ff @(posedge clk) begin
    lms_offset <= 6'(lms_step) - 6'(PILOT_SHIFT);

    solve_stage[1] <= pilot_tag[3].valid && pilot_tag[3].last && !rst;
    solve_job[1] <= pilot_tag[3].job;
    g_i[1] <= round_g(sum_gi);
    g_q[1] <= round_g(sum_gq);
    e_length[1] <= bit_length(sum_e[ENERGY_BITS-1:0]);

    solve_stage[2] <= solve_stage[1] && !rst;
    solve_stage[3] <= solve_stage[2] && !rst;
    for (int k = 2; k <= 3; k++) begin
      solve_job[k] <= solve_job[k-1];
      g_i[k] <= g_i[k-1];
      g_q[k] <= g_q[k-1];
      e_length[k] <= e_length[k-1];
    end
    g_ii <= g_i[1] * g_i[1];
    g_qq <= g_q[1] * g_q[1];
    g_length <= bit_length(36'(g_ii) + 36'(g_qq));

    solve_valid <= solve_stage[3] && !rst;
    solved_job <= solve_job[3];
    if (solve_job[3][FINGER_BITS]) begin
      ue_i <= 19'(g_i[3]) + 19'(g_q[3]);
      ue_q <= 19'(g_q[3]) - 19'(g_i[3]);
      update_shift <= (g_length < 6'(ROTATE_FLOOR) ? 6'(ROTATE_FLOOR) : g_length) - 6'(REFERENCE_BITS);
    end else begin
      ue_i <= 19'(1 << REFERENCE_BITS) - 19'(g_i[3]);
      ue_q <= 19'(g_q[3]) - 19'(1 << REFERENCE_BITS);
      update_shift <= (e_length[3] < 6'(PILOT_SHIFT) ? 6'(PILOT_SHIFT) : e_length[3]) + lms_offset;
    end
  end

  // update pass: T_i and T_q on two lanes, then one rounding shifter, I a
  // cycle before Q. Solves come at least 2 NA cycles apart, so a new pass
  // may start in the last cycle of the one before.
  logic                   update_busy, update_phase, update_first;
  logic [2:0]             update_antenna;
  logic [JOB_BITS-1:0]    update_job;
  logic signed [18:0]     u_i, u_q;
  logic [5:0]             shift;

  assign update_take = update_busy && !update_phase;
  assign update_first = update_job[FINGER_BITS];

  always_ff @(posedge clk) begin
    if (rst)
      update_busy <= 1'b0;
    else if (solve_valid) begin
      update_busy <= 1'b1;
      update_phase <= 1'b0;
      update_antenna <= '0;
    end else if (update_busy) begin
      update_phase <= !update_phase;
      if (update_phase) begin
        update_antenna <= update_antenna + 1'b1;
        if (update_antenna == 3'(NA - 1))
          update_busy <= 1'b0;
      end
    end
    if (solve_valid) begin
      update_job <= solved_job;
      u_i <= ue_i;
      u_q <= ue_q;
      shift <= update_shift;
    end
  end

  // The rotation multiplies the weight, an LMS step the pilot sum.
  typedef struct packed {
    logic                valid;
    logic                phase;
    logic [2:0]          antenna;
    logic [JOB_BITS-1:0] job;
    logic [5:0]          shift;
    logic signed [17:0]  weight_i;
    logic signed [17:0]  weight_q;
  } update_tag_t;

  update_tag_t [3:0] update_tag;
  logic signed [18:0] ua [2];
  logic signed [17:0] ub [2];
  logic signed [17:0] operand_i, operand_q;
  logic signed [37:0] update_product [2];
  logic signed [37:0] sum_ti, sum_tq, held_tq;

  always_comb begin
    operand_i = update_first ? 18'($signed(update_bus[49:32])) : 18'($signed(update_bus[31:16]));
    operand_q = update_first ? 18'($signed(update_bus[67:50])) : 18'($signed(update_bus[15:0]));
  end

  always_ff @(posedge clk) begin
    ua[0] <= update_phase ? -u_q : u_i;
    ub[0] <= update_phase ? operand_q : operand_i;
    ua[1] <= update_phase ? u_i : u_q;
    ub[1] <= update_phase ? operand_q : operand_i;
    update_tag[0] <= {update_busy && !rst, update_phase, update_antenna, update_job, shift,
                      update_bus[49:32], update_bus[67:50]};
    for (int k = 1; k < 4; k++)
      update_tag[k] <= update_tag[k-1];
  end

  for (genvar l = 0; l < 2; l++) begin : update_lane
    logic signed [35:0] low, high;
    logic signed [37:0] joined;
    always_ff @(posedge clk) begin
      low <= $signed({1'b0, ua[l][16:0]}) * ub[l];
      high <= $signed(ua[l][18:17]) * ub[l];
      joined <= {21'($signed(low[35:17])) + 21'(high), low[16:0]};
    end
    assign update_product[l] = joined;
  end

  always_ff @(posedge clk) begin
    sum_ti <= (update_tag[2].phase ? sum_ti : 38'sd0) + update_product[0];
    sum_tq <= (update_tag[2].phase ? sum_tq : 38'sd0) + update_product[1];
  end

  // rounding shifter, as in the finger unit
  logic                take_i, take_q;
  update_tag_t [1:0]  round_tag;
  logic                round_valid [2], round_q [2];
  logic signed [38:0]  shift_wide, shift_coarse;
  logic [7:0]          shift_fits;
  logic signed [29:0]  shift_rest;
  logic signed [22:0]  shift_part;
  logic signed [17:0]  out_base, out_word, out_i;
  logic signed [23:0]  out_sum;

  assign take_i = update_tag[3].valid && update_tag[3].phase;

  always_ff @(posedge clk) begin
    take_q <= take_i && !rst;
    if (take_i)
      held_tq <= sum_tq;
    shift_wide <= 39'(take_q ? held_tq : sum_ti) <<< 1;
    if (take_i)
      round_tag[0] <= update_tag[3];
    round_valid[0] <= (take_i || take_q) && !rst;
    round_q[0] <= take_q;

    case (round_tag[0].shift[5:3])
      3'd0: shift_coarse <= shift_wide;
      3'd1: shift_coarse <= shift_wide >>> 8;
      3'd2: shift_coarse <= shift_wide >>> 16;
      3'd3: shift_coarse <= shift_wide >>> 24;
      default: shift_coarse <= shift_wide >>> 32;
    endcase
    round_tag[1] <= round_tag[0];
    round_valid[1] <= round_valid[0] && !rst;
    round_q[1] <= round_q[0];
  end

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      shift_fits[k] = 1'b1;
      for (int b = 22; b < 38; b++)
        if (b >= 22 + k && shift_coarse[b] != shift_coarse[38])
          shift_fits[k] = 1'b0;
    end
    shift_rest = shift_coarse[29:0] >>> round_tag[1].shift[2:0];
    shift_part = shift_fits[round_tag[1].shift[2:0]] ? shift_rest[22:0]
                                                     : {shift_coarse[38], {22{!shift_coarse[38]}}};
    out_base = round_tag[1].job[FINGER_BITS] ? 18'sd0
             : round_q[1] ? round_tag[1].weight_q : round_tag[1].weight_i;
    out_sum = 24'(({24'(out_base), 1'b1} + 25'(shift_part)) >>> 1);
    out_word = out_sum[23:17] == {7{out_sum[23]}} ? out_sum[17:0] : {out_sum[23], {17{!out_sum[23]}}};
  end

  always_ff @(posedge clk) begin
    if (!round_q[1])
      out_i <= out_word;
    write_valid <= round_valid[1] && round_q[1] && !rst;
    write_data <= {out_word, out_i};
    write_finger <= round_tag[1].job[FINGER_BITS-1:0];
    write_antenna <= round_tag[1].antenna;
    write_bank <= round_tag[1].job[FINGER_BITS+1];
  end

endmodule
