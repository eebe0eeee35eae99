#!/usr/bin/env bash
# ======================================================================
# ci.sh    Runs the landing checks and counts their results
# ======================================================================

set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/ci
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local start=$SECONDS
    echo "=== $name"
    if "$@" >"build/ci/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "--- $name passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "--- $name FAILED in $((SECONDS - start)) s"
    fi
    tail -n 15 "build/ci/$name.log"
}

# Function and lock
step function      make function
step xprop         make check-xprop

# Partition through global placement
step place_port    make gp-link_port
step early_port    make early-link_port
step floorplan     make check-floorplan

# Top synthesis on views of the globally placed partition
step views_port    make abstract-link_port ABSTRACT_FROM=3_3_place_gp
step synth_top     make synth-link_cluster
step early_top     make early-link_cluster
step latency       make check-latency

echo
[ $failed -eq 0 ] || echo "failed: ${failures[*]}"
echo "ci: $passed passed, $failed failed"
[ $failed -eq 0 ]
