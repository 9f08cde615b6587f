// Block RAM FIFO: the synthesized netlist against the RTL, cycle by cycle, through resets
`timescale 1ns / 1ps
module tb_fifo_netlist #(
  parameter int DEPTH_LOG2 = 9
);

  logic wr_clk = 0, rd_clk = 0;
  always #4.000 wr_clk = !wr_clk;
  always #3.000 rd_clk = !rd_clk;

  logic        wr_rst = 1, rd_rst = 1, wr_valid = 0, wr_commit = 0, wr_discard = 0, rd_ready = 0;
  logic [32:0] wr_data = '0;
  logic        rtl_wr_ready, rtl_wr_link, rtl_rd_valid, rtl_rd_link;
  logic        net_wr_ready, net_wr_link, net_rd_valid, net_rd_link;
  logic [32:0] rtl_rd_data, net_rd_data;

  fifo_under_test #(.DEPTH_LOG2(DEPTH_LOG2)) rtl (
    .wr_clk, .wr_rst, .wr_valid, .wr_data, .wr_ready(rtl_wr_ready), .wr_commit, .wr_discard,
    .wr_link(rtl_wr_link), .rd_clk, .rd_rst, .rd_valid(rtl_rd_valid), .rd_data(rtl_rd_data),
    .rd_ready, .rd_link(rtl_rd_link));

  fifo_netlist netlist (
    .wr_clk, .wr_rst, .wr_valid, .wr_data, .wr_ready(net_wr_ready), .wr_commit, .wr_discard,
    .wr_link(net_wr_link), .rd_clk, .rd_rst, .rd_valid(net_rd_valid), .rd_data(net_rd_data),
    .rd_ready, .rd_link(net_rd_link));

  int errors = 0, words = 0, cycle = 0;

  task automatic fail(string message);
    if (errors < 5)
      $display("FAIL cycle %0d: %s", cycle, message);
    errors++;
  endtask

  // random frames and stalls, with the reader slow in every other stretch so
  // that the FIFO fills, and a rare reset on either side
  always @(negedge wr_clk) begin
    cycle++;
    wr_rst <= cycle < 10 || $urandom_range(19999) == 0;
    wr_valid <= $urandom_range(3) != 0;
    wr_data <= {$urandom, $urandom};
    wr_commit <= $urandom_range(15) == 0;
    wr_discard <= $urandom_range(96) == 0;
  end

  always @(negedge rd_clk) begin
    rd_rst <= cycle < 12 || $urandom_range(24999) == 0;
    rd_ready <= (cycle / 3000) % 2 == 0 ? $urandom_range(2) != 0 : $urandom_range(39) == 0;
  end

  always @(posedge wr_clk)
    if ({rtl_wr_ready, rtl_wr_link} !== {net_wr_ready, net_wr_link})
      fail($sformatf("write side %b%b, netlist %b%b", rtl_wr_ready, rtl_wr_link, net_wr_ready, net_wr_link));

  always @(posedge rd_clk) begin
    if ({rtl_rd_valid, rtl_rd_link} !== {net_rd_valid, net_rd_link})
      fail($sformatf("read side %b%b, netlist %b%b", rtl_rd_valid, rtl_rd_link, net_rd_valid, net_rd_link));
    else if (rtl_rd_valid && rtl_rd_data !== net_rd_data)
      fail($sformatf("word %h, netlist %h", rtl_rd_data, net_rd_data));
    if (rtl_rd_valid && rd_ready)
      words++;
  end

  initial begin
    #2_000_000;
    if (words < 10000)
      fail($sformatf("only %0d words read", words));
    if (errors == 0)
      $display("PASS tb_fifo_netlist, %0d words", words);
    $finish;
  end

endmodule
