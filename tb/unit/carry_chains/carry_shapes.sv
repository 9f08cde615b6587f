// Carry-chain shapes for the simulation check of the carry rewrite
module carry_shapes (
  input  logic               clk,
  input  logic               clear,
  input  logic [23:0]        a,
  input  logic [23:0]        b,
  input  logic [3:0]         carry,
  output logic [5:0]         sum5_full,
  output logic [4:0]         sum5,
  output logic [6:0]         sum7,
  output logic [7:0]         sum8,
  output logic [8:0]         difference9,
  output logic [9:0]         difference10,
  output logic [10:0]        carried11,
  output logic [12:0]        carried13_full,
  output logic [15:0]        carried16,
  output logic [16:0]        decrement17,
  output logic [18:0]        increment19,
  output logic [23:0]        sum24,
  output logic [24:0]        sum24_full,
  output logic               below12,
  output logic               at_least15,
  output logic               below_signed9,
  output logic               at_least_signed14,
  output logic [10:0]        difference11,
  output logic               difference11_below,
  output logic [20:0]        accumulator21,
  output logic signed [16:0] accumulator_signed17,
  output logic [12:0]        accumulator13,
  output logic [5:0]         count6,
  output logic [6:0]         count_down7,
  output logic               window_inside,
  output logic [8:0]         magnitude9,
  output logic [7:0]         tapped8,
  output logic [1:0]         tapped8_carries,
  output logic [6:0]         tapped7,
  output logic               tapped7_carry,
  output logic               single_sum
);

  // constant-0 carry in, odd and even widths, carry out used and unused
  assign sum5_full = a[4:0] + b[4:0];
  assign sum5 = a[9:5] + b[9:5];
  assign sum7 = a[6:0] + b[16:10];
  assign sum24 = a + b;
  assign sum24_full = {1'b0, a} + {1'b0, b};

  // constant-1 carry in
  assign difference9 = a[20:12] - b[8:0];
  assign decrement17 = a[16:0] - 17'd1;
  assign increment19 = a[23:5] + 19'd1;

  // signal carry in
  assign carried11 = a[10:0] + b[21:11] + carry[0];
  assign carried13_full = a[23:12] + b[11:0] + carry[1];
  assign carried16 = a[15:0] + b[23:8] + carry[2];

  // comparisons, unsigned and signed, some sharing a subtraction
  assign below12 = a[11:0] < b[11:0];
  assign at_least15 = a[22:8] >= b[14:0];
  assign below_signed9 = $signed(a[8:0]) < $signed(b[20:12]);
  assign at_least_signed14 = $signed(a[13:0]) >= $signed(b[23:10]);
  assign difference11 = a[18:8] - b[10:0];
  assign difference11_below = a[18:8] < b[10:0];
  assign window_inside = (a[15:6] > b[9:0]) && (a[15:6] <= b[19:10]);

  // registered outputs
  always_ff @(posedge clk) begin
    sum8 <= a[7:0] + b[7:0];
    difference10 <= {a[3:0], a[23:18]} - b[9:0];
    magnitude9 <= $signed(a[8:0]) < 0 ? -$signed(a[8:0]) : a[8:0];
  end

  // accumulators and counters with clear
  always_ff @(posedge clk) begin
    if (clear) begin
      accumulator21 <= '0;
      accumulator_signed17 <= '0;
      accumulator13 <= '0;
      count6 <= '0;
      count_down7 <= '1;
    end else begin
      accumulator21 <= accumulator21 + a[19:0];
      accumulator_signed17 <= accumulator_signed17 + $signed(b[11:0]);
      if (carry[3])
        accumulator13 <= accumulator13 - a[12:0];
      count6 <= count6 + 6'd1;
      count_down7 <= count_down7 - 7'd1;
    end
  end

  logic [2:0] open_carry8;
  logic       open_sum7;
  logic [3:0] carries7;

  // Synthesis leaves no carry between two cells read by other logic, and no
  // chain shorter than three cells, so these are built from cells: an 8-bit
  // sum with the carries out of bits 3 and 7 taken off, a 7-bit sum with a
  // signal carry in and the carry out of bit 3 taken off, and a 1-bit sum
  // with a signal carry in.
  carry_tap #(.CELLS(4)) tap8 (
    .a(a[7:0]), .b(b[23:16]), .carry_in(1'b0), .sum(tapped8),
    .carries({tapped8_carries[1], open_carry8[2], tapped8_carries[0], open_carry8[0]})
  );
  carry_tap #(.CELLS(4)) tap7 (
    .a({1'b0, a[22:16]}), .b({1'b0, b[6:0]}), .carry_in(carry[0]), .sum({open_sum7, tapped7}),
    .carries(carries7)
  );
  assign tapped7_carry = carries7[1];

  logic open_sum1, open_carry1;
  carry_tap #(.CELLS(1)) tap1 (
    .a({1'b0, a[23]}), .b({1'b0, b[23]}), .carry_in(carry[1]), .sum({open_sum1, single_sum}),
    .carries(open_carry1)
  );

endmodule

module carry_tap #(
  parameter int CELLS = 2
) (
  input  logic [2*CELLS-1:0] a,
  input  logic [2*CELLS-1:0] b,
  input  logic               carry_in,
  output logic [2*CELLS-1:0] sum,
  output logic [CELLS-1:0]   carries
);
  logic [CELLS:0] chain;
  assign chain[0] = carry_in;
  assign carries = chain[CELLS:1];
  for (genvar i = 0; i < CELLS; i++) begin : cell
    CCU2C #(
      .INIT0(16'h96aa), .INIT1(16'h96aa), .INJECT1_0("NO"), .INJECT1_1("NO")
    ) adder (
      .CIN(chain[i]),
      .A0(a[2*i]), .B0(b[2*i]), .C0(1'b0), .D0(1'b1),
      .A1(a[2*i+1]), .B1(b[2*i+1]), .C1(1'b0), .D1(1'b1),
      .S0(sum[2*i]), .S1(sum[2*i+1]), .COUT(chain[i+1])
    );
  end
endmodule
