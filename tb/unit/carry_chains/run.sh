#!/usr/bin/env bash
# Simulation check of the carry-chain rewrite against its synthesized netlist
set -uo pipefail
cd "$(dirname "$0")/../../.."
export TMPDIR=/tmp
here=tb/unit/carry_chains
out=${BUILD:-build}/carry-chains-sim
cycles=${CYCLES:-12000}
seed=${SEED:-1}
rm -rf "$out"
mkdir -p "$out"
share=$(yosys-config --datdir) || { echo "FAIL no yosys share folder"; exit 1; }
fail() { echo "FAIL $*"; exit 1; }

# synthesis and the rewrite, right and planted
yosys -q -l "$out/synth.log" -p "read_verilog -sv $here/carry_shapes.sv; synth_ecp5 -top carry_shapes; \
  write_json $out/synthesized.json" || fail "synthesis, see $out/synth.log"
python3 flow/carry_chains.py "$out/synthesized.json" carry_shapes "$out/rewritten.json" \
  || fail "the rewrite"
python3 flow/carry_chains.py --plant "$out/synthesized.json" carry_shapes "$out/planted.json" > /dev/null \
  || fail "the planted rewrite"
python3 $here/shapes.py "$out/synthesized.json" "$out/rewritten.json" carry_shapes || fail "carry shapes"

# netlists as Verilog
for netlist in synthesized:reference rewritten:candidate planted:candidate; do
  name=${netlist%%:*}
  module=${netlist#*:}
  python3 $here/simulation.py copy "$out/$name.json" carry_shapes "$module" "$out/$name.sim.json" \
    || fail "simulation copy of $name"
  yosys -q -l "$out/$name.write.log" -p "read_json $out/$name.sim.json; write_verilog -noattr $out/$name.v" \
    || fail "Verilog of $name, see $out/$name.write.log"
  python3 $here/simulation.py ports "$out/$name.json" carry_shapes "$out/$name.ports.svh" \
    || fail "ports of $name"
done
cmp -s "$out/synthesized.ports.svh" "$out/rewritten.ports.svh" || fail "the rewrite changed the ports"
cp "$out/synthesized.ports.svh" "$out/ports.svh"

# cells_sim_ecp5.v includes common_sim.vh, which includes cells_ff.vh again
# unless NO_INCLUDES is set. The flip-flop wrappers and I/O cells that this
# leaves out are not in the netlists, and a missing module stops the compile.
for candidate in rewritten planted; do
  iverilog -g2012 -DNO_INCLUDES -I"$share/lattice" -I"$out" -s tb_carry_chains -o "$out/$candidate.vvp" \
    "$share/lattice/cells_sim_ecp5.v" "$out/synthesized.v" "$out/$candidate.v" $here/tb_carry_chains.sv \
    > "$out/$candidate.compile.log" 2>&1 || fail "Icarus compile of $candidate, see $out/$candidate.compile.log"
done

# Icarus takes about 3 ms a cycle on these netlists, so the right rewrite runs
# as two seeds side by side.
simulate() {
  timeout 100 vvp -n "$out/$1.vvp" +cycles="$cycles" +seed="$2" "${@:4}" > "$out/$3.log" 2>&1
  echo "vvp exit $?" >> "$out/$3.log"
}
simulate planted 1 planted +stop_on_difference
simulate rewritten "$seed" rewritten-1 &
first=$!
simulate rewritten $((seed + 1)) rewritten-2 &
wait $first $!

# the right rewrite must pass, the planted one must differ
status=0
for run in rewritten-1 rewritten-2; do
  grep -v "^vvp exit\|finish called" "$out/$run.log"
  grep -q "^PASS carry chains" "$out/$run.log" && grep -q "^vvp exit 0" "$out/$run.log" || status=1
done
if grep -q "^FAIL carry chains: [1-9]" "$out/planted.log"; then
  grep -m 1 "^ERROR" "$out/planted.log"
  echo "carry simulation fails on the wrong generator as it must"
else
  grep -v "^vvp exit\|finish called" "$out/planted.log"
  echo "FAIL carry simulation passed a wrong generator"
  status=1
fi
exit $status
