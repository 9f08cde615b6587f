// Adders and comparisons of the shapes that the core's carry chains take, for
// the test of flow/carry_chains.py: odd and even widths, a carry in that is
// constant 0, constant 1 (a subtraction) or a signal, a carry read in the
// middle of a chain (a comparison) and an accumulator that clears.
module chains (
  input  logic              clk,
  input  logic              clear,
  input  logic              negate,
  input  logic              pick,
  input  logic signed [4:0] op,
  input  logic [12:0]       a,
  input  logic [12:0]       b,
  input  logic [6:0]        c,
  input  logic [6:0]        d,
  output logic [13:0]       even_sum,
  output logic [12:0]       odd_sum,
  output logic [12:0]       either,
  output logic [6:0]        difference,
  output logic [12:0]       total,
  output logic              less,
  output logic              equal_high
);
  always_ff @(posedge clk) begin
    even_sum <= a + b;
    odd_sum <= a + 13'(c) + 13'(negate);
    either <= pick ? a - b : a + b;
    difference <= c - d;
    less <= a < b;
    equal_high <= a[12:6] + 7'd1 == c;
    if (clear)
      total <= '0;
    else
      total <= total + 13'($signed(op ^ {5{negate}})) + 13'(negate);
  end
endmodule
