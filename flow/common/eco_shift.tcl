# hold in shift on the routed database
# The repairs before this time the functional mode alone. In shift the register
# port's domain runs on clk through the clock mux and the port resets pass the
# bypass muxes, so the hold of those paths is mended here, with scan_en held
# high as sign-off holds it, and the database is written back in place.
source $::env(SCRIPTS_DIR)/load.tcl
file copy -force $::env(CLOCK_TREE_SDC) $::env(RESULTS_DIR)/eco_shift.sdc
set ::env(SIGNOFF_MODE) shift
set ::env(SCAN_EN_FREE) 0
set ::clock_tree_built 1
load_design 5_2_route.odb eco_shift.sdc
set_propagated_clock [all_clocks]

# inputs timed earlier, as flat timing sees them
# Flat timing takes the port budgets from the mean clock arrival of every
# register on the die, which the partitions' registers bring up to 0.1 ns
# earlier than the band's own at the fast corner. The inputs named in
# EARLY_INPUTS are timed that much earlier here, in place of a larger hold
# margin for the whole level.
if {[info exists ::env(EARLY_INPUTS)] && $::env(EARLY_INPUTS) ne ""} {
    set early_inputs [get_ports $::env(EARLY_INPUTS)]
    set_input_delay {*}[at_mean_arrival clk] -min [expr {-$::env(EARLY_INPUT_NS)}] $early_inputs
    puts "shift: [llength $early_inputs] inputs timed $::env(EARLY_INPUT_NS) ns earlier"
}

puts "shift: before repair"
report_worst_slack -min

source $::env(ECO_REPAIR_TCL)

puts "shift: after repair"
report_worst_slack -min
report_worst_slack -max
write_db $::env(RESULTS_DIR)/5_2_route.odb
