#!/bin/bash
# lane core testbench: the cases of tests/cases and the sweeps, four runs at a time
set -u
out=${LANE_DIR:-build/lane}
jobs=${LANE_JOBS:-4}
rm -rf "$out/log"
mkdir -p "$out"

# a failing case runs on a patched copy of the RTL, without the sweeps
sweeps=1
if [ -n "${LANE_PATCH:-}" ]; then
    copy=$out/patched
    rm -rf "$copy"
    mkdir -p "$copy"
    cp -r rtl "$copy/"
    if ! patch -s -p1 -d "$copy" <"$LANE_PATCH"; then
        echo "patch $LANE_PATCH does not apply"
        exit 1
    fi
    sed "s|^rtl/|$copy/rtl/|" tb/lane/lane.f >"$copy/lane.f"
    export LANE_FILE_LIST=$copy/lane.f
    sweeps=0
fi

{
  for name in lane_basic lane_edge lane_random lane_totals lane_steps; do
    echo "tests/cases $name"
  done
  if [ "$sweeps" = 1 ]; then
    python3 model/gen_cases.py --sweeps "$out/sweep" >/dev/null
    for folder in "$out"/sweep/lane_*; do
      echo "$out/sweep $(basename "$folder")"
    done
  fi
} | xargs -P "$jobs" -L 1 sh -c 'tools/lane_sim.sh "'"$out"'/log/$1.log" "$0" "$1"'

status=0
total=0
for log in "$out"/log/*.log; do
  total=$((total + 1))
  if ! grep -q '^BENCH PASS' "$log" || grep -q 'ERROR' "$log"; then
    echo "FAIL $(basename "$log" .log)"
    status=1
  fi
done
if [ "$total" -eq 0 ]; then
  echo "lane bench: no run"
  status=1
fi
echo "lane bench: $total runs, status $status"
exit $status
