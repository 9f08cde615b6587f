// Synthesized and rewritten carry netlists side by side
`timescale 1ns / 1ps
module tb_carry_chains;
  logic clk = 1'b0;
  logic clear = 1'b1;

  `include "ports.svh"

  int unsigned cycles = 20000;
  int unsigned seed = 1;
  int unsigned state;
  bit stop_on_difference;
  int unsigned cycle = 0;
  int unsigned differences = 0;
  int unsigned unknowns = 0;
  localparam int RESET_CYCLES = 4;

  always #5 clk = ~clk;

  // operand words, biased towards long carry runs
  function automatic logic [23:0] operand(logic [23:0] other);
    case ($urandom % 10)
      0: return '1;
      1: return '0;
      2: return ~other;
      3: return -other;
      4: return other;
      5: return 24'd1 << ($urandom % 24);
      6: return ~(24'd1 << ($urandom % 24));
      default: return $urandom;
    endcase
  endfunction

  task automatic report(string what, int bit_index);
    if (differences + unknowns < 10)
      $display("ERROR cycle %0d: %s on %s, synthesized %b, rewritten %b", cycle, what,
               output_name(bit_index), expected[bit_index], actual[bit_index]);
  endtask

  // every output bit, every cycle, before the clock edge
  task automatic compare;
    if (expected === actual && (cycle < RESET_CYCLES || !$isunknown(actual)))
      return;
    for (int i = 0; i < OUTPUT_BITS; i++) begin
      if (expected[i] !== actual[i]) begin
        report("difference", i);
        differences++;
      end else if (cycle >= RESET_CYCLES && $isunknown(actual[i])) begin
        report("unknown", i);
        unknowns++;
      end
    end
  endtask

  initial begin
    logic [23:0] first;
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("seed=%d", seed));
    stop_on_difference = $test$plusargs("stop_on_difference");
    state = seed;
    void'($urandom(state));
    a = '0;
    b = '0;
    carry = '0;
    while (cycle < cycles && !(stop_on_difference && differences > 0)) begin
      @(negedge clk);
      compare();
      cycle++;
      first = $urandom;
      b = operand(first);
      a = operand(b);
      carry = $urandom;
      clear = cycle < RESET_CYCLES || ($urandom % 97) == 0;
    end
    @(negedge clk);
    compare();
    if (differences == 0 && unknowns == 0)
      $display("PASS carry chains: %0d cycles, %0d output bits, seed %0d", cycle, OUTPUT_BITS, seed);
    else
      $display("FAIL carry chains: %0d differences and %0d unknown bits in %0d cycles", differences, unknowns,
               cycle);
    $finish;
  end
endmodule
