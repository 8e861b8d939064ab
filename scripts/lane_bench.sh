#!/bin/bash
# lane core testbench: the three cases of tests/cases and the sweeps, four runs at a time
set -u
out=${LANE_DIR:-build/lane}
jobs=${LANE_JOBS:-4}
mkdir -p "$out"
python3 model/gen_cases.py --sweeps "$out/sweep" >/dev/null

{
  for name in lane_basic lane_edge lane_random lane_totals; do
    echo "tests/cases $name"
  done
  for folder in "$out"/sweep/lane_*; do
    echo "$out/sweep $(basename "$folder")"
  done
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
echo "lane bench: $total runs, status $status"
exit $status
