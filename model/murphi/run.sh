#!/bin/bash
# Fence protocol models

set -u

here=$(cd "$(dirname "$0")" && pwd)
build=${MODEL_BUILD:-$here/../../build/model}
threads=${MODEL_THREADS:-2}
limit=${MODEL_LIMIT:-300}
mkdir -p "$build"
build=$(cd "$build" && pwd)

failures=0
passes=0

# Build and run one model with its FAULT constant set to $2, and other constants as NAME=VALUE after a run name
check() {
    local model=$1
    local fault=$2
    local variant=${3:-}
    local name=${model}${variant:+_$variant}_fault$fault
    local source=$build/$name.m
    local log=$build/$name.log

    cp "$here/$model.m" "$source"
    local setting
    for setting in "FAULT=$fault" "${@:4}"; do
        local constant=${setting%%=*}
        local value=${setting#*=}
        if ! grep -q "^  $constant: " "$source"; then
            echo "FAIL $name: no constant $constant to set"
            failures=$((failures + 1))
            return
        fi
        sed -i "s/^  $constant: .*;/  $constant: $value;/" "$source"
    done

    echo "building $name"
    if ! rumur --threads "$threads" --pack-state off --colour off \
            --output "$build/$name.c" "$source" > "$build/$name.rumur.log" 2>&1; then
        echo "FAIL $name: rumur failed, see $build/$name.rumur.log"
        failures=$((failures + 1))
        return
    fi
    if ! cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread > "$build/$name.cc.log" 2>&1; then
        echo "FAIL $name: cc failed, see $build/$name.cc.log"
        failures=$((failures + 1))
        return
    fi

    echo "running $name (limit ${limit} s)"
    local start=$(date +%s.%N)
    timeout "$limit" "$build/$name" > "$log" 2>&1
    local status=$?
    local seconds=$(awk -v start="$start" -v end="$(date +%s.%N)" 'BEGIN { printf "%.1f", end - start }')
    local states=$(grep -Eo "[0-9]+ states, [0-9]+ rules fired" "$log" | tail -1)
    local error=$(grep -A2 "error trace for the error" "$log" | tail -1 \
        | sed -e 's/^[[:space:]]*//' -e 's/^Assertion failed: [^ ]*: /assertion: /')
    if [ -z "$error" ]; then
        error=$(grep -Eo 'liveness property ".*" violated' "$log" | head -1)
    fi

    # Report the run: the design must pass, every fault must be found
    if [ "$status" -eq 124 ]; then
        echo "FAIL $name: over the ${limit} s limit"
        failures=$((failures + 1))
    elif [ "$fault" -eq 0 ]; then
        if [ "$status" -eq 0 ] && grep -q "No error found" "$log"; then
            echo "PASS $name: $states in $seconds s"
            passes=$((passes + 1))
        else
            echo "FAIL $name: ${error:-exit status $status} ($states in $seconds s), trace in $log"
            failures=$((failures + 1))
        fi
    else
        if [ -n "$error" ]; then
            echo "PASS $name: found \"$error\" after $states in $seconds s"
            passes=$((passes + 1))
        else
            echo "FAIL $name: fault not found ($states in $seconds s)"
            failures=$((failures + 1))
        fi
    fi
}

# Count the faults that a model lists
faults_of() {
    grep -Eo "^  --   [0-9]+ " "$here/$1.m" | awk '{print $2}'
}

if ! command -v rumur > /dev/null; then
    echo "FAIL: rumur is not installed (apt-get install rumur)"
    exit 1
fi

models=${*:-fence_messages fence_pipeline}
for model in $models; do
    check "$model" 0
    for fault in $(faults_of "$model"); do
        check "$model" "$fault"
    done

    # Run the pipeline as wrp_sched builds it, pixels issuing ahead of the walker, with the drain check
    if [ "$model" = fence_pipeline ]; then
        check "$model" 0 ahead ISSUE_AHEAD=1 LATES=0 DRAIN_CHECK=1
        check "$model" 2 ahead ISSUE_AHEAD=1 LATES=0 DRAIN_CHECK=1
    fi
done

echo "$passes passed, $failures failed"
[ "$failures" -eq 0 ]
