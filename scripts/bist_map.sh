#!/usr/bin/env bash
# BIST result map of the clean run and of the run with a stuck-at fault in every macro
set -u
cd "$(dirname "$0")/.."
clean_log=build/bench/bist_map_clean.log
fault_log=build/bench/bist_map_fault.log
clean_cycles=5653
map_doc=${BIST_MAP_DOC:-doc/interface.rst}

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

# rows of a list-table in a document, by its caption, one tab-separated line a row
table_rows() {
    awk -v caption="$1" '
        function flush() {
            if (row != "") {
                print row
            }
            row = ""
        }
        $0 ~ /^[.][.] list-table::/ {
            flush()
            inside = (substr($0, index($0, "::") + 3) == caption)
            header = 1
            next
        }
        inside && /^   [*] - / {
            flush()
            if (header) {
                header = 0
                skip = 1
            } else {
                skip = 0
            }
            if (!skip) {
                row = substr($0, 8)
            }
            next
        }
        inside && /^     - / {
            if (!skip) {
                row = row "\t" substr($0, 8)
            }
            next
        }
        inside && /^[^ ]/ {
            flush()
            inside = 0
        }
        END {
            flush()
        }
    ' "$2" | sed 's/``//g'
}

# the documented register map against the bench: every macro the bench reports
# at the documented address, level, lane and memory, and the register
# addresses and status bits that the bench uses
# A build with fewer lanes than the map lists (LANES = 1) must report the rows
# of the other lanes absent.
check_table() {
    local doc=$1
    local log=$2
    local rows lanes
    rows=$(table_rows "BIST result registers" "$doc")
    [ -n "$rows" ] || { echo "$doc: no table BIST result registers"; return 1; }
    lanes=$(sed -n 's/^ *localparam int LANES = \([0-9]*\);.*/\1/p' rtl/kpt_pkg.sv)
    [ -n "$lanes" ] || { echo "rtl/kpt_pkg.sv: no LANES"; return 1; }
    awk -F'\t' -v lanes="$lanes" '
        NR == FNR {
            if (NF != 6) {
                print "unreadable row in the documented map: " $0
                bad++
                next
            }
            address = tolower($1)
            sub(/^0x/, "", address)
            instance = $3
            sub(/^u_/, "", instance)
            lane = $4 == "none" ? "-" : $4
            documented[address] = instance " " lane " " $5
            next
        }
        $1 == "BIST_MAP" && $6 != "absent" {
            seen[$2] = 1
            if (!($2 in documented)) {
                print "register " $2 " (" $3 " lane " $4 " " $5 ") is not in the documented map"
                bad++
            } else if (documented[$2] != $3 " " $4 " " $5) {
                print "register " $2 ": documented as " documented[$2] ", the bench reports " $3 " " $4 " " $5
                bad++
            }
        }
        $1 == "BIST_MAP" && $6 == "absent" && ($2 in documented) {
            split(documented[$2], field, " ")
            if (field[2] != "-" && field[2] + 0 >= lanes) {
                seen[$2] = 1
            } else {
                print "register " $2 " is documented, but the bench finds no macro there"
                bad++
            }
        }
        END {
            for (address in documented) {
                if (!(address in seen)) {
                    print "register " address " is documented, but the bench did not report it"
                    bad++
                }
            }
            exit (bad != 0)
        }
    ' <(echo "$rows") <(sed 's/  */\t/g' "$log") || return 1

    # register addresses and status bits of the bench package
    local package=tb/kpt_tb_pkg.sv
    local name value documented
    for name in STATUS BIST_CTRL BIST_CYCLES BIST_RESULT; do
        value=$(sed -n "s/.*localparam logic \[15:0\] REG_$name = 16'h\([0-9A-Fa-f]*\);.*/\1/p" "$package")
        documented=$(table_rows "Top registers" "$doc" | awk -F'\t' -v name="$name" '$2 == name { a = tolower($1); sub(/^0x/, "", a); sub(/ .*/, "", a); print a }')
        [ -n "$value" ] && [ "${value,,}" = "$documented" ] \
            || { echo "$name: documented at ${documented:-no address}, the bench uses ${value:-no address}"; return 1; }
    done
    for name in "BIST busy:BIST_BUSY" "BIST done:BIST_DONE" "BIST fail:BIST_FAIL"; do
        value=$(sed -n "s/.*localparam int STATUS_${name#*:} = \([0-9]*\);.*/\1/p" "$package")
        documented=$(table_rows "STATUS bits" "$doc" | awk -F'\t' -v name="${name%%:*}" '$2 == name { print $1 }')
        [ -n "$value" ] && [ "$value" = "$documented" ] \
            || { echo "STATUS ${name%%:*}: documented as bit ${documented:-none}, the bench uses ${value:-none}"; return 1; }
    done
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
check_table "$map_doc" "$clean_log" || { echo "the map in $map_doc does not match the bench"; status=1; }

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
