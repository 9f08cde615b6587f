#!/bin/sh
# Generate, compile and run the Murphi verifiers. Usage: run_model.sh [model.m ...]
set -eu

here=$(cd "$(dirname "$0")" && pwd)
root=$(dirname "$here")
out=${MODEL_BUILD:-$root/build/formal}
limit=${MODEL_TIME_LIMIT:-300}
export TMPDIR=/tmp

if [ $# -eq 0 ]; then
    set -- "$here/replay.m"
fi

for tool in rumur cc timeout; do
    command -v "$tool" >/dev/null || { echo "FAIL: $tool not found" >&2; exit 2; }
done

mkdir -p "$out"
status=0
for model in "$@"; do
    name=$(basename "$model" .m)
    log="$out/$name.log"

    rumur --deadlock-detection stuck --output "$out/$name.c" "$model"
    cc -std=c11 -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread

    # The verifier exits non-zero on a violation, and we also require its
    # closing line because a crash or a timeout can leave no error message.
    if timeout "$limit" "$out/$name" >"$log" 2>&1 && grep -q "No error found" "$log"; then
        grep -E "states, .* rules fired" "$log" | sed "s/^[[:space:]]*/$name: /"
    else
        echo "FAIL: $name, see $log" >&2
        grep -E -A2 "error trace for|Deadlock|Assertion failed|Invariant .* failed|liveness" "$log" | head -20 >&2 || true
        status=1
    fi
done
exit $status
