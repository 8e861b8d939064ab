# Samples enter at the middle of the south edge, between the memory columns,
# where the sequencer stands. Everything else faces the top band.
set core [[ord::get_db_block] getCoreArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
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
set_io_pin_constraint -pin_names $south_pins -region bottom:[expr {$middle - 20.0}]-[expr {$middle + 20.0}]
set_io_pin_constraint -pin_names $north_pins -region top:*
