#!/usr/bin/env bash
# CI subset of the top-level cases, both variants, in parallel
set -u
cd "$(dirname "$0")/../.."
export TMPDIR=/tmp
jobs=${JOBS:-15}
stub=${STUB:+--stub}
results=build/tb/results.txt
mkdir -p build/tb
: > "$results"

# build each variant once before the runs share it
for variant in A B; do
  python3 tb/top/run_case.py tests/cases/tb_basic.json --variant $variant $stub --jobs "$jobs" \
    --build-only > build/tb/build-$variant.txt || cat build/tb/build-$variant.txt
done

list=$(python3 - <<'PY'
import json, pathlib
for path in sorted(pathlib.Path("tests/cases").glob("tb_*.json")):
    case = json.loads(path.read_text())
    if case.get("ci", True):
        for variant in case.get("variants", ["A", "B"]):
            print(path, variant)
PY
)

echo "$list" | xargs -P "$jobs" -L 1 sh -c \
  'python3 tb/top/run_case.py "$0" --variant "$1" '"$stub"' --jobs 2 | tee -a '"$results"

passed=$(grep -c '^PASS' "$results" | tr -d ' ')
failed=$(grep -c '^FAIL' "$results" | tr -d ' ')
grep '^FAIL' "$results" | sort
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
