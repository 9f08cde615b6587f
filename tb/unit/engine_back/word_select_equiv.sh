#!/usr/bin/env bash
# Prove the primitive views of word_select (4, 8 and 16 ways) and word_or (2 to
# 6 ways) equal to their behavioural views
# usage: word_select_equiv.sh [file]   (default rtl/lib/word_select.sv; exits 1 on a difference)
set -euo pipefail
cd "$(dirname "$0")/../../.."
export TMPDIR=/tmp
source=${1:-rtl/lib/word_select.sv}

for ways in 4 8 16; do
  yosys -q -p "
    read_slang -D SYNTHESIS $source --top word_select -G WIDTH=3 -G WAYS=$ways
    rename word_select gate
    read_verilog +/ecp5/common_sim.vh
    hierarchy -top gate
    flatten
    design -stash mapped
    read_slang -U SYNTHESIS $source --top word_select -G WIDTH=3 -G WAYS=$ways
    rename word_select gold
    design -copy-from mapped -as gate gate
    miter -equiv -flatten -make_assert gold gate miter
    hierarchy -top miter
    sat -verify -prove-asserts miter" 2>&1 | { grep -v "tri-state" || true; }
  echo "word_select, $ways ways: primitive view equals behavioural view"
done

for ways in 2 3 4 5 6; do
  yosys -q -p "
    read_slang -D SYNTHESIS $source --top word_or -G WIDTH=3 -G WAYS=$ways
    rename word_or gate
    read_verilog +/ecp5/common_sim.vh
    hierarchy -top gate
    flatten
    design -stash mapped
    read_slang -U SYNTHESIS $source --top word_or -G WIDTH=3 -G WAYS=$ways
    rename word_or gold
    design -copy-from mapped -as gate gate
    miter -equiv -flatten -make_assert gold gate miter
    hierarchy -top miter
    sat -verify -prove-asserts miter" 2>&1 | { grep -v "tri-state" || true; }
  echo "word_or, $ways ways: primitive view equals behavioural view"
done
