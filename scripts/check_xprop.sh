#!/bin/bash
# ======================================================================
# check_xprop.sh    Four-state reset simulation of link_cluster
# ======================================================================

set -u

work=build/checks/xprop
damage=${XPROP_DAMAGE:-}

fail() {
    echo "FAIL  check-xprop  $1"
    exit 1
}

# RTL copy, damaged when a sed script is given
rm -rf $work
mkdir -p $work/rtl
cp rtl/*.v $work/rtl/ || fail "no RTL to copy"
if [ -n "$damage" ]; then
    [ -f "$damage" ] || fail "damage script $damage not found"
    sed -i -f "$damage" $work/rtl/*.v || fail "damage script $damage did not apply"
    diff -rq rtl $work/rtl > /dev/null && fail "damage script $damage changed nothing"
    echo "RTL damaged by $damage:"
    diff -r rtl $work/rtl | grep '^[<>]'
fi

# Build and run
iverilog -g2012 -o $work/xprop.vvp -s xprop_driver \
    tests/xprop_driver.v $work/rtl/*.v macros/*.v tb/cells/ICGx1_ASAP7_75t_R.v \
    > $work/build.log 2>&1 || { tail -20 $work/build.log; fail "iverilog failed, log $work/build.log"; }
timeout 300 vvp -n $work/xprop.vvp > $work/run.log 2>&1
status=$?
grep -E '^(unknown|activity|XPROP)' $work/run.log
[ $status -eq 0 ] || fail "vvp exited with $status, log $work/run.log"

# The verdict is the driver's own last line
verdict=$(grep -E '^XPROP (PASS|FAIL)' $work/run.log | tail -1)
case "$verdict" in
    "XPROP PASS"*) echo "PASS  check-xprop  ${verdict#XPROP PASS  }" ;;
    "XPROP FAIL"*) fail "${verdict#XPROP FAIL  }" ;;
    *)             fail "no verdict from the driver, log $work/run.log" ;;
esac
