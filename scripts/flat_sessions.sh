# sourced by flat_timing.sh and sram_paths.sh, which set modes, corners,
# reports and out_dir

part_dir=${PART_SIGNOFF_DIR:-build/signoff/kpt_part}
top_dir=${TOP_SIGNOFF_DIR:-build/signoff/kpt_top}
pending=${FLAT_PENDING:-signoff/pending}
jobs=${FLAT_JOBS:-4}
timeout=${FLAT_TIMEOUT:-1800}
library_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2/lib

# a key without a colon in the pending list
listed() {
    [ -f "$pending" ] && awk -v key="$1" '$1 == key { found = 1 } END { exit !found }' "$pending"
}

need() {
    local file
    for file in "$@"; do
        if [ ! -s "$file" ]; then
            echo "ERROR missing input $file"
            return 1
        fi
    done
}

# the memories have no -40 C view, so the fast corner takes their -55 C one
memory_corner() {
    case $1 in
        fast_1p32V_m40C) echo fast_1p32V_m55C ;;
        *) echo "$1" ;;
    esac
}

liberty() {
    local corner=$1
    local memory
    echo "$library_dir/sg13g2_stdcell_$corner.lib"
    for memory in $(grep -ohE '\bRM_IHPSG13_[A-Za-z0-9_]+\b' "$part_dir/layout/final.v" "$top_dir/layout/final.v" | sort -u); do
        echo "$library_dir/${memory}_$(memory_corner "$corner").lib"
    done
}

check_inputs() {
    local corner
    need "$part_dir/layout/final.v" "$top_dir/layout/final.v" constraints/kpt_top.sdc || return 1
    for corner in $corners; do
        need "$part_dir/parasitics/$corner.spef" "$top_dir/parasitics/$corner.spef" $(liberty "$corner") || return 1
    done
}

run_session() {
    local mode=$1
    local corner=$2
    local dir=$out_dir/$mode/$corner
    rm -rf "$dir"
    mkdir -p "$dir"
    SIGNOFF_MODE=$mode \
    FLAT_OUT=$dir \
    FLAT_REPORTS=$reports \
    FLAT_LIBERTY="$(liberty "$corner" | tr '\n' ' ')" \
    FLAT_PART_NETLIST=$part_dir/layout/final.v \
    FLAT_TOP_NETLIST=$top_dir/layout/final.v \
    FLAT_PART_SPEF=$part_dir/parasitics/$corner.spef \
    FLAT_TOP_SPEF=$top_dir/parasitics/$corner.spef \
    FLAT_SDC=constraints/kpt_top.sdc \
        timeout "$timeout" sta -no_splash -threads 1 -exit scripts/flat_timing.tcl > "$dir/session.log" 2>&1
    echo $? > "$dir/status"
}

session_problems() {
    local dir=$1
    local status
    status=$(cat "$dir/status" 2>/dev/null)
    if [ "$status" = 124 ]; then
        echo "timed out after $timeout s"
    elif [ "$status" != 0 ]; then
        echo "timer exited with ${status:-no status}"
    fi
    grep -E '^(Error|Warning)' "$dir/session.log" | head -5
    if ! grep -q '^done$' "$dir/session.tsv" 2>/dev/null; then
        echo "no complete results in $dir/session.tsv"
    fi
}

run_sessions() {
    local mode corner dir problems
    local started=$SECONDS
    local failed=0
    for mode in $modes; do
        for corner in $corners; do
            while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
                wait -n
            done
            run_session "$mode" "$corner" &
        done
    done
    wait
    for mode in $modes; do
        for corner in $corners; do
            dir=$out_dir/$mode/$corner
            problems=$(session_problems "$dir")
            if [ -n "$problems" ]; then
                echo "ERROR session $mode $corner, see $dir/session.log:"
                echo "$problems" | sed 's/^/    /'
                failed=1
            fi
        done
    done
    echo "sessions: $(echo $modes | wc -w) modes x $(echo $corners | wc -w) corners in $((SECONDS - started)) s, $jobs at a time"
    return $failed
}
