#!/usr/bin/env bash
# scan shift through every chain of a routed level, in the simulator
set -uo pipefail
cd "$(dirname "$0")/.."

level=${1:-}
case $level in
    kpt_part) chains=3 ;;
    kpt_top) chains=16 ;;
    *)
        echo "usage: scripts/scan_shift.sh kpt_part|kpt_top"
        exit 2
        ;;
esac

part_netlist=${SCAN_SHIFT_PART_NETLIST:-build/kpt_part/final.v}
part_table=${SCAN_SHIFT_PART_CHAINS:-build/kpt_part/scan_chains.tsv}
top_netlist=${SCAN_SHIFT_TOP_NETLIST:-build/kpt_top/final.v}
top_table=${SCAN_SHIFT_TOP_CHAINS:-build/kpt_top/scan_chains.tsv}
bad_case=${SCAN_SHIFT_CASE:-}
work=${SCAN_SHIFT_WORK:-build/scan_shift}/$level

fail() {
    echo "scan shift $level: $*" >&2
    exit 1
}

# inputs
inputs=(tb/kpt_tb_pkg.sv tb/models/*.v tb/scan/kpt_scan_tb.sv "$part_netlist" "$part_table")
if [ "$level" = kpt_top ]; then
    inputs+=("$top_netlist" "$top_table")
fi
for file in "${inputs[@]}"; do
    [ -s "$file" ] || fail "missing input $file"
done
if [ -n "$bad_case" ] && [ ! -d "$bad_case" ]; then
    fail "missing case folder $bad_case"
fi
rm -rf "$work"
mkdir -p "$work"

# chain lengths by scan_out bit, from the flow's chain table
# A table whose positions do not run 0, 1, 2, ... on every chain is refused.
chain_lengths() {
    awk -F'\t' '
        NR == 1 {
            if ($1 != "chain" || $3 != "scan_out" || $4 != "position" || $5 != "instance") {
                print "bad header in " FILENAME > "/dev/stderr"
                exit 1
            }
            next
        }
        {
            port = $3
            sub(/^scan_out\[/, "", port)
            sub(/\]$/, "", port)
            if (port !~ /^[0-9]+$/ || $4 != count[port] + 0) {
                print "bad row " NR " in " FILENAME > "/dev/stderr"
                exit 1
            }
            count[port]++
        }
        END {
            for (port in count) {
                print port "\t" count[port]
            }
        }
    ' "$1"
}

part_lengths=$(chain_lengths "$part_table") || fail "unreadable chain table $part_table"
declare -A length
while read -r port count; do
    [ "$port" -lt 3 ] || fail "$part_table names scan_out[$port], beyond the partition's three chains"
    if [ "$level" = kpt_part ]; then
        length[$port]=$count
    else
        for partition in 0 1 2 3; do
            length[$((3 * partition + port))]=$count
        done
    fi
done <<<"$part_lengths"

if [ "$level" = kpt_top ]; then
    top_lengths=$(chain_lengths "$top_table") || fail "unreadable chain table $top_table"
    while read -r port count; do
        [ "$port" -ge 12 ] && [ "$port" -lt 16 ] || fail "$top_table names scan_out[$port], outside the top's chains 12 to 15"
        length[$port]=$count
    done <<<"$top_lengths"
fi

# A bad case can change an expected length (adjust.tsv: level, scan_out,
# change) or tie a flop's scan input low in a copy of a netlist (cut.tsv:
# level, scan_out, position).
adjust=$bad_case/adjust.tsv
if [ -n "$bad_case" ] && [ -f "$adjust" ]; then
    while IFS=$'\t' read -r row_level port change; do
        [ "$row_level" = "$level" ] || continue
        port=${port#scan_out[}
        port=${port%]}
        [ -n "${length[$port]:-}" ] || fail "$adjust names scan_out[$port], which has no chain"
        length[$port]=$((length[$port] + change))
        echo "case: expected length of scan_out[$port] changed by $change"
    done < <(grep -v -e '^#' -e '^level' "$adjust")
fi

cut_netlist() {
    local netlist_level=$1
    local netlist=$2
    local table=$3
    local cut=$bad_case/cut.tsv
    local names=$work/$netlist_level.cut_names
    if [ -z "$bad_case" ] || [ ! -f "$cut" ] || ! grep -q "^$netlist_level"$'\t' "$cut"; then
        echo "$netlist"
        return
    fi

    # instances at the named positions, as the netlist spells them
    grep "^$netlist_level"$'\t' "$cut" | awk -F'\t' '
        NR == FNR {
            cut[$2 "\t" $3] = 1
            next
        }
        ($3 "\t" $4) in cut {
            name = $5
            gsub(/\\/, "", name)
            if (name !~ /^[A-Za-z_][A-Za-z0-9_$]*$/) {
                name = "\\" name
            }
            print name
        }
    ' - "$table" >"$names"
    [ -s "$names" ] || fail "no flop of $table matches $cut"

    awk -v out="$work/$netlist_level.cut.v" '
        NR == FNR {
            wanted[$0] = 1
            count++
            next
        }
        /^ sg13g2_/ {
            inside = ($2 in wanted)
            if (inside) {
                found++
            }
        }
        {
            if (inside && sub(/\.SCD\([^)]*\)/, ".SCD(1'"'"'b0)")) {
                tied++
            }
            print > out
            if ($0 ~ /\);$/) {
                inside = 0
            }
        }
        END {
            if (found != count || tied != count) {
                exit 1
            }
        }
    ' "$names" "$netlist" || fail "could not cut every link of $cut in $netlist"
    echo "case: scan input tied low at $(wc -l <"$names") flop(s) of $netlist_level" >&2
    echo "$work/$netlist_level.cut.v"
}

part_netlist=$(cut_netlist kpt_part "$part_netlist" "$part_table") || exit 1
if [ "$level" = kpt_top ]; then
    top_netlist=$(cut_netlist kpt_top "$top_netlist" "$top_table") || exit 1
fi

# the bench's length file
for ((port = 0; port < chains; port++)); do
    [ -n "${length[$port]:-}" ] || fail "no chain at scan_out[$port]"
    printf '%x\n' "${length[$port]}"
done >"$work/lengths.hex"

# the bench's file list
{
    if [ "$level" = kpt_top ]; then
        echo "+define+SCAN_TOP"
    fi
    echo "$PWD/tb/kpt_tb_pkg.sv"
    for model in tb/models/*.v; do
        echo "$PWD/$model"
    done
    realpath "$part_netlist"
    if [ "$level" = kpt_top ]; then
        realpath "$top_netlist"
    fi
    echo "$PWD/tb/scan/kpt_scan_tb.sv"
} >"$work/files.f"

# simulation
log=$work/sim.log
started=$SECONDS
timeout "${SCAN_SHIFT_TIMEOUT:-600}" tools/sim_netlist.sh "$log" "$work/files.f" kpt_scan_tb +lengths="$(realpath "$work/lengths.hex")"
status=$?
seconds=$((SECONDS - started))

sed -n 's/^SCAN //p' "$log"
if [ "$status" -ne 0 ] || grep -q "^SCAN FAIL" "$log" || ! grep -q "^SCAN PASS" "$log"; then
    grep -v "^SCAN " "$log" | tail -n 5
    fail "failed after $seconds s (simulator exit $status, log $log)"
fi
echo "scan shift $level: passed in $seconds s (log $log)"
