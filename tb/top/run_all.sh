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

# build each variant once before the runs share it, both side by side,
# because each build spends minutes compiling a few large files alone
for variant in A B; do
  ( python3 tb/top/run_case.py tests/cases/tb_basic.json --variant $variant $stub --jobs "$jobs" \
      --build-only > build/tb/build-$variant.txt || cat build/tb/build-$variant.txt ) &
done
wait

list=$(python3 - <<'PY'
import pathlib, sys
sys.path.insert(0, "tb/top")
from run_case import load_case
for path in sorted(pathlib.Path("tests/cases").glob("tb_*.json")):
    case = load_case(path)
    if case.get("ci", True):
        for variant in case.get("variants", ["A", "B"]):
            print(path, variant)
PY
)

echo "$list" | xargs -P "$jobs" -L 1 sh -c \
  'python3 tb/top/run_case.py "$0" --variant "$1" '"$stub"' --jobs 2 | tee -a '"$results"

# A case listed in the misses file still runs and still fails, and is counted
# apart so that CI passes while the README lists it. A listed case that now
# passes is reported, so that the list gets mended.
misses=tests/cases/tb_known_misses.txt
listed() { grep -qE "^$1[[:space:]]+$2([[:space:]]|$)" "$misses" 2>/dev/null; }

passed=0 failed=0 missed=0
while read -r verdict name variant rest; do
  case "$verdict" in
    PASS)
      passed=$((passed + 1))
      listed "$name" "$variant" && echo "listed miss now passes: $name $variant" ;;
    FAIL)
      if listed "$name" "$variant"; then
        missed=$((missed + 1))
        echo "listed miss: $name $variant $rest"
      else
        failed=$((failed + 1))
        echo "FAIL $name $variant $rest"
      fi ;;
  esac
done < <(grep -E '^(PASS|FAIL) ' "$results" | sort -k2)

expected=$(echo "$list" | grep -c .)
if [ $((passed + failed + missed)) -ne "$expected" ]; then
  echo "only $((passed + failed + missed)) of $expected cases reported a result"
  failed=$((failed + expected - passed - failed - missed))
fi
echo "$missed listed misses"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
