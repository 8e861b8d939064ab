#!/bin/sh
# BIST result map of the clean run and of the run with a stuck-at fault in every macro
set -u
cd "$(dirname "$0")/.."
clean_log=build/bench/bist_map_clean.log
fault_log=build/bench/bist_map_fault.log
clean_cycles=5653

# a clean run: bench passed, the expected cycle count, one full map, no macro failing
check_clean() {
    grep -q "^BENCH PASS$" "$1" || { echo "$1: the bench did not pass"; return 1; }
    cycles=$(awk '$1 == "FIGURE" && $2 == "bist_cycles" { print $3 }' "$1")
    [ "$cycles" = "$clean_cycles" ] || { echo "$1: BIST took ${cycles:-no} cycles, a clean run takes $clean_cycles"; return 1; }
    [ "$(grep -c "^BIST_MAP " "$1")" -eq 27 ] || { echo "$1: the map does not hold 27 result registers"; return 1; }
    failing=$(awk '$1 == "BIST_MAP" && $6 != "pass" && $6 != "absent"' "$1" | wc -l)
    [ "$failing" -eq 0 ] || { echo "$1: $failing macros do not pass"; return 1; }
    grep -q "^BIST_MAP .* pass " "$1" || { echo "$1: no macro passes"; return 1; }
}

# a fault run: bench passed, and every macro with a fault fails at the faulty address
check_faults() {
    grep -q "^BENCH PASS$" "$1" || { echo "$1: the bench did not pass"; return 1; }
    [ "$(grep -c "^BIST_FAULT " "$1")" -gt 0 ] || { echo "$1: no fault was injected"; return 1; }
    awk '$1 == "BIST_FAULT" { fault[$2] = $6 }
         $1 == "BIST_MAP" { result[$2] = $6; address[$2] = $7 }
         END {
             missed = 0
             for (register in fault) {
                 if (result[register] != "fail" || address[register] != fault[register]) {
                     print "register " register ": fault at " fault[register] ", map shows " result[register] " " address[register]
                     missed++
                 }
             }
             exit (missed != 0)
         }' "$1"
}

print_map() {
    awk '$1 == "FIGURE" && $2 == "bist_cycles" { print "BIST cycles " $3 }' "$1"
    printf "%-8s %-6s %-4s %-9s %-6s %s\n" register level lane memory result "first failing address"
    awk '$1 == "BIST_MAP" { printf "%-8s %-6s %-4s %-9s %-6s %s\n", $2, $3, $4, $5, $6, $7 }' "$1"
}

status=0
tools/sim.sh "$clean_log" +test=bist || { echo "simulator failed on the clean run (log $clean_log)"; status=1; }
tools/sim.sh "$fault_log" +test=bist_fault || { echo "simulator failed on the fault run (log $fault_log)"; status=1; }

echo "clean run"
print_map "$clean_log"
echo
echo "fault run"
grep "^BIST_FAULT " "$fault_log" | cut -d' ' -f2-
print_map "$fault_log"
echo

check_clean "$clean_log" || status=1
check_faults "$fault_log" || status=1

# the clean check must reject the fault run
if check_clean "$fault_log" >/dev/null; then
    echo "the clean check accepts the fault run"
    status=1
fi

if [ "$status" -ne 0 ]; then
    echo "BIST map check failed"
    exit 1
fi
echo "BIST map check passed (logs $clean_log, $fault_log)"
