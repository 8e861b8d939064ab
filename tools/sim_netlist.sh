#!/bin/sh
# tools/sim_netlist.sh LOG FILES TOP PLUSARGS...: a gate-level bench in the four-state simulator, exit status of the simulator
set -u
log=$1
files=$2
top=$3
shift 3
cells=${PDK_ROOT:?}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p "$(dirname "$log")"

# the cells run without their specify blocks, since the bench checks function alone
poppy sim -f "$files" -v "$cells/sg13g2_stdcell.v" -v "$cells/sg13g2_udp.v" --top "$top" \
    --threads "${SIM_THREADS:-4}" -nospecify "$@" >"$log" 2>&1
