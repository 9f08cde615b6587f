#!/usr/bin/env bash
# Prove the primitive views of word_select (4, 8 and 16 ways) and word_or (2 to
# 6 ways) equal to their behavioural views
# usage: word_select_equiv.sh [file]   (default rtl/lib/word_select.sv; exits 1 on a difference)
set -euo pipefail
cd "$(dirname "$0")/../../.."
export TMPDIR=/tmp
source=${1:-rtl/lib/word_select.sv}

prove() {
  yosys -q -p "
    read_slang -D SYNTHESIS $source --top $1 -G WIDTH=3 -G WAYS=$2
    rename $1 gate
    read_verilog +/ecp5/common_sim.vh
    hierarchy -top gate
    flatten
    design -stash mapped
    read_slang -U SYNTHESIS $source --top $1 -G WIDTH=3 -G WAYS=$2
    rename $1 gold
    design -copy-from mapped -as gate gate
    miter -equiv -flatten -make_assert gold gate miter
    hierarchy -top miter
    sat -verify -prove-asserts miter" 2>&1 | { grep -v "tri-state" || true; }
  echo "$1, $2 ways: primitive view equals behavioural view"
}

for ways in 4 8 16; do
  prove word_select $ways
done

for ways in 2 3 4 5 6; do
  prove word_or $ways
done
