#!/usr/bin/env bash
# ======================================================================
# ci.sh    Runs the landing checks in two lanes and counts them
# ======================================================================

set -uo pipefail
cd "$(dirname "$0")/.."

log_dir=build/ci
mkdir -p $log_dir
rm -f $log_dir/*.verdict

# ----------------------------------------------------------------------
# Threads
# ----------------------------------------------------------------------

# Each lane keeps to its own count, so the two stay within 15 cores.
# The partition's global placement took the same time at 8 threads as
# at 4 and wrote the same database, so the flow lane stays at 4.
function_jobs=${CI_FUNCTION_JOBS:-11}
flow_cores=${CI_FLOW_CORES:-4}

# ----------------------------------------------------------------------
# Steps
# ----------------------------------------------------------------------

# Lanes print only while they hold the lock
say() {
    flock $log_dir/.print cat
}

# A step whose prerequisite did not pass is failed without being run
step() {
    local name=$1 need=$2
    shift 2
    local start=$SECONDS verdict=passed
    echo "=== $name" | say
    if [ "$need" != - ] && [ "$(cat $log_dir/$need.verdict 2>/dev/null)" != passed ]; then
        echo "not run, because $need did not pass" > $log_dir/$name.log
        verdict=FAILED
    elif ! "$@" > $log_dir/$name.log 2>&1; then
        verdict=FAILED
    fi
    echo $verdict > $log_dir/$name.verdict
    { echo "--- $name $verdict in $((SECONDS - start)) s"; tail -n 15 $log_dir/$name.log; } | say
}

# Waits for a step of the flow lane, or for that lane to end
await() {
    while [ ! -f $log_dir/$1.verdict ] && kill -0 $flow_pid 2>/dev/null; do
        sleep 5
    done
}

# ----------------------------------------------------------------------
# Flow lane
# ----------------------------------------------------------------------

flow_lane() {
    step place_port - make gp-link_port FLOW_CORES=$flow_cores

    # Each corner is a session of its own and writes only its own view
    step floorplan  place_port make check-floorplan FLOW_CORES=1 &
    step views_port place_port make -j 3 -O abstract-link_port ABSTRACT_FROM=3_3_place_gp FLOW_CORES=1
    wait
    step abstract   views_port make check-abstract

    # Below four cores the top's early run audits its two modes in turn
    step synth_top views_port make synth-link_cluster FLOW_CORES=1
    step early_top synth_top  signoff run signoff/link_cluster.toml --early build/link_cluster/synth.v -j 4
}

# ----------------------------------------------------------------------
# Function lane
# ----------------------------------------------------------------------

# The partition's early run and the latency check follow the function
# run here, so that the flow lane never needs more than its four cores
function_lane() {
    step xprop    - make check-xprop
    step function - signoff run signoff/link_cluster.toml --only lock,design,bench,coverage,mutants \
        -j $function_jobs

    await place_port
    step early_port place_port signoff run signoff/link_port.toml --early build/link_port/gp.odb -j 2

    await synth_top
    step latency synth_top make check-latency
}

# ----------------------------------------------------------------------
# Run and count
# ----------------------------------------------------------------------

flow_lane &
flow_pid=$!
function_lane &
wait

passed=0
failed=0
failures=()
for name in function xprop place_port early_port floorplan views_port abstract synth_top early_top latency; do
    if [ "$(cat $log_dir/$name.verdict 2>/dev/null)" = passed ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        failures+=("$name")
    fi
done

echo
echo "both lanes done in $SECONDS s"
[ $failed -eq 0 ] || echo "failed: ${failures[*]}"
echo "ci: $passed passed, $failed failed"
[ $failed -eq 0 ]
