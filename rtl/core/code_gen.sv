// Long scrambling code generator of one engine.
// While a job runs, the start state of the next job is built from the user's
// code number by applying the 256-chip jump matrix once per symbol index.
// Every pass replays the job's 256 chips from its start state, one chip per
// cycle, so nothing but the two start states is stored.
module code_gen
  import stps_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  // start state of the next job
  input  logic        load,
  input  logic [23:0] load_code,
  input  logic [7:0]  load_symbol,
  output logic        load_busy,

  // the next job's state becomes the current one
  input  logic        job_start,

  // chip stream, chip c appears two cycles after go plus c
  input  logic        go,
  output logic        chip_valid,
  output logic        chip_first,
  output logic        chip_re_negative,
  output logic        chip_im_negative
);

  `include "code_jump.svh"

  localparam logic [24:0] SHIFT_X_MASK = CODE_SHIFT_X[0];
  // c2 taps of the y sequence, 3GPP TS 25.213 section 4.3.2.2
  localparam logic [24:0] SHIFT_Y_MASK = 25'h0020050;

  function automatic logic [24:0] jump_x(logic [24:0] state);
    for (int r = 0; r < 25; r++)
      jump_x[r] = ^(CODE_JUMP_X[0][r] & state);
  endfunction

  function automatic logic [24:0] jump_y(logic [24:0] state);
    for (int r = 0; r < 25; r++)
      jump_y[r] = ^(CODE_JUMP_Y[0][r] & state);
  endfunction

  // next job's state
  logic [24:0] next_x, next_y;
  logic [7:0]  jumps_left;

  assign load_busy = jumps_left != 8'd0;

  always_ff @(posedge clk)
    if (rst) begin
      jumps_left <= '0;
      next_x <= {1'b1, 24'd0};
      next_y <= CODE_Y_INIT;
    end else if (load) begin
      jumps_left <= load_symbol;
      next_x <= {1'b1, load_code};
      next_y <= CODE_Y_INIT;
    end else if (load_busy) begin
      jumps_left <= jumps_left - 8'd1;
      next_x <= jump_x(next_x);
      next_y <= jump_y(next_y);
    end

  // current job's state
  logic [24:0] start_x, start_y;

  always_ff @(posedge clk)
    if (rst) begin
      start_x <= {1'b1, 24'd0};
      start_y <= CODE_Y_INIT;
    end else if (job_start) begin
      start_x <= next_x;
      start_y <= next_y;
    end

  // chip stepping
  logic [24:0] x, y;
  logic [8:0]  chip_count;
  logic        stepping;
  logic        c2_even;

  always_ff @(posedge clk)
    if (rst) begin
      stepping <= 1'b0;
      chip_count <= '0;
    end else if (go) begin
      stepping <= 1'b1;
      chip_count <= '0;
    end else if (stepping) begin
      chip_count <= chip_count + 9'd1;
      if (chip_count == 9'(CHIPS_PER_SYMBOL - 1))
        stepping <= 1'b0;
    end

  always_ff @(posedge clk)
    if (go) begin
      x <= start_x;
      y <= start_y;
    end else begin
      x <= {x[3] ^ x[0], x[24:1]};
      y <= {y[3] ^ y[2] ^ y[1] ^ y[0], y[24:1]};
    end

  // Odd chips reuse the c2 value of the even chip before them.
  logic z1, z2;

  assign z1 = x[0] ^ y[0];
  assign z2 = chip_count[0] ? c2_even : ^(SHIFT_X_MASK & x) ^ ^(SHIFT_Y_MASK & y);

  always_ff @(posedge clk) begin
    if (!chip_count[0])
      c2_even <= z2;
    chip_valid <= stepping && !rst;
    chip_first <= stepping && chip_count == 9'd0 && !rst;
    chip_re_negative <= z1;
    chip_im_negative <= z1 ^ chip_count[0] ^ z2;
  end

endmodule
