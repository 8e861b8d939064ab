#!/usr/bin/env bash
# both levels to GDS, a whole sign-off run at each level (the partition first)
# and the project's own checks, each counted; an own check that fails counts as
# pending when signoff/pending has a row under its key
set -uo pipefail
cd "$(dirname "$0")/.."

jobs=${SIGNOFF_JOBS:-8}
pending=signoff/pending
log_dir=build/signoff-run
mkdir -p "$log_dir"
passed=0
open=0
failed=0
failed_steps=()

count() {
    local name=$1
    local key=$2
    local status=$3
    if [ "$status" -eq 0 ]; then
        passed=$((passed + 1))
        echo "   pass"
    elif [ -n "$key" ] && grep -q "^$key[[:space:]]" "$pending"; then
        open=$((open + 1))
        echo "   pending under $key"
    else
        failed=$((failed + 1))
        failed_steps+=("$name")
        echo "   FAIL, last lines of $log_dir/$name.log:"
        tail -n 20 "$log_dir/$name.log" | sed 's/^/   | /'
    fi
}

step() {
    local name=$1
    local key=$2
    shift 2
    echo "== $name"
    "$@" >"$log_dir/$name.log" 2>&1
    count "$name" "$key" $?
}

# A whole run ends in PASS, or OPEN with every miss on the pending list.
# SIGNOFF_RECORD=1 renews the figures in runs/signoff.csv, to be committed.
# SIGNOFF_RELEASE=1 judges by the release bars, where nothing may be open.
signoff_level() {
    local level=$1
    local flags=()
    if [ "${SIGNOFF_RECORD:-0}" = 1 ]; then
        flags=(--record)
    elif [ "${SIGNOFF_RELEASE:-0}" = 1 ]; then
        flags=(--release)
    fi
    signoff run "signoff/$level.toml" -j "$jobs" --out "build/signoff/$level" "${flags[@]}"
}

# the flow runs at a fixed thread count, since its results follow the count
step route "" make flow route THREADS=8
step signoff-kpt_part "" signoff_level kpt_part
grep -h "^SIGNOFF" "$log_dir/signoff-kpt_part.log"
step signoff-kpt_top "" signoff_level kpt_top
grep -h "^SIGNOFF" "$log_dir/signoff-kpt_top.log"

step flow-report "" scripts/check_flow.sh build "$pending"
step flat-timing flat_timing scripts/flat_timing.sh
step sram-paths sram_path_slack scripts/sram_paths.sh
step scan-shift-kpt_part scan_shift scripts/scan_shift.sh kpt_part
step scan-shift-kpt_top scan_shift scripts/scan_shift.sh kpt_top
step four-state four_state scripts/four_state.sh
step count-wrap count_wrap scripts/count_wrap.sh
step targets-kpt_part routed_targets scripts/check_targets.sh kpt_part build/kpt_part/final.def
step targets-kpt_top routed_targets scripts/check_targets.sh kpt_top build/kpt_top/final.def
step bist-map bist_map scripts/bist_map.sh
step views "" make views THREADS=8
step scan-list "" make scan-list

echo
if [ "$failed" -gt 0 ]; then
    echo "failed steps: ${failed_steps[*]}"
fi
echo "$passed passed, $open pending, $failed failed"
[ "$failed" -eq 0 ]
