// Size sketch of the shared adaptation engine, synthesized alone for its
// budget and not part of the build. Its datapath and widths follow the
// finger unit's job, with the pilot pass of one job beside the update pass
// of the one before.
module adapt_engine #(
  parameter int NA = 8,
  parameter int SOURCES = 4,
  parameter int FINGER_BITS = 8
) (
  input  logic clk,
  input  logic rst,

  // jobs from the planes
  input  logic                   job_push,
  input  logic [FINGER_BITS+1:0] job_word,
  input  logic [3:0]             lms_step,

  // operand streams, one antenna every two cycles, zero from a source that is
  // not presenting
  input  logic [SOURCES-1:0][67:0] pilot_stream,
  input  logic [SOURCES-1:0][67:0] update_stream,
  output logic                   pilot_take,
  output logic                   update_take,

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

  // job queue
  logic [FINGER_BITS+1:0] job_queue [2 ** FINGER_BITS];
  logic [FINGER_BITS:0]   job_head, job_tail;

  always_ff @(posedge clk)
    if (rst)
      job_tail <= '0;
    else if (job_push) begin
      job_queue[job_tail[FINGER_BITS-1:0]] <= job_word;
      job_tail <= job_tail + 1'b1;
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
  logic                   pilot_busy, pilot_phase, pilot_done;
  logic [2:0]             pilot_antenna;
  logic [FINGER_BITS+1:0] pilot_job;
  logic signed [18:0]     pa [3];
  logic signed [17:0]     pb [3];
  logic signed [37:0]     pilot_product [3];
  logic signed [37:0]     sum_gi, sum_gq, sum_e;
  logic [2:0]             pilot_valid;
  logic                   pilot_last [3];

  assign pilot_take = pilot_busy && !pilot_phase;

  always_ff @(posedge clk) begin
    if (rst) begin
      pilot_busy <= 1'b0;
      job_head <= '0;
    end else if (!pilot_busy && job_head != job_tail) begin
      pilot_job <= job_queue[job_head[FINGER_BITS-1:0]];
      job_head <= job_head + 1'b1;
      pilot_busy <= 1'b1;
      pilot_phase <= 1'b0;
      pilot_antenna <= '0;
    end else if (pilot_busy) begin
      pilot_phase <= !pilot_phase;
      if (pilot_phase) begin
        pilot_antenna <= pilot_antenna + 1'b1;
        if (pilot_antenna == 3'(NA - 1))
          pilot_busy <= 1'b0;
      end
    end
  end

  // w in bits 67:32 ({w_q, w_i}), p in 31:0 ({p_i, p_q})
  always_ff @(posedge clk) begin
    pa[0] <= pilot_phase ? 19'($signed(pilot_bus[67:50])) : 19'($signed(pilot_bus[49:32]));
    pb[0] <= pilot_phase ? 18'($signed(pilot_bus[15:0])) : 18'($signed(pilot_bus[31:16]));
    pa[1] <= pilot_phase ? -19'($signed(pilot_bus[67:50])) : 19'($signed(pilot_bus[49:32]));
    pb[1] <= pilot_phase ? 18'($signed(pilot_bus[31:16])) : 18'($signed(pilot_bus[15:0]));
    pa[2] <= pilot_phase ? 19'($signed(pilot_bus[15:0])) : 19'($signed(pilot_bus[31:16]));
    pb[2] <= pilot_phase ? 18'($signed(pilot_bus[15:0])) : 18'($signed(pilot_bus[31:16]));
    pilot_valid <= {3{pilot_busy}};
    pilot_last[0] <= pilot_busy && pilot_phase && pilot_antenna == 3'(NA - 1);
    for (int l = 1; l < 3; l++)
      pilot_last[l] <= pilot_last[l-1];
  end

  // each 19 x 18 product on two multipliers, split at bit 17
  for (genvar l = 0; l < 3; l++) begin : pilot_lane
    logic signed [35:0] low, high;
    logic signed [37:0] joined;
    always_ff @(posedge clk) begin
      low <= $signed({1'b0, pa[l][16:0]}) * pb[l];
      high <= $signed(pa[l][18:17]) * pb[l];
      joined <= {21'($signed(low[35:17])) + 21'(high), low[16:0]};
    end
    assign pilot_product[l] = joined;
  end

  logic [3:0] pilot_delay;
  always_ff @(posedge clk) begin
    pilot_delay <= {pilot_delay[2:0], pilot_last[2]};
    if (pilot_done) begin
      sum_gi <= '0;
      sum_gq <= '0;
      sum_e <= '0;
    end else if (pilot_delay[0]) begin
      sum_gi <= sum_gi + pilot_product[0];
      sum_gq <= sum_gq + pilot_product[1];
      sum_e <= sum_e + pilot_product[2];
    end
  end

  // solve: round G, then the error or the rotation factor and the shift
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

  logic signed [17:0]     g_i, g_q;
  logic                   solve_valid, solve_first;
  logic [FINGER_BITS+1:0] solve_job;
  logic [5:0]             solve_length, lms_offset;
  logic signed [18:0]     ue_i, ue_q;
  logic [5:0]             update_shift;

  assign pilot_done = pilot_delay[3];

  always_ff @(posedge clk) begin
    lms_offset <= 6'(lms_step) - 6'(PILOT_SHIFT);
    solve_valid <= pilot_done;
    if (pilot_done) begin
      g_i <= round_g(sum_gi);
      g_q <= round_g(sum_gq);
      solve_job <= pilot_job;
      solve_first <= pilot_job[FINGER_BITS];
      solve_length <= bit_length(sum_e[ENERGY_BITS-1:0]);
    end
    if (solve_valid) begin
      if (solve_first) begin
        ue_i <= 19'(g_i) + 19'(g_q);
        ue_q <= 19'(g_q) - 19'(g_i);
        update_shift <= (solve_length < 6'(ROTATE_FLOOR) ? 6'(ROTATE_FLOOR) : solve_length) - 6'(REFERENCE_BITS);
      end else begin
        ue_i <= 19'(1 << REFERENCE_BITS) - 19'(g_i);
        ue_q <= 19'(g_q) - 19'(1 << REFERENCE_BITS);
        update_shift <= (solve_length < 6'(PILOT_SHIFT) ? 6'(PILOT_SHIFT) : solve_length) + lms_offset;
      end
    end
  end

  // update pass: T_i and T_q on two lanes, then one rounding shifter, I a
  // cycle before Q
  logic                   update_busy, update_phase, update_start;
  logic [2:0]             update_antenna;
  logic [FINGER_BITS+1:0] update_job;
  logic signed [18:0]     u_i, u_q;
  logic [5:0]             shift;
  logic signed [18:0]     ua [2];
  logic signed [17:0]     ub [2];
  logic signed [37:0]     update_product [2];
  logic signed [37:0]     sum_ti, sum_tq;
  logic signed [17:0]     weight_i [6], weight_q [6];
  logic [2:0]             antenna_delay [6];
  logic [5:0]             stage;

  assign update_start = solve_valid && !update_busy;
  assign update_take = update_busy && !update_phase;

  always_ff @(posedge clk) begin
    if (rst)
      update_busy <= 1'b0;
    else if (update_start) begin
      update_busy <= 1'b1;
      update_phase <= 1'b0;
      update_antenna <= '0;
      update_job <= solve_job;
    end else if (update_busy) begin
      update_phase <= !update_phase;
      if (update_phase) begin
        update_antenna <= update_antenna + 1'b1;
        if (update_antenna == 3'(NA - 1))
          update_busy <= 1'b0;
      end
    end
    if (update_start) begin
      u_i <= ue_i;
      u_q <= ue_q;
      shift <= update_shift;
    end
  end

  always_ff @(posedge clk) begin
    ua[0] <= update_phase ? -u_q : u_i;
    ub[0] <= update_phase ? 18'($signed(update_bus[15:0])) : 18'($signed(update_bus[31:16]));
    ua[1] <= update_phase ? u_i : u_q;
    ub[1] <= update_phase ? 18'($signed(update_bus[15:0])) : 18'($signed(update_bus[31:16]));
    weight_i[0] <= $signed(update_bus[49:32]);
    weight_q[0] <= $signed(update_bus[67:50]);
    antenna_delay[0] <= update_antenna;
    stage[0] <= update_busy && update_phase;
    for (int k = 1; k < 6; k++) begin
      weight_i[k] <= weight_i[k-1];
      weight_q[k] <= weight_q[k-1];
      antenna_delay[k] <= antenna_delay[k-1];
      stage[k] <= stage[k-1];
    end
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
    if (stage[4]) begin
      sum_ti <= update_product[0];
      sum_tq <= update_product[1];
    end else if (stage[3]) begin
      sum_ti <= update_product[0];
      sum_tq <= update_product[1];
    end else begin
      sum_ti <= sum_ti + update_product[0];
      sum_tq <= sum_tq + update_product[1];
    end
  end

  // rounding shifter, as in the finger unit
  logic               take_q;
  logic signed [38:0] shift_wide, shift_coarse;
  logic [2:0]         shift_fine;
  logic [7:0]         shift_fits;
  logic signed [29:0] shift_rest;
  logic signed [22:0] shift_part;
  logic signed [17:0] out_base, out_word, out_i;
  logic signed [23:0] out_sum;

  always_ff @(posedge clk) begin
    take_q <= stage[5];
    shift_wide <= 39'(stage[5] ? sum_tq : sum_ti) <<< 1;
    case (shift[5:3])
      3'd0: shift_coarse <= shift_wide;
      3'd1: shift_coarse <= shift_wide >>> 8;
      3'd2: shift_coarse <= shift_wide >>> 16;
      3'd3: shift_coarse <= shift_wide >>> 24;
      default: shift_coarse <= shift_wide >>> 32;
    endcase
    shift_fine <= shift[2:0];
  end

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      shift_fits[k] = 1'b1;
      for (int b = 22; b < 38; b++)
        if (b >= 22 + k && shift_coarse[b] != shift_coarse[38])
          shift_fits[k] = 1'b0;
    end
    shift_rest = shift_coarse[29:0] >>> shift_fine;
    shift_part = shift_fits[shift_fine] ? shift_rest[22:0] : {shift_coarse[38], {22{!shift_coarse[38]}}};
    out_base = update_job[FINGER_BITS] ? 18'sd0 : take_q ? weight_q[5] : weight_i[5];
    out_sum = 24'(({24'(out_base), 1'b1} + 25'(shift_part)) >>> 1);
    out_word = out_sum[23:17] == {7{out_sum[23]}} ? out_sum[17:0] : {out_sum[23], {17{!out_sum[23]}}};
  end

  always_ff @(posedge clk) begin
    if (!take_q)
      out_i <= out_word;
    write_valid <= take_q && !rst;
    write_data <= {out_word, out_i};
    write_finger <= update_job[FINGER_BITS-1:0];
    write_antenna <= antenna_delay[5];
    write_bank <= update_job[FINGER_BITS+1];
  end

endmodule
