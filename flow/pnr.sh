#!/usr/bin/env bash
# Place and route one netlist on one seed; out-of-context when no LPF is given
set -euo pipefail
json=$1 out=$2 seed=${3:-1} lpf=${4:-}

args=(--85k --package CABGA381 --speed 8 --json "$json" --seed "$seed"
      --placer static --report "$out.report.json" --log "$out.log")

if [ -n "$lpf" ]; then
  args+=(--lpf "$lpf" --textcfg "$out.config" --write "$out.routed.json")
  # The region floorplan needs the heap placer: static placement hung with
  # regions, and heap placement found no legal site at full size (runs/).
  [ "${FLOORPLAN:-0}" = 1 ] && args+=(--pre-place flow/floorplan.py)
else
  args+=(--out-of-context)
fi

nextpnr-ecp5 "${args[@]}" ${PNR_EXTRA:-}
