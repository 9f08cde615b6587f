#!/usr/bin/env bash
# Four-state run of stps_top in Icarus: four_state.sh A|B [rtl folder]
set -u
cd "$(dirname "$0")/../.."
export TMPDIR=/tmp
variant=$1
rtl=${2:-rtl}
out=build/release/four_state/$variant${2:+-$(basename "$(dirname "$rtl")")}
mkdir -p "$out"
root=$(pwd)
share=$(yosys-config --datdir) || { echo "FAIL no yosys share folder"; exit 1; }

# Icarus cannot parse several constructs of the RTL, so Yosys elaborates the
# synthesis view and writes it out as plain Verilog, with no optimisation.
sources=$(python3 flow/filelist.py --relative | sed "s|^rtl/|$rtl/|")
yosys -q -l "$out/elaborate.log" -p "read_verilog -lib -specify +/ecp5/cells_bb.v; \
  read_slang --top stps_top -G VARIANT=$([ "$variant" = B ] && echo 1 || echo 0) \
  -G PHY_RESET_CYCLES=1250 -I $rtl/core -I $rtl/pkg $(echo $sources); \
  hierarchy -top stps_top; bwmuxmap; write_verilog -noattr $out/stps_top.v" \
  || { echo "FAIL elaboration, see $out/elaborate.log"; exit 1; }

python3 tb/release/stimulus.py tests/cases/release_four_state.json --variant "$variant" \
  --out "$out" > /dev/null || { echo "FAIL stimulus"; exit 1; }

# common_sim.vh holds Yosys's LUT models that the word select uses, and
# ccu2c_sim.vh the carry cell that the correlator's lane adders instantiate.
# Its cells_sim.v is not read, because its DP16KD has no behaviour and would
# clash with the model here.
iverilog -g2012 -I"$share/ecp5" -s tb_four_state \
  -Ptb_four_state.VARIANT=$([ "$variant" = B ] && echo 1 || echo 0) -o "$out/tb.vvp" \
  "$out/stps_top.v" "$share/ecp5/common_sim.vh" "$share/ecp5/ccu2c_sim.vh" tb/release/DP16KD.sv tb/release/MULT18X18D.sv \
  rtl/sim/*.sv tb/release/tb_group_plain.sv tb/release/tb_four_state.sv > "$out/compile.log" 2>&1 \
  || { grep -v "sorry: constant selects" "$out/compile.log" | head -20; echo "FAIL Icarus compile"; exit 1; }

timeout 1800 vvp -n "$out/tb.vvp" +g0_stim="$root/$out/stimulus0.txt" +g1_stim="$root/$out/stimulus1.txt" \
  > "$out/run.log" 2>&1
status=$?
grep -v "^ERROR" "$out/run.log" | grep -v "finish called"
grep -m 20 "^ERROR" "$out/run.log"
[ $status -eq 0 ] || { echo "FAIL vvp exited with $status"; exit 1; }
grep -q "^PASS four-state" "$out/run.log"
