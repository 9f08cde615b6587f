#!/usr/bin/env bash
# Place and route one netlist on one seed; out-of-context when no LPF is given
set -euo pipefail
json=$1 out=$2 seed=${3:-1} lpf=${4:-}

device=(--85k --package CABGA381 --speed 8)

# The static placer never finished on the grid stage or the sample buffer
# alone (32 and 1 EBR with little logic), so those take PLACER=heap.
if [ -z "$lpf" ]; then
  nextpnr-ecp5 "${device[@]}" --json "$json" --seed "$seed" --placer "${PLACER:-static}" --out-of-context \
    --report "$out.report.json" --sdf "$out.sdf" --log "$out.log" ${ROUTE_EXTRA:-} ${PNR_EXTRA:-}
  exit
fi

# Full size, in two steps so that the placement can be read before routing
# ends. The static placer leaves less wire than heap at full size, and router2
# only converged on its placements (runs/2026-12-22-routing-causes.md); the
# default router still had three quarters of the arcs open after an hour.
# The region floorplan (FLOORPLAN=1) needs the heap placer (runs/).
# Without the heap legaliser's attempt limit, two seeds that had found no site
# for a flip-flop placed legally (runs/2026-12-21-full-A-router2.md).
place=(--placer "${PLACER:-static}" --router router2 --placer-heap-cell-placement-timeout 0)
[ "${FLOORPLAN:-0}" = 1 ] && place+=(--pre-place flow/floorplan.py)

# Full builds bind the shell to its committed placement (doc/floorplan.rst).
# The shell placement itself comes from a run with SHELL_ANCHOR=1.
if [ "${SHELL_ANCHOR:-0}" = 1 ]; then
  place+=(--pre-place flow/shell_anchor.py)
elif [ -n "${SHELL_PLACEMENT:-}" ]; then
  place+=(--pre-place flow/shell_bind.py)
fi

# ROUTE_ONLY=1 routes the placement that an earlier run left
if [ "${ROUTE_ONLY:-0}" != 1 ]; then
  nextpnr-ecp5 "${device[@]}" --json "$json" --seed "$seed" --lpf "$lpf" "${place[@]}" \
    --no-route --write "$out.placed.json" --report "$out.placed.report.json" \
    --log "$out.place.log" ${PNR_EXTRA:-}

  python3 flow/placed_timing.py "$out.placed.json" --log "$out.place.log" > "$out.placed_timing.txt"
  [ "${PLACE_ONLY:-0}" = 1 ] && exit
fi

# Timing-driven ripup reroutes the failing nets once the congestion has
# cleared. Without it clk_core ended on single nets of 8 to 10 ns, detours
# across the die (runs/2026-12-24-full-b17.md). Where the placement cannot
# meet a clock, router2 keeps ripping up the failing nets until its 1,500th
# iteration and then ends with the route it has, which took 22 minutes on A
# (runs/2026-12-24-full-b21.md). A route still running after RIPUP_SECONDS is
# cut and the placement routed again without the option.
ripup=(--tmg-ripup)
route() {
  "$@" nextpnr-ecp5 "${device[@]}" --json "$out.placed.json" --lpf "$lpf" --no-pack --no-place \
    --router router2 "${ripup[@]}" --threads 2 --pre-route flow/route_clocks.py --textcfg "$out.config" \
    --write "$out.routed.json" --report "$out.report.json" --sdf "$out.sdf" --log "$out.log" ${ROUTE_EXTRA:-}
}

rm -f "$out.fallback.txt" "$out.ripup.log"
status=0
route timeout "${RIPUP_SECONDS:-3600}" || status=$?
[ "$status" = 124 ] || exit "$status"

mv "$out.log" "$out.ripup.log"
echo "timing-driven ripup still running after ${RIPUP_SECONDS:-3600} s, routed again without it" > "$out.fallback.txt"
ripup=()
route
