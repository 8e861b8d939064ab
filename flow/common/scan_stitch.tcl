# stitch the scan chains by location after the first global placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc scan_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Orders flops in bands of the given height, alternating east and west
# within each band, from north to south or from south to north.
proc scan_serpentine {flops band downward} {
    set keyed {}
    foreach flop $flops {
        lassign [scan_center $flop] x y
        set row [expr {$y / $band}]
        if {$downward} {
            set row [expr {-$row}]
        }
        lappend keyed [list $row $x $flop]
    }
    set keyed [lsort -integer -index 1 $keyed]
    set keyed [lsort -integer -index 0 $keyed]
    set ordered {}
    set row_flops {}
    set current ""
    set eastward 1
    foreach entry [concat $keyed [list [list end 0 {}]]] {
        lassign $entry row x flop
        if {$row ne $current && $current ne ""} {
            if {!$eastward} {
                set row_flops [lreverse $row_flops]
            }
            lappend ordered {*}$row_flops
            set row_flops {}
            set eastward [expr {!$eastward}]
        }
        set current $row
        if {$flop ne ""} {
            lappend row_flops $flop
        }
    }
    return $ordered
}

proc scan_output_net {block flop} {
    set q [$flop findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$flop getName]_scan"]
        $q connect $net
    }
    return $net
}

# The clock port that reaches a flop's clock pin, through clock gates, or
# the cell that drives it otherwise (a clock mux).
proc scan_clock_source {flop} {
    set net [[$flop findITerm CLK] getNet]
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match sg13g2_slgcp_* [[$driver getMaster] getName]]} {
            return [expr {$driver eq "" ? "" : [$driver getName]}]
        }
        set net [[$driver findITerm CLK] getNet]
    }
    return ""
}

# A chain must end on a flop of the level's clock port, so that scan_out is
# timed in that clock's domain, and never on the first stage of a
# synchronizer.
proc scan_may_end {flop} {
    foreach pattern $::env(SCAN_NOT_LAST) {
        if {[string match $pattern [$flop getName]]} {
            return 0
        }
    }
    return [expr {[scan_clock_source $flop] eq "clk"}]
}

# scan flops, by the scan enable pin
set flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCE] ne "NULL" && [$inst findITerm SCD] ne "NULL"} {
        lappend flops $inst
    }
}
set chain_ports $::env(SCAN_CHAIN_PORTS)
set chain_count [llength $chain_ports]

# one column of the block for each chain, west to east
set by_x {}
foreach flop $flops {
    lappend by_x [list [lindex [scan_center $flop] 0] $flop]
}
set by_x [lsort -integer -index 0 $by_x]
set total [llength $by_x]
set band [expr {int(20 * $dbu)}]

set list_file [open $::env(RESULTS_DIR)/scan_chains.tsv w]
puts $list_file "chain\tscan_in\tscan_out\tposition\tinstance"

for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $total / $chain_count}]
    set last [expr {($chain + 1) * $total / $chain_count - 1}]
    set column {}
    foreach entry [lrange $by_x $first $last] {
        lappend column [lindex $entry 1]
    }

    # down the west half and back up the east half, so both ends lie north
    set half [expr {[llength $column] / 2}]
    set west [scan_serpentine [lrange $column 0 [expr {$half - 1}]] $band 1]
    set east [scan_serpentine [lrange $column $half end] $band 0]
    set order [concat $west $east]

    # a flop that may not end the chain trades places with the nearest one
    # before it that may
    set end [expr {[llength $order] - 1}]
    for {set index $end} {$index >= 0} {incr index -1} {
        if {[scan_may_end [lindex $order $index]]} {
            break
        }
    }
    if {$index < 0} {
        error "scan: no flop of chain $chain may end it"
    }
    if {$index != $end} {
        set keep [lindex $order $index]
        set order [lreplace $order $index $index]
        lappend order $keep
    }

    # scan_in to the first flop, each Q to the next SCD
    set port_index [lindex $chain_ports $chain]
    set scan_in [$block findBTerm "scan_in\[$port_index\]"]
    set scan_out [$block findBTerm "scan_out\[$port_index\]"]
    set in_net [$scan_in getNet]
    if {$in_net eq "NULL"} {
        set in_net [odb::dbNet_create $block "scan_in_$port_index"]
        $scan_in connect $in_net
    }
    set previous $in_net
    foreach flop $order {
        set scd [$flop findITerm SCD]
        if {[$scd getNet] ne "NULL"} {
            $scd disconnect
        }
        $scd connect $previous
        set previous [scan_output_net $block $flop]
    }

    # the last Q drives scan_out in place of the tie that the netlist holds
    set old_net [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    if {$old_net ne "NULL"} {
        set dead [list $old_net]
        while {[llength $dead] > 0} {
            set net [lindex $dead 0]
            set dead [lrange $dead 1 end]
            if {[llength [$net getBTerms]] > 0} {
                continue
            }
            set loads 0
            set drivers {}
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    lappend drivers [$iterm getInst]
                } else {
                    incr loads
                }
            }
            if {$loads > 0} {
                continue
            }
            foreach driver $drivers {
                foreach iterm [$driver getITerms] {
                    set input_net [$iterm getNet]
                    if {[$iterm isInputSignal] && $input_net ne "NULL"} {
                        $iterm disconnect
                        lappend dead $input_net
                    }
                }
                odb::dbInst_destroy $driver
            }
            odb::dbNet_destroy $net
        }
    }

    set position 0
    foreach flop $order {
        puts $list_file "$chain\tscan_in\[$port_index\]\tscan_out\[$port_index\]\t$position\t[$flop getName]"
        incr position
    }
    puts "scan chain $chain: scan_in\[$port_index\] to scan_out\[$port_index\], [llength $order] flops"
}
close $list_file
