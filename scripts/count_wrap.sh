#!/bin/sh
set -u
cd "$(dirname "$0")/.."
log=build/bench/count_wrap.log
list=tb/bench.f

# a failing case runs on a patched copy of the RTL
if [ -n "${COUNT_WRAP_PATCH:-}" ]; then
    copy=build/bench/count_wrap_rtl
    rm -rf "$copy"
    mkdir -p "$copy"
    cp -r rtl "$copy/"
    if ! patch -s -p1 -d "$copy" <"$COUNT_WRAP_PATCH"; then
        echo "patch $COUNT_WRAP_PATCH does not apply"
        exit 1
    fi
    list=$copy/bench.f
    sed "s|^rtl/|$copy/rtl/|" tb/bench.f >"$list"
fi

SIM_FILE_LIST=$list tools/sim.sh "$log" +test=timesync "$@"
status=$?

# a build without the preset skips the wrap and would pass
if [ "$status" -ne 0 ] || grep -q "BENCH FAIL" "$log" || ! grep -q "^BENCH PASS$" "$log" || ! grep -q "^count wrap: count set to" "$log"; then
    grep -m 20 "BENCH FAIL" "$log"
    echo "count wrap check failed (simulator exit $status, log $log)"
    exit 1
fi
grep "^count wrap:" "$log"
echo "count wrap check passed (log $log)"
