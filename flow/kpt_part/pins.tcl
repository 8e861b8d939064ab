# Samples enter at the middle of the south edge, between the memory columns,
# where the sequencer stands. Everything else faces the top band, on the
# longest stretch of the north edge that no memory stands on.
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set middle [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
set south_pins {}
set north_pins {}
foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {[string match sample_* $name]} {
        lappend south_pins $name
    } else {
        lappend north_pins $name
    }
}

# memories on the north edge, with their halos
set taken {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] getType] eq "BLOCK" && [$box yMax] >= [$core yMax]} {
        lappend taken [list [expr {[$box xMin] / double($dbu) - 10.0}] [expr {[$box xMax] / double($dbu) + 10.0}]]
    }
}
set north_left [expr {[$core xMin] / double($dbu)}]
set north_right $north_left
set from $north_left
foreach span [concat [lsort -real -index 0 $taken] [list [list [expr {[$core xMax] / double($dbu)}] {}]]] {
    lassign $span left right
    if {$left - $from > $north_right - $north_left} {
        set north_left $from
        set north_right $left
    }
    if {$right ne {} && $right > $from} {
        set from $right
    }
}
set north_region top:*
if {[llength $taken] > 0} {
    set north_region top:$north_left-$north_right
    puts "pins: north pins from x = [format %.2f $north_left] to [format %.2f $north_right] um"
}

set_io_pin_constraint -pin_names $south_pins -region bottom:[expr {$middle - 20.0}]-[expr {$middle + 20.0}]
set_io_pin_constraint -pin_names $north_pins -region $north_region
