#!/usr/bin/env bash
# holds the flow's own results of each level to signoff/pending:
#   scripts/check_flow.sh [REPORT_DIR] [PENDING]
# Placed setup, routed setup and routed hold fail when negative, unless a
# pending row names that level's slack check (LEVEL:slack, LEVEL:slack:setup*,
# LEVEL:slack:hold*). A router rule violation always fails. Hold before the
# clock tree is printed only, since it is repaired after the tree.
set -uo pipefail
report_dir=${1:-build}
pending=${2:-signoff/pending}
status=0

listed() {
    local level=$1
    local kind=$2
    [ -f "$pending" ] && grep -Eq "^($level|\*):slack(:$kind[^ ]*)?[[:space:]]" "$pending"
}

figure() {
    local report=$1
    local key=$2
    local value
    value=$(awk -v key="$key" '$1 == key { print $2; exit }' "$report")
    if ! [[ "$value" =~ ^-?[0-9]+(\.[0-9]+)?$ ]]; then
        return 1
    fi
    echo "$value"
}

judge_slack() {
    local level=$1
    local stage=$2
    local kind=$3
    local value=$4
    if awk -v v="$value" 'BEGIN { exit !(v < 0) }'; then
        if listed "$level" "$kind"; then
            echo "pending $level $stage $kind slack $value ns"
        else
            echo "MISS $level: $stage $kind slack $value ns is negative and not listed in $pending"
            status=1
        fi
    else
        echo "ok $level $stage $kind slack $value ns"
    fi
}

for level in kpt_part kpt_top; do
    placed=$report_dir/$level/placed_timing.rpt
    routed=$report_dir/$level/routed_timing.rpt
    for report in "$placed" "$routed"; do
        if [ ! -s "$report" ]; then
            echo "MISS $level: no report at $report"
            status=1
        fi
    done

    if [ -s "$placed" ]; then
        if value=$(figure "$placed" wns); then
            judge_slack "$level" placed setup "$value"
        else
            echo "MISS $level: no wns figure in $placed"
            status=1
        fi
        if value=$(figure "$placed" hold); then
            echo "info $level placed hold slack $value ns, ideal clocks"
        else
            echo "MISS $level: no hold figure in $placed"
            status=1
        fi
    fi

    if [ -s "$routed" ]; then
        for key in wns hold; do
            kind=$([ "$key" = wns ] && echo setup || echo hold)
            if value=$(figure "$routed" "$key"); then
                judge_slack "$level" routed "$kind" "$value"
            else
                echo "MISS $level: no $key figure in $routed"
                status=1
            fi
        done
        if value=$(figure "$routed" drc); then
            if [ "$value" -ne 0 ]; then
                echo "MISS $level: $value router rule violations"
                status=1
            else
                echo "ok $level routed, no router rule violation"
            fi
        else
            echo "MISS $level: no drc figure in $routed"
            status=1
        fi
    fi
done
exit $status
