#!/usr/bin/env bash
# Two captures of the whole SDRAM through the snapshot bench, side by side:
# one at the front end's sample rate and one fed as fast as the controller
# writes. Each checks every stored word and takes about 20 minutes.
set -uo pipefail
cd "$(dirname "$0")/../.."
out=${BUILD:-build}/long/sdram
mkdir -p "$out"

sources="$(cat tb/unit/sdram/sources.txt) tb/long/tb_sdram_long.sv"

verilator --binary --timing -O2 -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
  --timescale 1ns/1ps --top-module tb_sdram_long --Mdir "$out/obj" $sources -o Vtb_sdram_long \
  > "$out/build.log" 2>&1 || { echo "FAIL build, see $out/build.log"; exit 1; }

for mode in rate saturate; do
  ( SECONDS=0
    timeout 5400 "$out/obj/Vtb_sdram_long" +test=full +$mode > "$out/$mode.log" 2>&1
    echo "$SECONDS s wall" > "$out/$mode.time" ) &
done
wait

failed=0
for mode in rate saturate; do
  if grep -q "^PASS full" "$out/$mode.log" && ! grep -q "^FAIL" "$out/$mode.log"; then
    echo "PASS capture $mode ($(cat "$out/$mode.time"))"
  else
    echo "FAIL capture $mode, see $out/$mode.log"
    grep -m5 FAIL "$out/$mode.log"
    failed=1
  fi
  grep -E "^(capture|[0-9]+ whole|[0-9]+ refreshes|full capture|model:)" "$out/$mode.log" | sed 's/^/  /'
done
exit $failed
