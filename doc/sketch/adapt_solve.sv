// Size sketch of the adaptation's shared solve and rounding when the slices'
// combiners form the products. Not part of the build.
module adapt_solve #(
  parameter int SOURCES = 4,
  parameter int FINGER_BITS = 8
) (
  input  logic clk,
  input  logic rst,

  input  logic                   job_push,
  input  logic [FINGER_BITS+1:0] job_word,
  input  logic [3:0]             lms_step,

  // summed pilot pass from the finger-output tree
  input  logic                   pilot_valid,
  input  logic signed [37:0]     pilot_gi, pilot_gq,
  input  logic [35:0]            pilot_energy,
  output logic                   job_valid,
  output logic [FINGER_BITS+1:0] job_issue,

  // job-wide operand broadcast to the slices
  output logic signed [17:0]     factor_i, factor_q,
  output logic                   factor_rotate,

  // update products, one antenna part every cycle, zero from a slice that is
  // not sending, with the old weight part beside it
  input  logic [SOURCES-1:0][55:0] update_stream,
  input  logic [SOURCES-1:0]       update_last,

  output logic                   write_valid,
  output logic [2:0]             write_antenna,
  output logic [35:0]            write_data
);

  localparam int PILOT_SHIFT = 13;
  localparam int ROTATE_FLOOR = 12;
  localparam int REFERENCE_BITS = 12;

  logic [FINGER_BITS+1:0] job_queue [2 ** FINGER_BITS];
  logic [FINGER_BITS:0]   job_head, job_tail;
  logic                   busy;

  always_ff @(posedge clk)
    if (rst) begin
      job_tail <= '0;
      job_head <= '0;
      busy <= 1'b0;
    end else begin
      if (job_push) begin
        job_queue[job_tail[FINGER_BITS-1:0]] <= job_word;
        job_tail <= job_tail + 1'b1;
      end
      job_valid <= 1'b0;
      if (!busy && job_head != job_tail) begin
        job_issue <= job_queue[job_head[FINGER_BITS-1:0]];
        job_valid <= 1'b1;
        job_head <= job_head + 1'b1;
        busy <= 1'b1;
      end
      if (write_valid && write_antenna == 3'd7)
        busy <= 1'b0;
    end

  function automatic logic [5:0] bit_length(logic [35:0] value);
    bit_length = '0;
    for (int b = 0; b < 36; b++)
      if (value[b])
        bit_length = 6'(b + 1);
  endfunction

  function automatic logic signed [17:0] round_g(logic signed [37:0] value);
    logic signed [37:0] rounded;
    rounded = (value + 38'(1 << (PILOT_SHIFT - 1))) >>> PILOT_SHIFT;
    round_g = rounded[37:17] == {21{rounded[37]}} ? rounded[17:0] : {rounded[37], {17{!rounded[37]}}};
  endfunction

  // solve: G, its length or that of E, and the job's factor
  logic signed [17:0] g_i, g_q;
  logic [5:0]         length, lms_offset, shift;
  logic               solve_valid, first;

  always_ff @(posedge clk) begin
    lms_offset <= 6'(lms_step) - 6'(PILOT_SHIFT);
    solve_valid <= pilot_valid;
    if (pilot_valid) begin
      g_i <= round_g(pilot_gi);
      g_q <= round_g(pilot_gq);
      length <= bit_length(pilot_energy);
      first <= job_issue[FINGER_BITS];
    end
    if (solve_valid) begin
      factor_i <= g_i;
      factor_q <= g_q;
      factor_rotate <= first;
      shift <= first ? (length < 6'(ROTATE_FLOOR) ? 6'(ROTATE_FLOOR) : length) - 6'(REFERENCE_BITS)
                     : (length < 6'(PILOT_SHIFT) ? 6'(PILOT_SHIFT) : length) + lms_offset;
    end
  end

  // update parts arrive I then Q, antenna by antenna: 38-bit product sum and
  // the 18-bit old weight part
  logic [55:0]        update_bus;
  logic               bus_valid;

  always_comb begin
    update_bus = '0;
    for (int s = 0; s < SOURCES; s++)
      update_bus |= update_stream[s];
  end

  logic               take_q;
  logic [2:0]         antenna;
  logic signed [38:0] shift_wide, shift_coarse;
  logic signed [17:0] base_wide, base_coarse;
  logic [2:0]         shift_fine;
  logic [7:0]         shift_fits;
  logic signed [29:0] shift_rest;
  logic signed [22:0] shift_part;
  logic signed [17:0] out_word, out_i;
  logic signed [23:0] out_sum;
  logic [1:0]         stage;

  always_ff @(posedge clk) begin
    bus_valid <= |update_last;
    shift_wide <= 39'($signed(update_bus[37:0])) <<< 1;
    base_wide <= $signed(update_bus[55:38]);
    case (shift[5:3])
      3'd0: shift_coarse <= shift_wide;
      3'd1: shift_coarse <= shift_wide >>> 8;
      3'd2: shift_coarse <= shift_wide >>> 16;
      3'd3: shift_coarse <= shift_wide >>> 24;
      default: shift_coarse <= shift_wide >>> 32;
    endcase
    base_coarse <= factor_rotate ? 18'sd0 : base_wide;
    shift_fine <= shift[2:0];
    stage <= {stage[0], bus_valid};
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
    out_sum = 24'(({24'(base_coarse), 1'b1} + 25'(shift_part)) >>> 1);
    out_word = out_sum[23:17] == {7{out_sum[23]}} ? out_sum[17:0] : {out_sum[23], {17{!out_sum[23]}}};
  end

  always_ff @(posedge clk) begin
    write_valid <= 1'b0;
    if (rst) begin
      take_q <= 1'b0;
      antenna <= '0;
    end else if (stage[1]) begin
      take_q <= !take_q;
      if (!take_q)
        out_i <= out_word;
      else begin
        write_valid <= 1'b1;
        write_data <= {out_word, out_i};
        write_antenna <= antenna;
        antenna <= antenna + 1'b1;
      end
    end
  end

endmodule
