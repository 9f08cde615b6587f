#!/usr/bin/env bash
# Build the snapshot bench and run every test, then check that the SDRAM model
# catches a controller built with one timing too short.
# PLANTS=all runs every planted timing instead of the short tRCD alone, and
# TESTS=full fills the whole device at the real sample rate (about 20 minutes).
set -uo pipefail
cd "$(dirname "$0")/../../.."
out=${BUILD:-build}/sdram/unit
mkdir -p "$out"

sources="$(cat tb/unit/sdram/sources.txt)"

# planted timing as bench parameter, test and the message the bench must give
plants="T_RCD=1:short:tRCD"
if [ "${PLANTS:-}" = all ]; then
  plants="T_RCD=1:short:tRCD T_RP=1:short:tRP T_RAS=3:rate:tRAS T_WR=1:short:tWR T_RRD=1:short:tRRD
    T_RFC=5:short:tRFC REFRESH_CYCLES=790:short:tREFI POWER_UP_CYCLES=19990:short:power-up
    READ_LATENCY=6:short:word"
fi

failed=0

verilator --lint-only -Wall -Wno-PINCONNECTEMPTY --top-module sdram_snapshot \
  rtl/lib/*.sv rtl/shell/sdram_engine.sv rtl/shell/sdram_snapshot.sv > "$out/lint.log" 2>&1
if grep "^%" "$out/lint.log" | grep -v "rtl/lib/\|Exiting due to" | grep -q .; then
  echo "FAIL lint, see $out/lint.log"
  failed=1
fi

build() {
  verilator --binary --timing -O2 -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
    --timescale 1ns/1ps --top-module tb_sdram --Mdir "$out/$1" "${@:2}" $sources -o Vtb_sdram \
    > "$out/$1.build.log" 2>&1
}

build good || { echo "FAIL build, see $out/good.build.log"; exit 1; }

pids=()
tests=${TESTS:-short rate overflow reset_capture reset_readout reset_core reset_sys}
for test in $tests; do
  limit=300
  [ "$test" = full ] && limit=3600
  timeout $limit "$out/good/Vtb_sdram" +test="$test" > "$out/$test.log" 2>&1 &
  pids+=($!)
done

# planted builds two at a time, each run on the short test
for plant in $plants; do
  setting=${plant%%:*}
  name=planted_${setting%%=*}
  test=${plant#*:}
  test=${test%%:*}
  build "$name" "-G$setting" && timeout 300 "$out/$name/Vtb_sdram" +test="$test" > "$out/$name.log" 2>&1 &
  while [ "$(jobs -rp | wc -l)" -ge $((${#pids[@]} + 2)) ]; do sleep 1; done
done

for test in $tests; do
  wait "${pids[0]}"
  pids=("${pids[@]:1}")
  if grep -q "^PASS $test" "$out/$test.log"; then
    echo "PASS $test"
    grep -E "^(write rate|.*read back|.*first cycle|readout cut|full capture|overflowing)" "$out/$test.log" | sed 's/^/  /'
  else
    echo "FAIL $test, see $out/$test.log"
    grep -m5 FAIL "$out/$test.log"
    failed=1
  fi
done
wait

for plant in $plants; do
  setting=${plant%%:*}
  message=${plant##*:}
  name=planted_${setting%%=*}
  if [ -f "$out/$name.log" ] && ! grep -q "^PASS" "$out/$name.log" && grep -Eq "^FAIL.*($message)" "$out/$name.log"; then
    echo "PASS planted $setting caught: $(grep -Em1 "^FAIL.*($message)" "$out/$name.log")"
  else
    echo "FAIL planted $setting not caught, see $out/$name.log"
    failed=1
  fi
done
exit $failed
