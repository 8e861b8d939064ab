#!/usr/bin/env bash
# holds the placed timing of each level to signoff/pending:
#   scripts/check_flow.sh [REPORT_DIR] [PENDING]
# a negative setup or hold figure fails unless a pending row names that level's
# slack check (LEVEL:slack or LEVEL:slack:setup*, LEVEL:slack:hold*)
set -uo pipefail
report_dir=${1:-build}
pending=${2:-signoff/pending}
status=0

listed() {
    local level=$1
    local kind=$2
    [ -f "$pending" ] && grep -Eq "^($level|\*):slack(:$kind[^ ]*)?[[:space:]]" "$pending"
}

for level in kpt_part kpt_top; do
    report=$report_dir/$level/placed_timing.rpt
    if [ ! -s "$report" ]; then
        echo "MISS $level: no placed timing report at $report"
        status=1
        continue
    fi
    for kind in setup hold; do
        key=$([ "$kind" = setup ] && echo wns || echo hold)
        value=$(awk -v key="$key" '$1 == key { print $2; exit }' "$report")
        if ! [[ "$value" =~ ^-?[0-9]+(\.[0-9]+)?$ ]]; then
            echo "MISS $level: no $key figure in $report"
            status=1
            continue
        fi
        if awk -v v="$value" 'BEGIN { exit !(v < 0) }'; then
            if listed "$level" "$kind"; then
                echo "pending $level $kind slack $value ns"
            else
                echo "MISS $level: $kind slack $value ns is negative and not listed in $pending"
                status=1
            fi
        else
            echo "ok $level $kind slack $value ns"
        fi
    done
done
exit $status
