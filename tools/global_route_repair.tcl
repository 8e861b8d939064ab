# repair at global route without placing again
# laypnr places a die that it finds crowded again from scratch during repair
# behind the clock tree. At the top, where the partitions count as fixed cells,
# that moved 154 cells by over 100 um, port buffers from the south strip into
# the band among them, so the flow's repair here keeps every cell where it is.
rename ::repair_timing_helper ::repair_timing_helper_stock
proc ::repair_timing_helper {args} {
    ::repair_timing_helper_stock {*}$args -skip_placing_again
}

# the level's own settings for global routing, such as region adjustments,
# which the database does not keep from the floorplan
if {[info exists ::env(GLOBAL_ROUTE_SETUP_TCL)] && $::env(GLOBAL_ROUTE_SETUP_TCL) ne ""} {
    source $::env(GLOBAL_ROUTE_SETUP_TCL)
}

# the antenna repair at global routing keeps its margin
source [file join [file dirname [info script]] antenna_margin.tcl]
