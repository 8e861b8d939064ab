source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(PLACED_STEP).odb $::env(PLACED_STEP).sdc
write_verilog $::env(NETLIST_FILE)
