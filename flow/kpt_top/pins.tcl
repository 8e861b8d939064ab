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

# pins at an even pitch along one edge, alternating between its two layers
proc spread_pins {names side low high} {
    set die [[ord::get_db_block] getDieArea]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    if {$side in {left right}} {
        set layers {Metal3 Metal5}
    } else {
        set layers {Metal2 Metal4}
    }
    set pitch [expr {($high - $low) / [llength $names]}]
    set index 0
    foreach name $names {
        set along [expr {$low + ($index + 0.5) * $pitch}]
        switch $side {
            bottom {set location [list $along [expr {double([$die yMin]) / $dbu}]]}
            right {set location [list [expr {double([$die xMax]) / $dbu}] $along]}
        }
        place_pin -pin_name $name -layer [lindex $layers [expr {$index % 2}]] -location $location -force_to_die_boundary
        incr index
    }
    puts "pins: [llength $names] on the $side edge from [format %.2f $low] to [format %.2f $high] um, [format %.2f $pitch] um apart"
}

set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "kpt_part"} {
        lappend partitions [$inst getName]
    }
}
set partitions [lsort -dictionary $partitions]

# samples below their own partition's sample pins
set sample_window 60.0
set index 0
foreach name $partitions {
    set inst [$block findInst $name]
    set pin_left ""
    set pin_right ""
    foreach iterm [$inst getITerms] {
        if {![string match sample_* [[$iterm getMTerm] getName]]} {
            continue
        }
        set x [expr {[[$iterm getBBox] xMin] + [[$iterm getBBox] dx] / 2}]
        if {$pin_left eq "" || $x < $pin_left} {
            set pin_left $x
        }
        if {$pin_right eq "" || $x > $pin_right} {
            set pin_right $x
        }
    }
    set middle [expr {($pin_left + $pin_right) / 2.0 / $dbu}]
    set_io_pin_constraint -pin_names [port_names sample${index}_*] \
        -region bottom:[span [expr {$middle - $sample_window / 2 + 5}] [expr {$middle + $sample_window / 2 - 5}]]
    incr index
}

# raw bus, clock and reset in the channel between u_part1 and u_part2
# The raw bus's pins are spread over the raw window in the south strip, so that
# each port buffer stands above its pin and each wire runs east or west in the
# strip once, to the channel. Packed within 35 um of the channel, each ran out
# to its buffer and back, and the strip's rows there were 142 tracks over. The
# pin placer packs them so within a wider window too, towards the first stage,
# so they are placed here one by one in bit order.
set west [[$block findInst [lindex $partitions 1]] getBBox]
set east [[$block findInst [lindex $partitions 2]] getBBox]
set centre [expr {([$west xMax] + [$east xMin]) / 2.0 / $dbu}]
set_io_pin_constraint -pin_names [port_names {clk rst_n}] \
    -region bottom:[span [expr {$centre - 35.0}] [expr {$centre + 35.0}]]
set raw_inputs [lsort -dictionary [port_names raw_in*]]
spread_pins $raw_inputs bottom [expr {$centre - 190.0}] [expr {$centre + 190.0}]

# events and raw_out to the north, over the raw bus's second stage in the gap
# east of the event buffer pair
set pair_east 0
set memory_bottom [expr {double([[$block getDieArea] yMax]) / $dbu}]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match RM_IHPSG13_* $master]} {
        continue
    }
    set memory_bottom [expr {min($memory_bottom, double([[$inst getBBox] yMin]) / $dbu - 10.0)}]
    if {[string match *event* [$inst getName]]} {
        set pair_east [expr {max($pair_east, double([[$inst getBBox] xMax]) / $dbu)}]
    }
}
set_io_pin_constraint -pin_names [concat [port_names raw_out*] [port_names event_*]] \
    -region top:[span [expr {$pair_east + 5.0}] [expr {$pair_east + 225.0}]]

# time sync west, register port and scan east, beside the band below the
# memories' pin halos
set band_bottom [expr {double([[[$block findInst [lindex $partitions 0]] getBBox] yMax]) / $dbu}]
set_io_pin_constraint -pin_names [port_names time_sync] -region left:[span $band_bottom $memory_bottom]

# The pin placer packed these at the least pitch, scan at the south end and
# the register port at the north end, and the edge's last column of gcells
# was over capacity beside them, so they are spread over the whole stretch.
set east_ports [concat [lsort -dictionary [port_names scan_*]] [port_names {ctrl_rst_n ctrl_clk reg_req reg_ack reg_write}] \
    [lsort -dictionary [port_names {reg_addr* reg_wdata* reg_rdata*}]]]
spread_pins $east_ports right $band_bottom $memory_bottom
