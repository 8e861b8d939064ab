#!/bin/sh
# tools/unit_sim.sh LOG FILE_LIST TOP [NAME=VALUE | +PLUSARG]...: a unit testbench in the four-state simulator, exit status of the simulator
# NAME=VALUE sets a parameter of TOP, the file list is read from the repository root
set -u
log=$1
list=$2
top=$3
shift 3
: "${PDK_ROOT:?the file lists name the kit's models through PDK_ROOT}"

for arg do
    shift
    case $arg in
        +*) set -- "$@" "$arg" ;;
        *=*) set -- "$@" -G "$arg" ;;
        *)
            echo "unit_sim.sh: $arg is neither a parameter nor a plusarg" >&2
            exit 2
            ;;
    esac
done

# Poppy flags its known fault 1455 on the lane core's R latch, a level block
# storing by <= beside the clock gate cell's output, when that block runs in
# compiled code. The link that compiles it is turned off.
export POPPY_OFF=link

mkdir -p "$(dirname "$log")"
poppy sim -f "$list" --top "$top" --threads 1 --build-threads 1 "$@" >"$log" 2>&1
