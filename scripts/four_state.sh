#!/bin/sh
# four-state run from X: no control output of kpt_top may be unknown after reset
set -u
cd "$(dirname "$0")/.."
log=build/bench/four_state.log

tools/sim.sh "$log" +test=four_state "$@"
status=$?

if [ "$status" -ne 0 ] || grep -q "BENCH FAIL" "$log" || ! grep -q "^BENCH PASS$" "$log"; then
    grep -m 20 "BENCH FAIL" "$log"
    echo "four-state check failed (simulator exit $status, log $log)"
    exit 1
fi
echo "four-state check passed (log $log)"
