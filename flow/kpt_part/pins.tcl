# Samples enter below the east end, where the corridor takes them up to the
# lanes. Everything else faces the top band.
set core [[ord::get_db_block] getCoreArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set east [expr {double([$core xMax]) / $dbu}]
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
set_io_pin_constraint -pin_names $south_pins -region bottom:[expr {$east - 50.0}]-[expr {$east - 10.0}]
set_io_pin_constraint -pin_names $north_pins -region top:*
