#!/usr/bin/env bash
# Place and route one netlist on one seed; out-of-context when no LPF is given
set -euo pipefail
json=$1 out=$2 seed=${3:-1} lpf=${4:-}

args=(--85k --package CABGA381 --speed 8 --json "$json" --seed "$seed"
      --report "$out.report.json" --log "$out.log")

if [ -n "$lpf" ]; then
  # At full size the heap placer gave the better clk_core estimate, and the
  # default router still had three quarters of the arcs open after an hour.
  args+=(--lpf "$lpf" --textcfg "$out.config" --write "$out.routed.json"
         --placer "${PLACER:-heap}" --router router2 --threads 2)
  # The region floorplan needs the heap placer: static placement hung with
  # regions (runs/).
  [ "${FLOORPLAN:-0}" = 1 ] && args+=(--pre-place flow/floorplan.py)
else
  args+=(--placer static --out-of-context)
fi

nextpnr-ecp5 "${args[@]}" ${PNR_EXTRA:-}
