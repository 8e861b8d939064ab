#!/bin/sh
# tools/lane_sim.sh LOG CASE_ROOT CASE: the lane core testbench in the four-state simulator
set -u
log=$1
mkdir -p "$(dirname "$log")"
poppy sim -f "${LANE_FILE_LIST:-tb/lane/lane.f}" --top kpt_lane_core_tb --threads 1 +cases="$2" +case="$3" >"$log" 2>&1
