#!/bin/sh
# tools/sim.sh LOG PLUSARGS...: the testbench in the four-state simulator, exit status of the simulator
# SIM_FILE_LIST names another file list than tb/bench.f
set -u
log=$1
shift
cells=${PDK_ROOT:?}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p "$(dirname "$log")"
poppy sim -f "${SIM_FILE_LIST:-tb/bench.f}" -v "$cells/sg13g2_stdcell.v" -v "$cells/sg13g2_udp.v" --top kpt_tb --threads 1 "$@" +period_ns=8 >"$log" 2>&1
