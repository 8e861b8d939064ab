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

puts "shift: before repair"
report_worst_slack -min

source $::env(ECO_REPAIR_TCL)

puts "shift: after repair"
report_worst_slack -min
report_worst_slack -max
write_db $::env(RESULTS_DIR)/5_2_route.odb
