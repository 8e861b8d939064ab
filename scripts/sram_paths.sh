#!/usr/bin/env bash
# slack of the functional memory paths in flat timing, in func at every
# corner; exits with 1 on a miss and with 2 when it cannot run
set -uo pipefail
cd "$(dirname "$0")/.."

out_dir=${SRAM_DIR:-build/sram_paths}
modes=func
corners=${FLAT_CORNERS:-slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C}
reports=sram
source scripts/flat_sessions.sh

echo "functional memory paths: partition from $part_dir, top from $top_dir${FLAT_EXTRA_SDC:+, with $FLAT_EXTRA_SDC}"
check_inputs || exit 2
run_sessions || exit 2

waived=0
if listed sram_path_slack; then
    waived=1
fi

# every memory instance of the netlists, with four copies of the partition
part_memories=$(grep -cE '^\s*RM_IHPSG13_\w+\s' "$part_dir/layout/final.v")
top_memories=$(grep -cE '^\s*RM_IHPSG13_\w+\s' "$top_dir/layout/final.v")
expected=$((4 * part_memories + top_memories))

files=()
for corner in $corners; do
    files+=("$out_dir/func/$corner/session.tsv")
done

# setup keeps the specification's 0.4 ns, hold must be met
awk -F '\t' -v waived="$waived" -v pending="$pending" -v expected="$expected" -v corner_count="$(echo $corners | wc -w)" '
function miss(text) {
    missed[++misses] = text
}
FNR == 1 {
    count = split(FILENAME, part, "/")
    corner = part[count - 1]
    corners[++corner_total] = corner
}
$1 == "memories" {
    found[corner] = $2
}
$1 == "sram" {
    memory = $2
    if (!(memory in cell)) {
        names[++memory_count] = memory
        cell[memory] = $3
    }
    limit = $5 == "setup" ? 0.4 : 0.0
    if ($6 == "untimed") {
        miss(sprintf("%s %s %s %s: no timed pin among %d", memory, $4, $5, corner, $7))
        next
    }
    key = corner SUBSEP $4 SUBSEP $5
    if (!(key in corner_worst) || $6 < corner_worst[key]) {
        corner_worst[key] = $6
    }
    key = memory SUBSEP $4 SUBSEP $5
    if (!(key in worst) || $6 < worst[key]) {
        worst[key] = $6
        where[key] = corner
        pin[key] = $7
    }
    if ($6 < limit) {
        text = sprintf("%s %s %s %s: %.3f ns at %s, limit %.1f", memory, $4, $5, corner, $6, $7, limit)
        if (waived) {
            listed[++listed_count] = text
        } else {
            miss(text)
        }
    }
}
END {
    for (i = 1; i <= corner_total; i++) {
        if (found[corners[i]] != expected || !expected) {
            miss(sprintf("%d memories timed at %s, %d in the netlists", found[corners[i]], corners[i], expected))
        }
    }
    printf "\nworst slack of all memories (ns); setup limit 0.4, hold limit 0\n"
    printf "%-16s %8s %8s %8s %8s\n", "corner", "in setup", "in hold", "out setup", "out hold"
    for (i = 1; i <= corner_total; i++) {
        c = corners[i]
        printf "%-16s %8.3f %8.3f %8.3f %8.3f\n", c, corner_worst[c, "inputs", "setup"], corner_worst[c, "inputs", "hold"], corner_worst[c, "read", "setup"], corner_worst[c, "read", "hold"]
    }
    printf "\nworst slack of each memory over %d corners (ns)\n", corner_count
    printf "%-50s %-8s %8s %8s %8s %8s  %s\n", "memory", "size", "in setup", "in hold", "out setup", "out hold", "worst setup at"
    for (i = 1; i <= memory_count; i++) {
        memory = names[i]
        size = cell[memory]
        sub(/^RM_IHPSG13_1P_/, "", size)
        sub(/_c2_bm_bist$/, "", size)
        input_setup = memory SUBSEP "inputs" SUBSEP "setup"
        read_setup = memory SUBSEP "read" SUBSEP "setup"
        first = worst[input_setup] < worst[read_setup] ? input_setup : read_setup
        printf "%-50s %-8s %8.3f %8.3f %8.3f %8.3f  %s %s\n", memory, size, worst[input_setup], worst[memory, "inputs", "hold"], worst[read_setup], worst[memory, "read", "hold"], where[first], pin[first]
    }
    if (listed_count) {
        printf "\n%d figures below the limit are listed as sram_path_slack in %s:\n", listed_count, pending
        for (i = 1; i <= listed_count; i++) {
            print "pending " listed[i]
        }
    }
    print ""
    for (i = 1; i <= misses; i++) {
        print "MISS " missed[i]
    }
    printf "sram_paths: %d misses\n", misses
    exit (misses > 0)
}
' "${files[@]}"
