#!/bin/sh
# Check the WCB protocol models with rumur
set -u

here=$(cd "$(dirname "$0")" && pwd)
build=${BUILD_DIR:-$here/../build/merge}/murphi
limit=${MODEL_TIME_LIMIT:-300}
threads=${MODEL_THREADS:-4}
mkdir -p "$build"

for tool in rumur cc timeout; do
    if ! command -v "$tool" >/dev/null 2>&1; then
        echo "FAIL: $tool not found"
        exit 1
    fi
done

status=0
for model in wcb_messages wcb_pipeline; do
    echo "== $model: generating the verifier"
    if ! rumur --threads "$threads" --output "$build/$model.c" "$here/$model.m" \
            > "$build/$model.rumur.log" 2>&1; then
        cat "$build/$model.rumur.log"
        echo "FAIL: $model: rumur failed"
        status=1
        continue
    fi

    echo "== $model: compiling"
    if ! cc -O2 -mcx16 -o "$build/$model" "$build/$model.c" -lpthread \
            > "$build/$model.cc.log" 2>&1; then
        cat "$build/$model.cc.log"
        echo "FAIL: $model: compilation failed"
        status=1
        continue
    fi

    echo "== $model: checking, at most $limit s"
    start=$(date +%s)
    timeout "$limit" "$build/$model" > "$build/$model.log" 2>&1
    rc=$?
    seconds=$(( $(date +%s) - start ))
    states=$(sed -n 's/^[[:space:]]*\([0-9][0-9]*\) states, .*/\1/p' "$build/$model.log" | tail -n 1)

    # Pass only on a clean exit that reports no error and a state count.
    if [ "$rc" -eq 124 ]; then
        echo "FAIL: $model: time-out after $limit s"
        status=1
    elif [ "$rc" -ne 0 ] || ! grep -q "No error found" "$build/$model.log" || [ -z "$states" ]; then
        grep -A 3 "error trace for" "$build/$model.log" | head -n 4
        echo "FAIL: $model: exit $rc, see $build/$model.log"
        status=1
    else
        echo "PASS: $model: $states states in $seconds s"
    fi
done

exit $status
