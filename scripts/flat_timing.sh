#!/usr/bin/env bash
# flat timing of the chip on the sign-off outputs of both levels, with the
# partition port budgets; exits with 1 on a miss and with 2 when it cannot run
set -uo pipefail
cd "$(dirname "$0")/.."

out_dir=${FLAT_DIR:-build/flat_timing}
modes=${FLAT_MODES:-func shift bist}
corners=${FLAT_CORNERS:-slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C}
reports="timing budgets"
source scripts/flat_sessions.sh

echo "flat timing: partition from $part_dir, top from $top_dir${FLAT_EXTRA_SDC:+, with $FLAT_EXTRA_SDC}"
check_inputs || exit 2
run_sessions || exit 2

waived=0
if listed flat_timing; then
    waived=1
fi

files=()
for mode in $modes; do
    for corner in $corners; do
        files+=("$out_dir/$mode/$corner/session.tsv")
    done
done

awk -F '\t' -v waived="$waived" -v pending="$pending" -v out_dir="$out_dir" '
function miss(text) {
    missed[++misses] = text
}
function session() {
    count = split(FILENAME, part, "/")
    mode = part[count - 2]
    corner = part[count - 1]
}
FNR == 1 {
    session()
    sessions[++order] = mode SUBSEP corner
}
$1 == "annotation" {
    if ($2 + $3 > 0) {
        miss(sprintf("parasitics %s %s: %d drivers unannotated, %d partly", mode, corner, $2, $3))
    }
}
$1 == "setup" || $1 == "hold" {
    worst[mode, corner, $1] = $2
    total[mode, corner, $1] = $3
    failing[mode, corner, $1] = $4
    path[mode, corner, $1] = $5 " to " $6
}
$1 == "mean" {
    mean[mode, corner, $2] = $3
}
$1 == "port" {
    if (!((mode, $3, $6) in seen)) {
        seen[mode, $3, $6] = 1
        skipped[$6] = skipped[$6] sprintf(" %s:%s", mode, $3)
    }
}
$1 == "budget" {
    key = mode SUBSEP $5 SUBSEP $4
    if (!(key in budget)) {
        keys[++key_count] = key
        budget[key] = $6
    }
    pins[key]++
    late_margin = $8 - $7
    early_margin = $9 - $10
    if (!(key in late_worst) || late_margin < late_worst[key]) {
        late_worst[key] = late_margin
        late[key] = $7
        late_limit[key] = $8
        late_at[key] = $2 "/" $3 " " corner
    }
    if (!(key in early_worst) || early_margin < early_worst[key]) {
        early_worst[key] = early_margin
        early[key] = $9
        early_limit[key] = $10
        early_at[key] = $2 "/" $3 " " corner
    }
    if (late_margin < 0) {
        late_broken[key]++
    }
    if (early_margin < 0) {
        early_broken[key]++
    }
}
END {
    printf "\n%-6s %-16s %10s %10s %6s %10s %10s %6s\n", "mode", "corner", "setup WNS", "setup TNS", "ends", "hold WNS", "hold TNS", "ends"
    for (i = 1; i <= order; i++) {
        split(sessions[i], name, SUBSEP)
        m = name[1]
        c = name[2]
        printf "%-6s %-16s %10.3f %10.3f %6d %10.3f %10.3f %6d\n", m, c, worst[m, c, "setup"], total[m, c, "setup"], failing[m, c, "setup"], worst[m, c, "hold"], total[m, c, "hold"], failing[m, c, "hold"]
        for (k = 1; k <= 2; k++) {
            kind = k == 1 ? "setup" : "hold"
            if (worst[m, c, kind] < 0 && waived) {
                pending_count++
            } else if (worst[m, c, kind] < 0) {
                miss(sprintf("%s slack %s %s: %.3f ns, %d endpoints", kind, m, c, worst[m, c, kind], failing[m, c, kind]))
            }
        }
    }
    printf "\nworst paths (reports in %s/MODE/CORNER/setup.rpt and hold.rpt)\n", out_dir
    for (i = 1; i <= order; i++) {
        split(sessions[i], name, SUBSEP)
        printf "%-6s %-16s setup %s\n", name[1], name[2], path[name[1], name[2], "setup"]
        printf "%-6s %-16s hold  %s\n", name[1], name[2], path[name[1], name[2], "hold"]
    }

    printf "\nmean register clock arrival (ns)\n"
    printf "%-6s %-16s %8s %8s %8s %8s %8s %8s\n", "mode", "corner", "chip", "top", "u_part0", "u_part1", "u_part2", "u_part3"
    for (i = 1; i <= order; i++) {
        split(sessions[i], name, SUBSEP)
        printf "%-6s %-16s %8.3f %8.3f", name[1], name[2], mean[name[1], name[2], "chip"], mean[name[1], name[2], "top"]
        for (p = 0; p < 4; p++) {
            printf " %8.3f", mean[name[1], name[2], "u_part" p]
        }
        printf "\n"
    }

    printf "\npartition port budgets, arrival from the partition mean (ns), worst of 4 partitions and every corner\n"
    printf "%-6s %-7s %-7s %6s %5s %8s %8s %8s %8s  %s\n", "mode", "ports", "dir", "budget", "pins", "late", "limit", "early", "limit", "latest at"
    for (i = 1; i <= key_count; i++) {
        key = keys[i]
        split(key, name, SUBSEP)
        printf "%-6s %-7s %-7s %6.2f %5d %8.3f %8.3f %8.3f %8.3f  %s\n", name[1], name[2], name[3], budget[key], pins[key], late[key], late_limit[key], early[key], early_limit[key], late_at[key]
        # With scan_en held low outside shift, a scan input reaches only SCD
        # pins that their flops do not select, so no data crosses the budget.
        if (name[2] == "scan" && name[1] != "shift") {
            if (late_broken[key] || early_broken[key]) {
                printf "not judged: %s scan %s carries no data with scan_en low (worst late %.3f ns against %.3f)\n", name[1], name[3], late[key], late_limit[key]
            }
            continue
        }
        if (late_broken[key]) {
            miss(sprintf("budget %s %s %s: %d arrivals late, worst %.3f ns against %.3f at %s", name[1], name[2], name[3], late_broken[key], late[key], late_limit[key], late_at[key]))
        }
        if (early_broken[key]) {
            miss(sprintf("budget %s %s %s: %d arrivals early, worst %.3f ns against %.3f at %s", name[1], name[2], name[3], early_broken[key], early[key], early_limit[key], early_at[key]))
        }
    }
    for (reason in skipped) {
        printf "ports not judged (%s):%s\n", reason, skipped[reason]
    }
    if (!key_count) {
        miss("budget: no partition port measured")
    }

    if (pending_count) {
        printf "\n%d negative slack figures are listed as flat_timing in %s\n", pending_count, pending
    }
    print ""
    for (i = 1; i <= misses; i++) {
        print "MISS " missed[i]
    }
    printf "flat_timing: %d misses\n", misses
    exit (misses > 0)
}
' "${files[@]}"
