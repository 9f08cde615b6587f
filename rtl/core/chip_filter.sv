// Chip filter of one antenna, with the search and finger requantizers.
// The 24 symmetric taps are folded into 12 pre-added pairs, and one multiplier
// each for I and Q works through the pairs over the 12 cycles of a sample.
// Both outputs share one shifter (y >>> (S-6)) that takes I and then Q, and the
// two roundings are applied to its result.
module chip_filter
  import stps_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic [4:0]  filter_shift,

  input  logic        in_valid,
  input  logic [31:0] in_time,
  input  logic [23:0] in_sample,

  output logic        search_valid,
  output logic [31:0] search_time,
  output logic [SEARCH_SAMPLE_BITS-1:0] search_sample,

  output logic        finger_valid,
  output logic [31:0] finger_time,
  output logic [FINGER_SAMPLE_BITS-1:0] finger_sample
);

  `include "chip_taps.svh"

  localparam int PAIRS = FILTER_TAPS / 2;
  localparam int PRE_BITS = SAMPLE_BITS + 1;
  localparam int PRODUCT_BITS = PRE_BITS + TAP_BITS;
  localparam int SUM_BITS = PRODUCT_BITS + 4;

  // The eight filters run in step, and synthesis would merge their identical
  // control registers into one set driving all of them across the die, so
  // each filter keeps its own.

  // The reset passes a register of the filter's own, so that one net does
  // not carry it to all eight filters. The filter is reset and released a
  // cycle after the sample buffers, which no sample meets because the reader
  // sends no strobe within nine cycles of a release.
  logic reset = 1'b1;

  (* keep *)
  always_ff @(posedge clk)
    reset <= rst;

  // pair counter
  logic [3:0]  pair;
  logic        running;
  logic [31:0] sample_time_q, sum_time;

  (* keep *)
  always_ff @(posedge clk)
    if (reset) begin
      pair <= '0;
      running <= 1'b0;
    end else if (in_valid) begin
      pair <= '0;
      running <= 1'b1;
    end else if (running) begin
      pair <= pair + 4'd1;
      if (pair == 4'(PAIRS - 1))
        running <= 1'b0;
    end

  // the next strobe can overwrite sample_time_q before the sum is out
  (* keep *)
  always_ff @(posedge clk) begin
    if (in_valid)
      sample_time_q <= in_time;
    if (running && pair == 4'(PAIRS - 1))
      sum_time <= sample_time_q;
  end

  // Sample history in a 32-entry ring, which maps to distributed RAM and
  // avoids two 12-way multiplexers on a shift register. The two read slots
  // step with the pair counter in registers of their own, so the RAM
  // addresses come straight from flops.
  logic [23:0] history [32];
  logic [4:0]  write_slot, recent_slot, oldest_slot;
  logic [23:0] recent, oldest;

  (* keep *)
  always_ff @(posedge clk)
    if (reset) begin
      write_slot <= 5'd1;
      recent_slot <= '0;
      oldest_slot <= -5'(FILTER_TAPS - 1);
    end else if (in_valid) begin
      write_slot <= write_slot + 5'd1;
      history[write_slot] <= in_sample;
      recent_slot <= write_slot;
      oldest_slot <= write_slot - 5'(FILTER_TAPS - 1);
    end else if (running) begin
      recent_slot <= recent_slot - 5'd1;
      oldest_slot <= oldest_slot + 5'd1;
    end

  // pair read
  logic [3:0] read_pair;
  logic read_valid;

  (* keep *)
  always_ff @(posedge clk) begin
    recent <= history[recent_slot];
    oldest <= history[oldest_slot];
    read_pair <= pair;
    read_valid <= running && !reset;
  end

  // pre-add, tap and multiply
  // The pre-added pair and the tap go straight into the DSP blocks' input
  // registers and the products come out of their output registers, so that no
  // fabric route leads into or out of a multiplier within a cycle.
  logic signed [PRE_BITS-1:0] pre_i, pre_q;
  logic signed [TAP_BITS-1:0] tap;
  logic pre_valid, pre_first, pre_last;

  assign pre_i = PRE_BITS'($signed(recent[23:12])) + PRE_BITS'($signed(oldest[23:12]));
  assign pre_q = PRE_BITS'($signed(recent[11:0])) + PRE_BITS'($signed(oldest[11:0]));
  assign tap = CHIP_TAPS[5'(read_pair)];

  (* keep *)
  always_ff @(posedge clk) begin
    pre_valid <= read_valid && !reset;
    pre_first <= read_pair == 4'd0;
    pre_last <= read_pair == 4'(PAIRS - 1);
  end

  logic signed [35:0] full_i, full_q;
  logic signed [PRODUCT_BITS-1:0] product_i, product_q;
  logic product_valid, product_first, product_last;

  xbar_mult u_mult_i (.clk, .a(18'(pre_i)), .b(18'(tap)), .p(full_i));
  xbar_mult u_mult_q (.clk, .a(18'(pre_q)), .b(18'(tap)), .p(full_q));

  assign product_i = full_i[PRODUCT_BITS-1:0];
  assign product_q = full_q[PRODUCT_BITS-1:0];

  (* keep *)
  always_ff @(posedge clk) begin
    product_valid <= pre_valid;
    product_first <= pre_first;
    product_last <= pre_last;
  end

  // accumulate
  logic signed [SUM_BITS-1:0] sum_i, sum_q;
  logic sum_done;

  (* keep *)
  always_ff @(posedge clk) begin
    sum_done <= product_valid && product_last && !reset;
    if (product_valid) begin
      sum_i <= (product_first ? '0 : sum_i) + SUM_BITS'(product_i);
      sum_q <= (product_first ? '0 : sum_q) + SUM_BITS'(product_q);
    end
  end

  // shared shifter, I first then Q
  logic signed [SUM_BITS-1:0] hold_i, hold_q;
  logic signed [SUM_BITS-1:0] shift_in, shifted;
  logic [4:0] shift_amount;
  logic shift_first, shift_second;

  assign shift_in = shift_first ? hold_i : hold_q;

  // The shift register sits in core_regs, up to 50 columns from a filter, so
  // each filter takes the setting through two kept registers of its own and
  // the placer can leave the first one halfway. The shift is worked out a
  // cycle later still, because Yosys had shared the subtraction across the
  // eight filters. A write reaches the shifter four cycles after core_regs
  // takes it, well before the next sample's sum.
  logic [4:0] shift_arrival, shift_setting;

  (* keep *)
  always_ff @(posedge clk)
    shift_arrival <= filter_shift;

  (* keep *)
  always_ff @(posedge clk) begin
    shift_setting <= shift_arrival;
    shift_amount <= shift_setting < 5'(FILTER_SHIFT_MIN) ? 5'd0 : shift_setting - 5'(FILTER_SHIFT_MIN);
  end

`ifndef SYNTHESIS
  logic [1:0][4:0] shift_history;
  logic [1:0]      history_valid;

  initial history_valid = '0;

  always @(posedge clk) begin
    shift_history <= {shift_history[0], filter_shift};
    history_valid <= {history_valid[0], 1'b1};
    if (&history_valid && shift_setting != shift_history[1])
      $error("chip_filter: shift setting is not the register's value of two cycles before");
  end
`endif

  (* keep *)
  always_ff @(posedge clk) begin
    if (sum_done) begin
      hold_i <= sum_i;
      hold_q <= sum_q;
    end
    shift_first <= sum_done && !reset;
    shift_second <= shift_first && !reset;
    shifted <= shift_in >>> shift_amount;
  end

  // roundings and saturation
  // Both outputs clip symmetrically, so that I + Q and Q - I of any sample
  // can be negated in the correlator's and the fingers' operand widths.
  localparam int SEARCH_LIMIT = 2 ** (SEARCH_BITS - 1) - 1;
  localparam int FINGER_LIMIT = 2 ** (FINGER_BITS - 1) - 1;

  // round off the low bits of z and clip to +-limit
  function automatic logic signed [SUM_BITS:0] requantize(logic signed [SUM_BITS-1:0] z, int bits,
                                                          logic signed [SUM_BITS:0] limit);
    logic signed [SUM_BITS:0] rounded;
    rounded = (SUM_BITS+1)'(z) + (SUM_BITS+1)'(2 ** (bits - 1));
    rounded = rounded >>> bits;
    if (rounded > limit)
      return limit;
    if (rounded < -limit)
      return -limit;
    return rounded;
  endfunction

  function automatic logic [SEARCH_BITS-1:0] search_round(logic signed [SUM_BITS-1:0] z);
    return SEARCH_BITS'(requantize(z, 6, (SUM_BITS+1)'(SEARCH_LIMIT)));
  endfunction

  function automatic logic [FINGER_BITS-1:0] finger_round(logic signed [SUM_BITS-1:0] z);
    return FINGER_BITS'(requantize(z, 4, (SUM_BITS+1)'(FINGER_LIMIT)));
  endfunction

  logic shifted_first, shifted_second;

  (* keep *)
  always_ff @(posedge clk) begin
    shifted_first <= shift_first && !reset;
    shifted_second <= shift_second && !reset;
    search_valid <= shifted_second && !reset;
    finger_valid <= shifted_second && !reset;
    if (shifted_first) begin
      search_sample[SEARCH_SAMPLE_BITS-1:SEARCH_BITS] <= search_round(shifted);
      finger_sample[FINGER_SAMPLE_BITS-1:FINGER_BITS] <= finger_round(shifted);
      search_time <= sum_time;
      finger_time <= sum_time;
    end
    if (shifted_second) begin
      search_sample[SEARCH_BITS-1:0] <= search_round(shifted);
      finger_sample[FINGER_BITS-1:0] <= finger_round(shifted);
    end
  end

endmodule
