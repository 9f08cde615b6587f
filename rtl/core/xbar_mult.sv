// Signed 18 x 18 multiplier with input and output registers, two cycles of latency
`ifdef SYNTHESIS

// Synthesis view of the DSP multiplier. read_slang drops parameter overrides on
// the yosys library blackboxes, so the cell is declared here with its parameters.
(* blackbox *)
module MULT18X18D #(
  parameter REG_INPUTA_CLK = "NONE",
  parameter REG_INPUTB_CLK = "NONE",
  parameter REG_OUTPUT_CLK = "NONE",
  parameter GSR = "ENABLED",
  parameter RESETMODE = "SYNC"
) (
  input A17, input A16, input A15, input A14, input A13, input A12, input A11,
  input A10, input A9, input A8, input A7, input A6, input A5, input A4, input A3,
  input A2, input A1, input A0, input B17, input B16, input B15, input B14,
  input B13, input B12, input B11, input B10, input B9, input B8, input B7,
  input B6, input B5, input B4, input B3, input B2, input B1, input B0, input C17,
  input C16, input C15, input C14, input C13, input C12, input C11, input C10,
  input C9, input C8, input C7, input C6, input C5, input C4, input C3, input C2,
  input C1, input C0, input SIGNEDA, input SIGNEDB, input SOURCEA, input SOURCEB,
  input CLK3, input CLK2, input CLK1, input CLK0, input CE3, input CE2, input CE1,
  input CE0, input RST3, input RST2, input RST1, input RST0, output P35,
  output P34, output P33, output P32, output P31, output P30, output P29,
  output P28, output P27, output P26, output P25, output P24, output P23,
  output P22, output P21, output P20, output P19, output P18, output P17,
  output P16, output P15, output P14, output P13, output P12, output P11,
  output P10, output P9, output P8, output P7, output P6, output P5, output P4,
  output P3, output P2, output P1, output P0
);
endmodule

`endif

module xbar_mult (
  input  logic               clk,
  input  logic signed [17:0] a,
  input  logic signed [17:0] b,
  output logic signed [35:0] p
);

`ifdef SYNTHESIS

  // registers inside the DSP block, no fabric flops around the multiplier
  logic [35:0] product;

  MULT18X18D #(
    .REG_INPUTA_CLK("CLK0"),
    .REG_INPUTB_CLK("CLK0"),
    .REG_OUTPUT_CLK("CLK0"),
    .GSR("DISABLED"),
    .RESETMODE("SYNC")
  ) mult (
    .A17(a[17]), .A16(a[16]), .A15(a[15]), .A14(a[14]), .A13(a[13]), .A12(a[12]),
    .A11(a[11]), .A10(a[10]), .A9(a[9]), .A8(a[8]), .A7(a[7]), .A6(a[6]), .A5(a[5]),
    .A4(a[4]), .A3(a[3]), .A2(a[2]), .A1(a[1]), .A0(a[0]),
    .B17(b[17]), .B16(b[16]), .B15(b[15]), .B14(b[14]), .B13(b[13]), .B12(b[12]),
    .B11(b[11]), .B10(b[10]), .B9(b[9]), .B8(b[8]), .B7(b[7]), .B6(b[6]), .B5(b[5]),
    .B4(b[4]), .B3(b[3]), .B2(b[2]), .B1(b[1]), .B0(b[0]),
    .P35(product[35]), .P34(product[34]), .P33(product[33]), .P32(product[32]),
    .P31(product[31]), .P30(product[30]), .P29(product[29]), .P28(product[28]),
    .P27(product[27]), .P26(product[26]), .P25(product[25]), .P24(product[24]),
    .P23(product[23]), .P22(product[22]), .P21(product[21]), .P20(product[20]),
    .P19(product[19]), .P18(product[18]), .P17(product[17]), .P16(product[16]),
    .P15(product[15]), .P14(product[14]), .P13(product[13]), .P12(product[12]),
    .P11(product[11]), .P10(product[10]), .P9(product[9]), .P8(product[8]),
    .P7(product[7]), .P6(product[6]), .P5(product[5]), .P4(product[4]),
    .P3(product[3]), .P2(product[2]), .P1(product[1]), .P0(product[0]),
    .C17(1'b0), .C16(1'b0), .C15(1'b0), .C14(1'b0), .C13(1'b0), .C12(1'b0),
    .C11(1'b0), .C10(1'b0), .C9(1'b0), .C8(1'b0), .C7(1'b0), .C6(1'b0),
    .C5(1'b0), .C4(1'b0), .C3(1'b0), .C2(1'b0), .C1(1'b0), .C0(1'b0),
    .SIGNEDA(1'b1), .SIGNEDB(1'b1), .SOURCEA(1'b0), .SOURCEB(1'b0),
    .CLK0(clk), .CLK1(1'b0), .CLK2(1'b0), .CLK3(1'b0),
    .CE0(1'b1), .CE1(1'b0), .CE2(1'b0), .CE3(1'b0),
    .RST0(1'b0), .RST1(1'b0), .RST2(1'b0), .RST3(1'b0)
  );

  assign p = product;

`else

  logic signed [17:0] a_q, b_q;

  always_ff @(posedge clk) begin
    a_q <= a;
    b_q <= b;
    p <= a_q * b_q;
  end

`endif

endmodule
