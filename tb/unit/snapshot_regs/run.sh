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

if timeout 60 "$out/obj/Vtb_snapshot_regs" > "$out/run.log" 2>&1 && grep -q "^PASS tb_snapshot_regs" "$out/run.log"; then
  echo "PASS tb_snapshot_regs"
  grep -v "^PASS\|^- " "$out/run.log" | sed 's/^/  /'
else
  echo "FAIL tb_snapshot_regs, see $out/run.log"
  grep -m10 FAIL "$out/run.log"
  exit 1
fi
