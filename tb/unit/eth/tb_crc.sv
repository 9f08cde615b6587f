// CRC-32 against the check value of "123456789" and the FCS residue
`timescale 1ns / 1ps
module tb_crc;

  logic [31:0] crc = '1, crc_next;
  logic [7:0]  data;
  eth_crc32 dut (.crc_in(crc), .data(data), .crc_out(crc_next));

  // "123456789" has the CRC-32 check value 0xCBF43926
  localparam logic [31:0] CHECK = 32'hCBF43926;
  localparam logic [31:0] RESIDUE = 32'hDEBB20E3;

  task automatic feed(logic [7:0] value);
    data = value;
    #1 crc = crc_next;
  endtask

  initial begin
    logic [31:0] fcs;
    for (int i = 0; i < 9; i++)
      feed(8'h31 + 8'(i));
    fcs = ~crc;
    if (fcs != CHECK)
      $fatal(1, "FAIL tb_crc: check value %h, expected %h", fcs, CHECK);
    for (int i = 0; i < 4; i++)
      feed(fcs[8*i +: 8]);
    if (crc != RESIDUE)
      $fatal(1, "FAIL tb_crc: residue %h, expected %h", crc, RESIDUE);
    $display("PASS tb_crc");
    $finish;
  end

endmodule
