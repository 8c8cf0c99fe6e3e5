#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=$root/build/model
threads=2
limit=300
mkdir -p "$build"

for tool in rumur cc timeout; do
    if ! command -v "$tool" > /dev/null; then
        echo "FAIL: $tool not found"
        exit 1
    fi
done

failures=0

# run NAME MODEL [CONSTANT EXPECTED]
run() {
    local name=$1
    local model=$2
    local constant=${3:-}
    local expected=${4:-}
    local source=$root/formal/$model.m
    local log=$build/$name.log

    if [ -n "$constant" ]; then
        source=$build/$name.m
        sed "s/^  $constant : true;/  $constant : false;/" "$root/formal/$model.m" > "$source"
        if ! grep -q "^  $constant : false;" "$source"; then
            echo "FAIL  $name: no constant $constant in $model.m"
            failures=$((failures + 1))
            return
        fi
    fi

    if ! rumur --threads "$threads" --deadlock-detection stuck --pack-state off \
            --output "$build/$name.c" "$source" > "$build/$name.rumur.log" 2>&1; then
        echo "FAIL  $name: rumur could not translate $source"
        failures=$((failures + 1))
        return
    fi
    if ! cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread > "$build/$name.cc.log" 2>&1; then
        echo "FAIL  $name: the verifier did not compile"
        failures=$((failures + 1))
        return
    fi

    local start=$(date +%s)
    timeout -k 10 "$limit" "$build/$name" > "$log" 2>&1
    local status=$?
    local seconds=$(( $(date +%s) - start ))
    local states=$(awk '/ states, .* rules fired/ { print $1 }' "$log" | tail -1)

    if [ "$status" -eq 124 ] || [ "$status" -eq 137 ]; then
        echo "FAIL  $name: timed out after ${limit}s"
        failures=$((failures + 1))
        return
    fi

    if [ -z "$constant" ]; then
        if [ "$status" -eq 0 ] && grep -q "No error found" "$log"; then
            echo "PASS  $name: ${states:-?} states, ${seconds}s"
        else
            echo "FAIL  $name: $(grep -A2 'error trace for' "$log" | tail -1 | sed 's/^[[:space:]]*//')"
            echo "      trace in $log"
            failures=$((failures + 1))
        fi
    else
        if [ "$status" -ne 0 ] && grep -qF "$expected" "$log"; then
            echo "PASS  $name: counterexample after ${states:-?} states, ${seconds}s ($expected)"
        else
            echo "FAIL  $name: expected a counterexample with '$expected'"
            echo "      log in $log"
            failures=$((failures + 1))
        fi
    fi
}

run event_order event_order
run slice_pipeline slice_pipeline

# each hazard switch turned off must give a counterexample
run event_order-no-slot-clear event_order SLOT_CLEARS_LAST_QP "deadlock"
run event_order-no-reserve event_order RESERVE_FOR_BATCHES_AHEAD "completion FIFO overrun"
run slice_pipeline-no-issue-rule slice_pipeline ISSUE_RULE "context in C2 differs from serial application"
run slice_pipeline-no-forward slice_pipeline FORWARD "context in C2 differs from serial application"
run slice_pipeline-link-over-append slice_pipeline STALE_LINK_IGNORED "read of undefined value in read_link"
run slice_pipeline-one-left-over-append slice_pipeline APPEND_CLEARS_ONE_LEFT "bucket lists sound"

if [ "$failures" -ne 0 ]; then
    echo "$failures model run(s) failed"
    exit 1
fi
echo "all model runs passed"
