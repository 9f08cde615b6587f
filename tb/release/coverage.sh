#!/usr/bin/env bash
# Line coverage of the top-level testbench over the CI cases, both variants
set -u
cd "$(dirname "$0")/../.."
export TMPDIR=/tmp
jobs=${JOBS:-3}
floor=${COVERAGE_FLOOR:-90}
out=build/coverage
mkdir -p "$out"
: > "$out/results.txt"

# Each case writes its counts into its run folder, so counts of an earlier
# coverage run are removed first to keep them out of the merge.
rm -f build/tb/runs/*-coverage/coverage.dat

for variant in A B; do
  python3 tb/top/run_case.py tests/cases/tb_basic.json --variant $variant --coverage --jobs "$jobs" \
    --build-only || exit 1
done

# CASES narrows the set to names matching a pattern
list=$(CASES=${CASES:-} python3 - <<'PY'
import os, pathlib, re, sys
sys.path.insert(0, "tb/top")
from run_case import load_case
pattern = re.compile(os.environ["CASES"] or ".")
for path in sorted(pathlib.Path("tests/cases").glob("tb_*.json")):
    case = load_case(path)
    if case.get("ci", True) and pattern.search(path.stem):
        for variant in case.get("variants", ["A", "B"]):
            print(path, variant)
PY
)

echo "$list" | xargs -P "$jobs" -L 1 sh -c \
  'python3 tb/top/run_case.py "$0" --variant "$1" --coverage --jobs 1 | tee -a '"$out/results.txt"

runs=$(echo "$list" | while read -r path variant; do
  echo "build/tb/runs/$(basename "$path" .json)-$variant-coverage/coverage.dat"; done)
missing=0
for file in $runs; do
  [ -s "$file" ] || { echo "no coverage data: $file"; missing=$((missing + 1)); }
done
[ "$missing" -eq 0 ] || { echo "FAIL $missing runs left no coverage data"; exit 1; }

verilator_coverage --write "$out/merged.dat" $runs || exit 1
python3 tb/release/coverage_report.py "$out/merged.dat" --floor "$floor" \
  --results "$out/results.txt" --runs "$(echo "$list" | grep -c .)" --out "$out/report.md"
