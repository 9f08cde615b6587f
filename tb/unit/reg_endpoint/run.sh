#!/usr/bin/env bash
# Build the endpoint testbench and run every replay case on a few seeds, then
# the core register bench
set -uo pipefail
cd "$(dirname "$0")/../../.."
out=${BUILD:-build}/reg_endpoint/unit
cases=${CASES:-tests/cases/replay_cases.txt}
seeds=${SEEDS:-1 2 3}
rtl=${RTL:-rtl/eth/reg_endpoint.sv}
mkdir -p "$out"

if ! verilator --lint-only -Wall "$rtl" > "$out/lint.log" 2>&1; then
  echo "FAIL lint, see $out/lint.log"
  exit 1
fi

if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
     --top-module tb_reg_endpoint --Mdir "$out/obj" \
     "$rtl" tb/unit/reg_endpoint/tb_reg_endpoint.sv > "$out/build.log" 2>&1; then
  echo "FAIL build, see $out/build.log"
  exit 1
fi

names=$(awk '$1 == "case" { print $2 }' "$cases")
if [ -z "$names" ]; then
  echo "FAIL no cases in $cases"
  exit 1
fi

failed=0
for name in $names; do
  for seed in $seeds; do
    log=$out/$name-$seed.log
    if timeout 60 "$out/obj/Vtb_reg_endpoint" +cases="$cases" +case="$name" +seed="$seed" > "$log" 2>&1 \
       && grep -q "^PASS $name" "$log"; then
      :
    else
      echo "FAIL $name seed $seed, see $log"
      grep -m5 FAIL "$log"
      failed=1
    fi
  done
  [ $failed -eq 0 ] && echo "PASS $name"
done

# core registers
regs=$out/core_regs
if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
     --top-module tb_core_regs --Mdir "$regs" -Irtl/pkg \
     rtl/pkg/stps_pkg.sv rtl/lib/ebr_sdp.sv rtl/core/core_regs.sv tb/unit/reg_endpoint/user_table_model.sv tb/unit/reg_endpoint/tb_core_regs.sv \
     > "$out/core_regs-build.log" 2>&1; then
  echo "FAIL core_regs build, see $out/core_regs-build.log"
  exit 1
fi
if timeout 60 "$regs/Vtb_core_regs" > "$out/core_regs.log" 2>&1 && grep -q "^PASS core_regs" "$out/core_regs.log"; then
  echo "PASS core_regs"
else
  echo "FAIL core_regs, see $out/core_regs.log"
  grep -m5 FAIL "$out/core_regs.log"
  failed=1
fi
exit $failed
