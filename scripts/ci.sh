#!/usr/bin/env bash
# steps of continuous integration; each step is run and counted, and the run
# fails if any step fails
set -uo pipefail
cd "$(dirname "$0")/.."

jobs=${CI_JOBS:-8}
log_dir=build/ci
mkdir -p "$log_dir"
passed=0
failed=0
failed_steps=()

step() {
    local name=$1
    shift
    local started=$SECONDS
    echo "== $name"
    if "$@" >"$log_dir/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "   pass ($((SECONDS - started)) s)"
    else
        failed=$((failed + 1))
        failed_steps+=("$name")
        echo "   FAIL ($((SECONDS - started)) s), last lines of $log_dir/$name.log:"
        tail -n 30 "$log_dir/$name.log" | sed 's/^/   | /'
    fi
}

signoff_only() {
    local level=$1
    local checks=$2
    signoff run "signoff/$level.toml" -j "$jobs" --only "$checks" --out "build/signoff-ci/$level-${checks//,/-}"
}

signoff_early() {
    local level=$1
    signoff run "signoff/$level.toml" -j "$jobs" --early "build/$level/placed.def" --out "build/signoff-ci/$level.early"
}

# a check of the project's own must fail on its bad case
expect_failure() {
    if "$@"; then
        echo "the bad case passed"
        return 1
    fi
    return 0
}

# the placed partition edited by a sed script must miss the plan
edited_partition_fails() {
    local case=$1
    local def=build/ci/kpt_part_$(basename "$case" .sed).def
    sed -f "$case" build/kpt_part/placed.def > "$def"
    if cmp -s "$def" build/kpt_part/placed.def; then
        echo "the bad case changed nothing in the placed DEF"
        return 1
    fi
    expect_failure scripts/check_targets.sh kpt_part "$def"
}

step lock signoff lock
step function-kpt_part signoff_only kpt_part lock,design,bench
step function-kpt_top signoff_only kpt_top lock,design,bench
step coverage-mutants-kpt_top signoff_only kpt_top coverage,mutants
step four-state scripts/four_state.sh
step four-state-bad-case expect_failure scripts/four_state.sh +no_reset
step count-wrap scripts/count_wrap.sh
step count-wrap-bad-top expect_failure env COUNT_WRAP_PATCH=tests/cases/count_wrap/top_count_bit23_stuck.patch scripts/count_wrap.sh
step count-wrap-bad-partition expect_failure env COUNT_WRAP_PATCH=tests/cases/count_wrap/partition_count_saturates.patch scripts/count_wrap.sh
step unit-bench make unit-bench
step unit-bench-bad-case expect_failure env UNIT_DIR=build/unit-bad UNIT_PATCH=tests/cases/unit_bench/host_wait_from_request.patch scripts/unit_bench.sh
step lane-bench make lane-bench
step lane-bench-bad-case expect_failure env LANE_DIR=build/lane-bad LANE_PATCH=tests/cases/lane_bench/product_off_by_one.patch scripts/lane_bench.sh
step flow make flow route THREADS=8
step early-kpt_part signoff_early kpt_part
step early-kpt_top signoff_early kpt_top
step targets make check-targets
step targets-bad-case expect_failure env CHECK_CONFIG=tests/cases/check_targets/kpt_part_top_layer.mk scripts/check_targets.sh kpt_part
step targets-orientation-bad-case edited_partition_fails tests/cases/check_targets/kpt_part_memory_turned.sed
step targets-grid-bad-case edited_partition_fails tests/cases/check_targets/kpt_part_no_metal5_stripes.sed
step flow-report make check-flow
step flow-report-bad-case expect_failure scripts/check_flow.sh tests/cases/check_flow tests/cases/check_flow/pending
step scan-shift make scan-shift
step scan-shift-bad-case expect_failure env SCAN_SHIFT_CASE=tests/cases/scan_shift/broken_link scripts/scan_shift.sh kpt_part
step equivalence make equivalence

echo
if [ "$failed" -gt 0 ]; then
    echo "failed steps: ${failed_steps[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
