#!/bin/bash
# unit testbenches of the top and the partition, four runs at a time; a run
# passes on its own pass line with the simulator's exit status 0
set -u
cd "$(dirname "$0")/.."
out=${UNIT_DIR:-build/unit}
jobs=${UNIT_JOBS:-4}
rm -rf "$out/log"
mkdir -p "$out/log"

# a bad case runs on a patched copy of the RTL
lists=
if [ -n "${UNIT_PATCH:-}" ]; then
    copy=$out/patched
    rm -rf "$copy"
    mkdir -p "$copy/tb/top" "$copy/tb/part"
    cp -r rtl "$copy/"
    if ! patch -s -p1 -d "$copy" <"$UNIT_PATCH"; then
        echo "patch $UNIT_PATCH does not apply"
        exit 1
    fi
    for list in tb/top/*.f tb/part/part.f; do
        sed "s|^rtl/|$copy/rtl/|" "$list" >"$copy/$list"
    done
    lists=$copy/
fi

# name, file list, top, then parameters and plusargs
runs() {
    echo "bridge ${lists}tb/top/bridge.f kpt_bridge_tb"
    echo "event_buffer ${lists}tb/top/event_buffer.f kpt_event_buffer_tb"
    echo "summed_spectrum ${lists}tb/top/summed_spectrum.f kpt_summed_spectrum_tb"
    echo "top_unit ${lists}tb/top/top_unit.f kpt_top_unit_tb"
    for depth in 64 256 512; do
        echo "sram_$depth ${lists}tb/part/part.f kpt_sram_tb DEPTH=$depth"
    done
    for n in 1 2 3 4; do
        echo "merge_$n ${lists}tb/part/part.f kpt_merge_tb N=$n"
    done
    for lanes in 1 2 3; do
        echo "part_$lanes ${lists}tb/part/part.f kpt_part_tb LANES=$lanes"
        for fraction in 0 1 2; do
            echo "drain_${lanes}_$fraction ${lists}tb/part/part.f kpt_drain_tb LANES=$lanes +fraction=$fraction"
        done
    done
}

runs | xargs -P "$jobs" -L 1 sh -c '
    log=$1/$2.log
    shift 2
    started=$(date +%s)
    tools/unit_sim.sh "$log" "$@"
    echo "$? $(($(date +%s) - started))" >"${log%.log}.status"
' run "$out/log"

failed=0
total=0
while read -r name _; do
    total=$((total + 1))
    log=$out/log/$name.log
    read -r status seconds 2>/dev/null <"$out/log/$name.status" || status=missing
    if [ "$status" != 0 ]; then
        echo "FAIL $name: simulator exit $status, log $log"
        grep -m 5 -E 'ERROR|FAIL' "$log"
        failed=$((failed + 1))
    elif ! grep -q -E '^(BENCH PASS$|PASS )' "$log" || grep -q -E '^(BENCH FAIL|FAIL )' "$log"; then
        echo "FAIL $name: no pass line, log $log"
        failed=$((failed + 1))
    else
        echo "pass $name ($seconds s)"
    fi
done < <(runs)

echo "unit bench: $total runs, $failed failed"
[ "$failed" -eq 0 ]
