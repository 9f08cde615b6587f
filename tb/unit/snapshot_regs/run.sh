#!/usr/bin/env bash
# Build and run the snapshot register bench
set -uo pipefail
cd "$(dirname "$0")/../../.."
out=${BUILD:-build}/snapshot_regs/unit
rtl=${RTL:-rtl/shell/snapshot_regs.sv}
mkdir -p "$out"

if ! verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style \
     --top-module tb_snapshot_regs --Mdir "$out/obj" "$rtl" tb/unit/snapshot_regs/tb_snapshot_regs.sv \
     > "$out/build.log" 2>&1; then
  echo "FAIL build, see $out/build.log"
  exit 1
fi

timeout 60 "$out/obj/Vtb_snapshot_regs" > "$out/run.log" 2>&1
status=$?

# A check listed in the misses file still runs and still fails, and passes
# the bench only while every failure is a listed one.
misses=tests/cases/unit_known_misses.txt
listed=$(awk -F '\t' '$1 == "tb_snapshot_regs" { print $2 }' "$misses" 2>/dev/null)
failures=$(grep '^FAIL ' "$out/run.log" | grep -v '^FAIL tb_snapshot_regs:' | sed 's/ (edge [0-9]*)$//; s/^FAIL //')

if [ $status = 0 ] && grep -q "^PASS tb_snapshot_regs" "$out/run.log"; then
  echo "PASS tb_snapshot_regs"
  grep -v "^PASS\|^- " "$out/run.log" | sed 's/^/  /'
  [ -n "$listed" ] && echo "  listed miss now passes, mend $misses: $listed"
  exit 0
fi

unlisted=$(printf '%s\n' "$failures" | grep -vxF -e "$listed" | grep -v '^$')
if grep -q '^FAIL tb_snapshot_regs:' "$out/run.log" && [ -n "$failures" ] && [ -n "$listed" ] && [ -z "$unlisted" ]; then
  echo "MISS tb_snapshot_regs, listed in $misses:"
  printf '%s\n' "$failures" | sed 's/^/  /'
  exit 0
fi
echo "FAIL tb_snapshot_regs, see $out/run.log"
grep -m10 FAIL "$out/run.log"
exit 1
