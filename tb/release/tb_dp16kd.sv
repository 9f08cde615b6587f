// Block RAM model against a plain memory, in the settings the netlists use
`timescale 1ns / 1ps
module tb_dp16kd;

  // BAD picks one setting outside the model, which must stop the run
`ifndef BAD
  `define BAD 0
`endif
  localparam int BAD = `BAD;

  logic clk = 1'b0;
  always #5 clk = ~clk;

  int errors = 0;
  int checks = 0;

  // stimulus
  logic [35:0] data = '0;
  logic [13:0] write_address = '0, read_address = '0;
  logic [3:0]  bytes = '0;
  logic        write_enable = 1'b0;

  always @(posedge clk) begin
    data <= {$urandom, $urandom};
    write_address <= 14'($urandom);
    read_address <= 14'($urandom);
    bytes <= 4'($urandom);
    write_enable <= 1'($urandom);
  end

  // x36, output register, byte enables on ADA3 to ADA0
  wire [35:0] wide_out;
  wire [8:0]  wide_write = write_address[8:0], wide_read = read_address[8:0];
  wire [3:0]  wide_bytes = write_enable ? bytes : 4'h0;

  DP16KD #(
    .DATA_WIDTH_A(36), .DATA_WIDTH_B(36), .REGMODE_A("OUTREG"), .REGMODE_B("OUTREG"),
    .RESETMODE("SYNC"), .ASYNC_RESET_RELEASE("SYNC"), .WRITEMODE_A("NORMAL"), .WRITEMODE_B("NORMAL"),
    .GSR("DISABLED"),
    .CSDECODE_A(BAD == 1 ? "0b001" : "0b000"),
    .INITVAL_3F(BAD == 2 ? 320'h1 : 320'h0)
  ) wide (
    .DIA17(data[17]), .DIA16(data[16]), .DIA15(data[15]), .DIA14(data[14]), .DIA13(data[13]),
    .DIA12(data[12]), .DIA11(data[11]), .DIA10(data[10]), .DIA9(data[9]), .DIA8(data[8]),
    .DIA7(data[7]), .DIA6(data[6]), .DIA5(data[5]), .DIA4(data[4]), .DIA3(data[3]),
    .DIA2(data[2]), .DIA1(data[1]), .DIA0(data[0]),
    .DIB17(data[35]), .DIB16(data[34]), .DIB15(data[33]), .DIB14(data[32]), .DIB13(data[31]),
    .DIB12(data[30]), .DIB11(data[29]), .DIB10(data[28]), .DIB9(data[27]), .DIB8(data[26]),
    .DIB7(data[25]), .DIB6(data[24]), .DIB5(data[23]), .DIB4(data[22]), .DIB3(data[21]),
    .DIB2(data[20]), .DIB1(data[19]), .DIB0(data[18]),
    .ADA13(wide_write[8]), .ADA12(wide_write[7]), .ADA11(wide_write[6]), .ADA10(wide_write[5]),
    .ADA9(wide_write[4]), .ADA8(wide_write[3]), .ADA7(wide_write[2]), .ADA6(wide_write[1]),
    .ADA5(wide_write[0]), .ADA4(1'b0), .ADA3(wide_bytes[3]), .ADA2(wide_bytes[2]),
    .ADA1(wide_bytes[1]), .ADA0(wide_bytes[0]),
    .ADB13(wide_read[8]), .ADB12(wide_read[7]), .ADB11(wide_read[6]), .ADB10(wide_read[5]),
    .ADB9(wide_read[4]), .ADB8(wide_read[3]), .ADB7(wide_read[2]), .ADB6(wide_read[1]),
    .ADB5(wide_read[0]), .ADB4(1'b0), .ADB3(1'b0), .ADB2(1'b0), .ADB1(1'b0), .ADB0(1'b0),
    .CEA(1'b1), .OCEA(1'b1), .CLKA(clk), .WEA(1'b1), .RSTA(1'b0),
    .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
    .CEB(1'b1), .OCEB(1'b1), .CLKB(clk), .WEB(1'b0), .RSTB(BAD == 3),
    .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
    .DOA17(wide_out[17]), .DOA16(wide_out[16]), .DOA15(wide_out[15]), .DOA14(wide_out[14]),
    .DOA13(wide_out[13]), .DOA12(wide_out[12]), .DOA11(wide_out[11]), .DOA10(wide_out[10]),
    .DOA9(wide_out[9]), .DOA8(wide_out[8]), .DOA7(wide_out[7]), .DOA6(wide_out[6]),
    .DOA5(wide_out[5]), .DOA4(wide_out[4]), .DOA3(wide_out[3]), .DOA2(wide_out[2]),
    .DOA1(wide_out[1]), .DOA0(wide_out[0]),
    .DOB17(wide_out[35]), .DOB16(wide_out[34]), .DOB15(wide_out[33]), .DOB14(wide_out[32]),
    .DOB13(wide_out[31]), .DOB12(wide_out[30]), .DOB11(wide_out[29]), .DOB10(wide_out[28]),
    .DOB9(wide_out[27]), .DOB8(wide_out[26]), .DOB7(wide_out[25]), .DOB6(wide_out[24]),
    .DOB5(wide_out[23]), .DOB4(wide_out[22]), .DOB3(wide_out[21]), .DOB2(wide_out[20]),
    .DOB1(wide_out[19]), .DOB0(wide_out[18])
  );

  // x9 without output register, port A reading the old word as it writes
  wire [17:0] narrow_a, narrow_b;
  wire [10:0] narrow_write = write_address[10:0], narrow_read = read_address[10:0];

  DP16KD #(
    .DATA_WIDTH_A(9), .DATA_WIDTH_B(BAD == 4 ? 18 : 9), .REGMODE_A("NOREG"), .REGMODE_B("NOREG"),
    .RESETMODE("ASYNC"), .ASYNC_RESET_RELEASE("ASYNC"), .WRITEMODE_A("READBEFOREWRITE"),
    .WRITEMODE_B("READBEFOREWRITE"), .GSR("DISABLED")
  ) narrow (
    .DIA17(1'b0), .DIA16(1'b0), .DIA15(1'b0), .DIA14(1'b0), .DIA13(1'b0), .DIA12(1'b0),
    .DIA11(1'b0), .DIA10(1'b0), .DIA9(1'b0), .DIA8(data[8]), .DIA7(data[7]), .DIA6(data[6]),
    .DIA5(data[5]), .DIA4(data[4]), .DIA3(data[3]), .DIA2(data[2]), .DIA1(data[1]), .DIA0(data[0]),
    .DIB17(1'b0), .DIB16(1'b0), .DIB15(1'b0), .DIB14(1'b0), .DIB13(1'b0), .DIB12(1'b0),
    .DIB11(1'b0), .DIB10(1'b0), .DIB9(1'b0), .DIB8(1'b0), .DIB7(1'b0), .DIB6(1'b0),
    .DIB5(1'b0), .DIB4(1'b0), .DIB3(1'b0), .DIB2(1'b0), .DIB1(1'b0), .DIB0(1'b0),
    .ADA13(narrow_write[10]), .ADA12(narrow_write[9]), .ADA11(narrow_write[8]),
    .ADA10(narrow_write[7]), .ADA9(narrow_write[6]), .ADA8(narrow_write[5]),
    .ADA7(narrow_write[4]), .ADA6(narrow_write[3]), .ADA5(narrow_write[2]),
    .ADA4(narrow_write[1]), .ADA3(narrow_write[0]), .ADA2(1'b0), .ADA1(1'b0), .ADA0(1'b0),
    .ADB13(narrow_read[10]), .ADB12(narrow_read[9]), .ADB11(narrow_read[8]),
    .ADB10(narrow_read[7]), .ADB9(narrow_read[6]), .ADB8(narrow_read[5]),
    .ADB7(narrow_read[4]), .ADB6(narrow_read[3]), .ADB5(narrow_read[2]),
    .ADB4(narrow_read[1]), .ADB3(narrow_read[0]), .ADB2(1'b0), .ADB1(1'b0), .ADB0(1'b0),
    .CEA(1'b1), .OCEA(1'b1), .CLKA(clk), .WEA(write_enable), .RSTA(1'b0),
    .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
    .CEB(1'b1), .OCEB(1'b1), .CLKB(clk), .WEB(BAD == 5), .RSTB(1'b0),
    .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
    .DOA17(narrow_a[17]), .DOA16(narrow_a[16]), .DOA15(narrow_a[15]), .DOA14(narrow_a[14]),
    .DOA13(narrow_a[13]), .DOA12(narrow_a[12]), .DOA11(narrow_a[11]), .DOA10(narrow_a[10]),
    .DOA9(narrow_a[9]), .DOA8(narrow_a[8]), .DOA7(narrow_a[7]), .DOA6(narrow_a[6]),
    .DOA5(narrow_a[5]), .DOA4(narrow_a[4]), .DOA3(narrow_a[3]), .DOA2(narrow_a[2]),
    .DOA1(narrow_a[1]), .DOA0(narrow_a[0]),
    .DOB17(narrow_b[17]), .DOB16(narrow_b[16]), .DOB15(narrow_b[15]), .DOB14(narrow_b[14]),
    .DOB13(narrow_b[13]), .DOB12(narrow_b[12]), .DOB11(narrow_b[11]), .DOB10(narrow_b[10]),
    .DOB9(narrow_b[9]), .DOB8(narrow_b[8]), .DOB7(narrow_b[7]), .DOB6(narrow_b[6]),
    .DOB5(narrow_b[5]), .DOB4(narrow_b[4]), .DOB3(narrow_b[3]), .DOB2(narrow_b[2]),
    .DOB1(narrow_b[1]), .DOB0(narrow_b[0])
  );

  // x4 with output register, as in the grid pages
  wire [17:0] nibble_out;
  wire [11:0] nibble_write = write_address[11:0], nibble_read = read_address[11:0];

  DP16KD #(
    .DATA_WIDTH_A(4), .DATA_WIDTH_B(4), .REGMODE_A("NOREG"), .REGMODE_B(BAD == 6 ? "BYPASS" : "OUTREG"),
    .RESETMODE("SYNC"), .ASYNC_RESET_RELEASE("SYNC"), .WRITEMODE_A("NORMAL"), .WRITEMODE_B("NORMAL"),
    .GSR("DISABLED")
  ) nibble (
    .DIA17(1'b0), .DIA16(1'b0), .DIA15(1'b0), .DIA14(1'b0), .DIA13(1'b0), .DIA12(1'b0),
    .DIA11(1'b0), .DIA10(1'b0), .DIA9(1'b0), .DIA8(1'b0), .DIA7(1'b0), .DIA6(1'b0),
    .DIA5(1'b0), .DIA4(1'b0), .DIA3(data[3]), .DIA2(data[2]), .DIA1(data[1]), .DIA0(data[0]),
    .DIB17(1'b0), .DIB16(1'b0), .DIB15(1'b0), .DIB14(1'b0), .DIB13(1'b0), .DIB12(1'b0),
    .DIB11(1'b0), .DIB10(1'b0), .DIB9(1'b0), .DIB8(1'b0), .DIB7(1'b0), .DIB6(1'b0),
    .DIB5(1'b0), .DIB4(1'b0), .DIB3(1'b0), .DIB2(1'b0), .DIB1(1'b0), .DIB0(1'b0),
    .ADA13(nibble_write[11]), .ADA12(nibble_write[10]), .ADA11(nibble_write[9]),
    .ADA10(nibble_write[8]), .ADA9(nibble_write[7]), .ADA8(nibble_write[6]),
    .ADA7(nibble_write[5]), .ADA6(nibble_write[4]), .ADA5(nibble_write[3]),
    .ADA4(nibble_write[2]), .ADA3(nibble_write[1]), .ADA2(nibble_write[0]), .ADA1(1'b0), .ADA0(1'b0),
    .ADB13(nibble_read[11]), .ADB12(nibble_read[10]), .ADB11(nibble_read[9]),
    .ADB10(nibble_read[8]), .ADB9(nibble_read[7]), .ADB8(nibble_read[6]),
    .ADB7(nibble_read[5]), .ADB6(nibble_read[4]), .ADB5(nibble_read[3]),
    .ADB4(nibble_read[2]), .ADB3(nibble_read[1]), .ADB2(nibble_read[0]), .ADB1(1'b0), .ADB0(1'b0),
    .CEA(1'b1), .OCEA(1'b1), .CLKA(clk), .WEA(write_enable), .RSTA(1'b0),
    .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
    .CEB(1'b1), .OCEB(1'b1), .CLKB(clk), .WEB(1'b0), .RSTB(1'b0),
    .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
    .DOA17(), .DOA16(), .DOA15(), .DOA14(), .DOA13(), .DOA12(), .DOA11(), .DOA10(), .DOA9(),
    .DOA8(), .DOA7(), .DOA6(), .DOA5(), .DOA4(), .DOA3(), .DOA2(), .DOA1(), .DOA0(),
    .DOB17(nibble_out[17]), .DOB16(nibble_out[16]), .DOB15(nibble_out[15]),
    .DOB14(nibble_out[14]), .DOB13(nibble_out[13]), .DOB12(nibble_out[12]),
    .DOB11(nibble_out[11]), .DOB10(nibble_out[10]), .DOB9(nibble_out[9]), .DOB8(nibble_out[8]),
    .DOB7(nibble_out[7]), .DOB6(nibble_out[6]), .DOB5(nibble_out[5]), .DOB4(nibble_out[4]),
    .DOB3(nibble_out[3]), .DOB2(nibble_out[2]), .DOB1(nibble_out[1]), .DOB0(nibble_out[0])
  );

  // x18 without output register, port B cleared by its synchronous reset,
  // as in the finger unit's pilot sums
  wire [17:0] cleared_out;
  wire [9:0]  cleared_write = write_address[9:0], cleared_read = read_address[9:0];
  logic       clear = 1'b0;

  always @(posedge clk)
    clear <= $urandom % 8 == 0;

  DP16KD #(
    .DATA_WIDTH_A(18), .DATA_WIDTH_B(18), .REGMODE_A("NOREG"), .REGMODE_B("NOREG"),
    .RESETMODE(BAD == 7 ? "ASYNC" : "SYNC"), .ASYNC_RESET_RELEASE("SYNC"), .WRITEMODE_A("NORMAL"),
    .WRITEMODE_B("NORMAL"), .GSR("DISABLED")
  ) cleared (
    .DIA17(data[17]), .DIA16(data[16]), .DIA15(data[15]), .DIA14(data[14]), .DIA13(data[13]), .DIA12(data[12]), .DIA11(data[11]), .DIA10(data[10]), .DIA9(data[9]), .DIA8(data[8]), .DIA7(data[7]), .DIA6(data[6]), .DIA5(data[5]), .DIA4(data[4]), .DIA3(data[3]), .DIA2(data[2]), .DIA1(data[1]), .DIA0(data[0]),
    .DIB17(1'b0), .DIB16(1'b0), .DIB15(1'b0), .DIB14(1'b0), .DIB13(1'b0), .DIB12(1'b0), .DIB11(1'b0), .DIB10(1'b0), .DIB9(1'b0), .DIB8(1'b0), .DIB7(1'b0), .DIB6(1'b0), .DIB5(1'b0), .DIB4(1'b0), .DIB3(1'b0), .DIB2(1'b0), .DIB1(1'b0), .DIB0(1'b0),
    .ADA13(cleared_write[9]), .ADA12(cleared_write[8]), .ADA11(cleared_write[7]), .ADA10(cleared_write[6]), .ADA9(cleared_write[5]), .ADA8(cleared_write[4]), .ADA7(cleared_write[3]), .ADA6(cleared_write[2]), .ADA5(cleared_write[1]), .ADA4(cleared_write[0]), .ADA3(1'b0), .ADA2(1'b0), .ADA1(write_enable), .ADA0(write_enable),
    .ADB13(cleared_read[9]), .ADB12(cleared_read[8]), .ADB11(cleared_read[7]), .ADB10(cleared_read[6]), .ADB9(cleared_read[5]), .ADB8(cleared_read[4]), .ADB7(cleared_read[3]), .ADB6(cleared_read[2]), .ADB5(cleared_read[1]), .ADB4(cleared_read[0]), .ADB3(1'b0), .ADB2(1'b0), .ADB1(1'b0), .ADB0(1'b0),
    .CEA(1'b1), .OCEA(1'b1), .CLKA(clk), .WEA(write_enable), .RSTA(1'b0),
    .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
    .CEB(1'b1), .OCEB(1'b1), .CLKB(clk), .WEB(1'b0), .RSTB(clear),
    .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
    .DOA17(), .DOA16(), .DOA15(), .DOA14(), .DOA13(), .DOA12(), .DOA11(), .DOA10(), .DOA9(), .DOA8(), .DOA7(), .DOA6(), .DOA5(), .DOA4(), .DOA3(), .DOA2(), .DOA1(), .DOA0(),
    .DOB17(cleared_out[17]), .DOB16(cleared_out[16]), .DOB15(cleared_out[15]), .DOB14(cleared_out[14]), .DOB13(cleared_out[13]), .DOB12(cleared_out[12]), .DOB11(cleared_out[11]), .DOB10(cleared_out[10]), .DOB9(cleared_out[9]), .DOB8(cleared_out[8]), .DOB7(cleared_out[7]), .DOB6(cleared_out[6]), .DOB5(cleared_out[5]), .DOB4(cleared_out[4]), .DOB3(cleared_out[3]), .DOB2(cleared_out[2]), .DOB1(cleared_out[1]), .DOB0(cleared_out[0])
  );

  // reference memories and read pipelines
  logic [35:0] wide_memory [512];
  logic [8:0]  narrow_memory [2048];
  logic [3:0]  nibble_memory [4096];
  logic [17:0] cleared_memory [1024];
  logic [17:0] cleared_q;
  logic [35:0] wide_read_q, wide_out_q;
  logic [8:0]  narrow_a_q, narrow_b_q;
  logic [3:0]  nibble_read_q, nibble_out_q;

  initial begin
    for (int i = 0; i < 512; i++) wide_memory[i] = '0;
    for (int i = 0; i < 2048; i++) narrow_memory[i] = '0;
    for (int i = 0; i < 4096; i++) nibble_memory[i] = '0;
    for (int i = 0; i < 1024; i++) cleared_memory[i] = '0;
    cleared_q = '0;
    wide_read_q = '0;
    wide_out_q = '0;
    narrow_a_q = '0;
    narrow_b_q = '0;
    nibble_read_q = '0;
    nibble_out_q = '0;
  end

  always @(posedge clk) begin
    for (int b = 0; b < 4; b++)
      if (wide_bytes[b])
        wide_memory[wide_write][9*b +: 9] <= data[9*b +: 9];
    wide_read_q <= wide_memory[wide_read];
    wide_out_q <= wide_read_q;

    if (write_enable)
      narrow_memory[narrow_write] <= data[8:0];
    narrow_a_q <= narrow_memory[narrow_write];
    narrow_b_q <= narrow_memory[narrow_read];

    if (write_enable)
      nibble_memory[nibble_write] <= data[3:0];
    nibble_read_q <= nibble_memory[nibble_read];
    nibble_out_q <= nibble_read_q;

    if (write_enable)
      cleared_memory[cleared_write] <= data[17:0];
    cleared_q <= clear ? '0 : cleared_memory[cleared_read];
  end

  // compare on the falling edge
  always @(negedge clk) begin
    checks++;
    if (wide_out !== wide_out_q || narrow_a !== 18'(narrow_a_q) || narrow_b !== 18'(narrow_b_q) ||
        nibble_out !== 18'(nibble_out_q) || cleared_out !== cleared_q) begin
      errors++;
      if (errors <= 5)
        $display("ERROR %0t x36 %h/%h x9 A %h/%h B %h/%h x4 %h/%h x18 %h/%h", $time, wide_out, wide_out_q,
                 narrow_a, narrow_a_q, narrow_b, narrow_b_q, nibble_out, nibble_out_q, cleared_out, cleared_q);
    end
  end

  initial begin
    #200000;
    if (errors != 0 || checks < 19000)
      $fatal(1, "FAIL block RAM model: %0d errors in %0d checks", errors, checks);
    $display("PASS block RAM model: %0d checks", checks);
    $finish;
  end

endmodule
