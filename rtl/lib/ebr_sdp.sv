// Simple dual-port 512 x 36 block RAM with two cycles of read latency
`ifdef SYNTHESIS

// Synthesis view of the block RAM. read_slang drops parameter overrides on the
// yosys library blackboxes, so the cell is declared here with its parameters.
(* blackbox *)
module DP16KD #(
  parameter DATA_WIDTH_A = 18,
  parameter DATA_WIDTH_B = 18,
  parameter REGMODE_A = "NOREG",
  parameter REGMODE_B = "NOREG",
  parameter RESETMODE = "SYNC",
  parameter ASYNC_RESET_RELEASE = "SYNC",
  parameter WRITEMODE_A = "NORMAL",
  parameter WRITEMODE_B = "NORMAL",
  parameter CSDECODE_A = "0b000",
  parameter CSDECODE_B = "0b000",
  parameter GSR = "ENABLED"
) (
  input DIA17, input DIA16, input DIA15, input DIA14, input DIA13, input DIA12,
  input DIA11, input DIA10, input DIA9, input DIA8, input DIA7, input DIA6,
  input DIA5, input DIA4, input DIA3, input DIA2, input DIA1, input DIA0,
  input ADA13, input ADA12, input ADA11, input ADA10, input ADA9, input ADA8,
  input ADA7, input ADA6, input ADA5, input ADA4, input ADA3, input ADA2,
  input ADA1, input ADA0, input CEA, input OCEA, input CLKA, input WEA,
  input CSA2, input CSA1, input CSA0, input RSTA, input DIB17, input DIB16,
  input DIB15, input DIB14, input DIB13, input DIB12, input DIB11, input DIB10,
  input DIB9, input DIB8, input DIB7, input DIB6, input DIB5, input DIB4,
  input DIB3, input DIB2, input DIB1, input DIB0, input ADB13, input ADB12,
  input ADB11, input ADB10, input ADB9, input ADB8, input ADB7, input ADB6,
  input ADB5, input ADB4, input ADB3, input ADB2, input ADB1, input ADB0,
  input CEB, input OCEB, input CLKB, input WEB, input CSB2, input CSB1,
  input CSB0, input RSTB, output DOA17, output DOA16, output DOA15, output DOA14,
  output DOA13, output DOA12, output DOA11, output DOA10, output DOA9,
  output DOA8, output DOA7, output DOA6, output DOA5, output DOA4, output DOA3,
  output DOA2, output DOA1, output DOA0, output DOB17, output DOB16,
  output DOB15, output DOB14, output DOB13, output DOB12, output DOB11,
  output DOB10, output DOB9, output DOB8, output DOB7, output DOB6, output DOB5,
  output DOB4, output DOB3, output DOB2, output DOB1, output DOB0
);
endmodule

`endif

// ZEROED marks an instance that relies on the zeros that configuration loads
// into every block RAM, which the simulation model then starts from.
module ebr_sdp #(
  parameter int WIDTH = 36,
  parameter bit ZEROED = 1'b0
) (
  input  logic             clk,
  input  logic             wr_enable,
  input  logic [8:0]       wr_addr,
  input  logic [WIDTH-1:0] wr_data,
  input  logic [8:0]       rd_addr,
  output logic [WIDTH-1:0] rd_data
);

`ifdef SYNTHESIS

  // Byte enables on ADA0 to ADA3 carry the write enable in the x36 mode.
  // The read data leaves through the EBR's own output register, which cuts its
  // clock-to-out from about 4.1 ns to 0.7 ns at speed grade 8.
  logic [35:0] data_in, data_out;

  assign data_in = 36'(wr_data);
  assign rd_data = data_out[WIDTH-1:0];

  DP16KD #(
    .DATA_WIDTH_A(36),
    .DATA_WIDTH_B(36),
    .REGMODE_A("OUTREG"),
    .REGMODE_B("OUTREG"),
    .RESETMODE("SYNC"),
    .ASYNC_RESET_RELEASE("SYNC"),
    .GSR("DISABLED")
  ) ram (
    .DIA0(data_in[0]), .DIA1(data_in[1]), .DIA2(data_in[2]), .DIA3(data_in[3]),
    .DIA4(data_in[4]), .DIA5(data_in[5]), .DIA6(data_in[6]), .DIA7(data_in[7]),
    .DIA8(data_in[8]), .DIA9(data_in[9]), .DIA10(data_in[10]), .DIA11(data_in[11]),
    .DIA12(data_in[12]), .DIA13(data_in[13]), .DIA14(data_in[14]),
    .DIA15(data_in[15]), .DIA16(data_in[16]), .DIA17(data_in[17]),
    .DIB0(data_in[18]), .DIB1(data_in[19]), .DIB2(data_in[20]), .DIB3(data_in[21]),
    .DIB4(data_in[22]), .DIB5(data_in[23]), .DIB6(data_in[24]), .DIB7(data_in[25]),
    .DIB8(data_in[26]), .DIB9(data_in[27]), .DIB10(data_in[28]),
    .DIB11(data_in[29]), .DIB12(data_in[30]), .DIB13(data_in[31]),
    .DIB14(data_in[32]), .DIB15(data_in[33]), .DIB16(data_in[34]),
    .DIB17(data_in[35]), .ADA0(wr_enable), .ADA1(wr_enable),
    .ADA2(wr_enable), .ADA3(wr_enable), .ADA4(1'b0), .ADA5(wr_addr[0]),
    .ADA6(wr_addr[1]), .ADA7(wr_addr[2]), .ADA8(wr_addr[3]), .ADA9(wr_addr[4]),
    .ADA10(wr_addr[5]), .ADA11(wr_addr[6]), .ADA12(wr_addr[7]), .ADA13(wr_addr[8]),
    .ADB0(1'b0), .ADB1(1'b0), .ADB2(1'b0), .ADB3(1'b0), .ADB4(1'b0),
    .ADB5(rd_addr[0]), .ADB6(rd_addr[1]), .ADB7(rd_addr[2]), .ADB8(rd_addr[3]),
    .ADB9(rd_addr[4]), .ADB10(rd_addr[5]), .ADB11(rd_addr[6]), .ADB12(rd_addr[7]),
    .ADB13(rd_addr[8]), .CEA(1'b1), .OCEA(1'b1), .CLKA(clk), .WEA(1'b1),
    .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0), .RSTA(1'b0), .CEB(1'b1), .OCEB(1'b1),
    .CLKB(clk), .WEB(1'b0), .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0), .RSTB(1'b0),
    .DOA0(data_out[0]), .DOA1(data_out[1]), .DOA2(data_out[2]), .DOA3(data_out[3]),
    .DOA4(data_out[4]), .DOA5(data_out[5]), .DOA6(data_out[6]), .DOA7(data_out[7]),
    .DOA8(data_out[8]), .DOA9(data_out[9]), .DOA10(data_out[10]),
    .DOA11(data_out[11]), .DOA12(data_out[12]), .DOA13(data_out[13]),
    .DOA14(data_out[14]), .DOA15(data_out[15]), .DOA16(data_out[16]),
    .DOA17(data_out[17]), .DOB0(data_out[18]), .DOB1(data_out[19]),
    .DOB2(data_out[20]), .DOB3(data_out[21]), .DOB4(data_out[22]),
    .DOB5(data_out[23]), .DOB6(data_out[24]), .DOB7(data_out[25]),
    .DOB8(data_out[26]), .DOB9(data_out[27]), .DOB10(data_out[28]),
    .DOB11(data_out[29]), .DOB12(data_out[30]), .DOB13(data_out[31]),
    .DOB14(data_out[32]), .DOB15(data_out[33]), .DOB16(data_out[34]),
    .DOB17(data_out[35])
  );

`else

  logic [WIDTH-1:0] memory [512];
  logic [WIDTH-1:0] latch;

  initial
    if (ZEROED)
      for (int i = 0; i < 512; i++)
        memory[i] = '0;

  always_ff @(posedge clk) begin
    if (wr_enable)
      memory[wr_addr] <= wr_data;
    latch <= memory[rd_addr];
    rd_data <= latch;
  end

`endif

endmodule

// Simple dual-port 4,096-deep block RAM, WIDTH / 4 blocks in the x4 mode, with
// two cycles of read latency. Every block holds four bits of every word, so a
// read needs no multiplexer after the blocks.
module ebr_sdp_4k #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             wr_enable,
  input  logic [11:0]      wr_addr,
  input  logic [WIDTH-1:0] wr_data,
  input  logic [11:0]      rd_addr,
  output logic [WIDTH-1:0] rd_data
);

`ifdef SYNTHESIS

  for (genvar k = 0; k < WIDTH / 4; k++) begin : g_block
    logic [3:0] data_in, data_out;

    assign data_in = wr_data[4*k +: 4];
    assign rd_data[4*k +: 4] = data_out;

    // In the x4 mode the word address sits on AD13 to AD2.
    DP16KD #(
      .DATA_WIDTH_A(4),
      .DATA_WIDTH_B(4),
      .REGMODE_A("NOREG"),
      .REGMODE_B("OUTREG"),
      .RESETMODE("SYNC"),
      .ASYNC_RESET_RELEASE("SYNC"),
      .GSR("DISABLED")
    ) ram (
      .DIA0(data_in[0]), .DIA1(data_in[1]), .DIA2(data_in[2]), .DIA3(data_in[3]),
      .DIA4(1'b0), .DIA5(1'b0), .DIA6(1'b0), .DIA7(1'b0), .DIA8(1'b0),
      .DIA9(1'b0), .DIA10(1'b0), .DIA11(1'b0), .DIA12(1'b0), .DIA13(1'b0),
      .DIA14(1'b0), .DIA15(1'b0), .DIA16(1'b0), .DIA17(1'b0),
      .ADA0(1'b0), .ADA1(1'b0), .ADA2(wr_addr[0]), .ADA3(wr_addr[1]),
      .ADA4(wr_addr[2]), .ADA5(wr_addr[3]), .ADA6(wr_addr[4]), .ADA7(wr_addr[5]),
      .ADA8(wr_addr[6]), .ADA9(wr_addr[7]), .ADA10(wr_addr[8]), .ADA11(wr_addr[9]),
      .ADA12(wr_addr[10]), .ADA13(wr_addr[11]),
      .CEA(1'b1), .OCEA(1'b1), .CLKA(clk), .WEA(wr_enable),
      .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0), .RSTA(1'b0),
      .DIB0(1'b0), .DIB1(1'b0), .DIB2(1'b0), .DIB3(1'b0), .DIB4(1'b0),
      .DIB5(1'b0), .DIB6(1'b0), .DIB7(1'b0), .DIB8(1'b0), .DIB9(1'b0),
      .DIB10(1'b0), .DIB11(1'b0), .DIB12(1'b0), .DIB13(1'b0), .DIB14(1'b0),
      .DIB15(1'b0), .DIB16(1'b0), .DIB17(1'b0),
      .ADB0(1'b0), .ADB1(1'b0), .ADB2(rd_addr[0]), .ADB3(rd_addr[1]),
      .ADB4(rd_addr[2]), .ADB5(rd_addr[3]), .ADB6(rd_addr[4]), .ADB7(rd_addr[5]),
      .ADB8(rd_addr[6]), .ADB9(rd_addr[7]), .ADB10(rd_addr[8]), .ADB11(rd_addr[9]),
      .ADB12(rd_addr[10]), .ADB13(rd_addr[11]),
      .CEB(1'b1), .OCEB(1'b1), .CLKB(clk), .WEB(1'b0),
      .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0), .RSTB(1'b0),
      .DOA0(), .DOA1(), .DOA2(), .DOA3(), .DOA4(), .DOA5(), .DOA6(), .DOA7(),
      .DOA8(), .DOA9(), .DOA10(), .DOA11(), .DOA12(), .DOA13(), .DOA14(),
      .DOA15(), .DOA16(), .DOA17(),
      .DOB0(data_out[0]), .DOB1(data_out[1]), .DOB2(data_out[2]), .DOB3(data_out[3]),
      .DOB4(), .DOB5(), .DOB6(), .DOB7(), .DOB8(), .DOB9(), .DOB10(), .DOB11(),
      .DOB12(), .DOB13(), .DOB14(), .DOB15(), .DOB16(), .DOB17()
    );
  end

`else

  logic [WIDTH-1:0] memory [4096];
  logic [WIDTH-1:0] latch;

  always_ff @(posedge clk) begin
    if (wr_enable)
      memory[wr_addr] <= wr_data;
    latch <= memory[rd_addr];
    rd_data <= latch;
  end

`endif

endmodule
