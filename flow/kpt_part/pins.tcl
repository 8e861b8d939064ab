# samples enter from the die edge below, everything else faces the top band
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
set_io_pin_constraint -pin_names $south_pins -region bottom:*
set_io_pin_constraint -pin_names $north_pins -region top:*
