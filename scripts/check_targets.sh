#!/bin/sh
# usage: scripts/check_targets.sh LEVEL [DEF]
set -e
cd "$(dirname "$0")/.."
level=${1:?usage: scripts/check_targets.sh kpt_part|kpt_top [DEF]}
platform=${PLATFORM_DIR:-$FLOW_HOME/platforms/ihp-sg13g2}

lefs="$platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef"
case $level in
kpt_part)
    memories="RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist"
    ;;
kpt_top)
    memories="RM_IHPSG13_1P_512x64_c2_bm_bist"
    lefs="$lefs ${PARTITION_LEF:-build/kpt_part/kpt_part.lef}"
    ;;
*)
    echo "check_targets: unknown level $level" >&2
    exit 2
    ;;
esac
for memory in $memories; do
    lefs="$lefs $platform/lef/$memory.lef"
done

export CHECK_LEVEL=$level
export CHECK_DEF=${2:-build/$level/placed.def}
export CHECK_CONFIG=${CHECK_CONFIG:-flow/$level/config.mk}
export CHECK_CHAINS=${CHECK_CHAINS:-build/$level/scan_chains.tsv}
export CHECK_PENDING=${CHECK_PENDING:-signoff/pending}
export CHECK_LEFS=${CHECK_LEFS:-$lefs}
exec timeout 1800 openroad -no_splash -exit scripts/check_targets.tcl
