set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc port_names {pattern} {
    set names {}
    foreach port [get_ports $pattern] {
        lappend names [get_full_name $port]
    }
    return $names
}

proc span {low high} {
    return "[format %.2f $low]-[format %.2f $high]"
}

set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "kpt_part"} {
        lappend partitions [$inst getName]
    }
}
set partitions [lsort -dictionary $partitions]

# samples below their own partition
set index 0
foreach name $partitions {
    set box [[$block findInst $name] getBBox]
    set_io_pin_constraint -pin_names [port_names sample${index}_*] \
        -region bottom:[span [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
    incr index
}

# raw bus, clock and reset in the channel between u_part1 and u_part2
set west [[$block findInst [lindex $partitions 1]] getBBox]
set east [[$block findInst [lindex $partitions 2]] getBBox]
set centre [expr {([$west xMax] + [$east xMin]) / 2.0 / $dbu}]
set_io_pin_constraint -pin_names [concat [port_names raw_in*] [port_names {clk rst_n}]] \
    -region bottom:[span [expr {$centre - 40.0}] [expr {$centre + 40.0}]]

# events and raw_out to the north, above the same channel
set_io_pin_constraint -pin_names [concat [port_names raw_out*] [port_names event_*]] \
    -region top:[span [expr {$centre - 110.0}] [expr {$centre + 110.0}]]

# time sync west, register port and scan east, beside the band
set band_bottom [expr {double([[[$block findInst [lindex $partitions 0]] getBBox] yMax]) / $dbu}]
set band_top [expr {double([[$block getDieArea] yMax]) / $dbu}]
set_io_pin_constraint -pin_names [port_names time_sync] -region left:[span $band_bottom $band_top]
set_io_pin_constraint -pin_names [concat [port_names reg_*] [port_names {ctrl_clk ctrl_rst_n}] [port_names scan_*]] \
    -region right:[span $band_bottom $band_top]
