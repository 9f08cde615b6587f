#!/usr/bin/env bash
# Build and run the Ethernet unit tests; any failure makes the exit status non-zero
set -uo pipefail
cd "$(dirname "$0")/../../.."
out=${BUILD:-build}/eth/unit
mkdir -p "$out"

sources="rtl/pkg/stps_pkg.sv rtl/lib/*.sv"
# the unit is tested with a stand-in endpoint that executes every request
eth_sources="$(ls rtl/eth/*.sv | grep -v reg_endpoint.sv) tb/unit/eth/stub_endpoint.sv"
models="rtl/sim/IDDRX1F.sv rtl/sim/ODDRX1F.sv"

# a bench may carry parameters after an @, separated by commas, as in
# tb_fifo@FULL_STAGE=1,EMPTY_STAGE=1
failed=0
for entry in ${BENCHES:-tb_crc tb_fifo tb_fifo@FULL_STAGE=1 tb_fifo@EMPTY_STAGE=1 tb_fifo@FULL_STAGE=1,EMPTY_STAGE=1 tb_bridge tb_eth tb_mac_tx}; do
  bench=${entry%%@*}
  name=$bench
  parameter=()
  if [ "$entry" != "$bench" ]; then
    IFS=, read -ra settings <<< "${entry#*@}"
    for setting in "${settings[@]}"; do
      parameter+=("-G$setting")
    done
    name="$bench-${entry#*@}"
  fi
  log=$out/$name.log
  if ! verilator --binary --timing --timescale 1ns/1ps -j 0 -Wno-fatal -Wno-lint -Wno-style -Irtl/pkg \
       --top-module "$bench" --Mdir "$out/$name" "${parameter[@]}" $sources $eth_sources $models \
       "tb/unit/eth/$bench.sv" > "$log" 2>&1; then
    echo "FAIL $name: build, see $log"
    failed=1
    continue
  fi
  if "$out/$name/V$bench" >> "$log" 2>&1 && grep -q "^PASS $bench" "$log"; then
    echo "PASS $name"
  else
    echo "FAIL $name, see $log"
    grep -m5 FAIL "$log"
    failed=1
  fi
done
exit $failed
