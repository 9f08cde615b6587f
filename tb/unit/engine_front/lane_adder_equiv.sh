#!/usr/bin/env bash
# Prove the carry-cell view of lane_adder equal to its behavioural view while
# it sums, and while it passes its source on from a zero accumulator without
# carry in
# usage: lane_adder_equiv.sh [file]   (default rtl/core/correlator.sv; exits 1 on a difference)
set -euo pipefail
cd "$(dirname "$0")/../../.."
export TMPDIR=/tmp
source=${1:-rtl/core/correlator.sv}
sources="rtl/pkg/stps_pkg.sv rtl/lib/word_select.sv rtl/lib/ebr_sdp.sv $source"
check=$(mktemp -d)
trap 'rm -rf "$check"' EXIT

cat > "$check/lane_check.v" <<'V'
module lane_check (input [12:0] acc, input [4:0] op, input carry_in, input [12:0] source,
                   input summing, output ok);
  wire [12:0] gold_sum, gate_sum;
  gold u_gold (.acc(acc), .op(op), .carry_in(carry_in), .source(source), .summing(summing), .sum(gold_sum));
  gate u_gate (.acc(acc), .op(op), .carry_in(carry_in), .source(source), .summing(summing), .sum(gate_sum));
  assign ok = summing || (acc == 13'd0 && !carry_in) ? gold_sum == gate_sum : 1'b1;
endmodule
V

yosys -q -p "
  read_slang -D SYNTHESIS -I rtl/pkg $sources --top lane_adder -G WIDTH=13 -G OP_WIDTH=5
  rename lane_adder gate
  read_verilog -overwrite +/ecp5/cells_sim.v
  hierarchy -top gate
  flatten
  design -stash mapped
  read_slang -U SYNTHESIS -I rtl/pkg $sources --top lane_adder -G WIDTH=13 -G OP_WIDTH=5
  rename lane_adder gold
  design -copy-from mapped -as gate gate
  read_verilog $check/lane_check.v
  hierarchy -top lane_check
  flatten
  sat -verify -prove ok 1" 2>&1 | { grep -v "tri-state" || true; }
echo "lane_adder: carry-cell view equals behavioural view"
