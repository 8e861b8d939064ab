# constraints of one mode as sign-off reads them, on the routed level with
# propagated clocks, so that the port budgets carry their reference pins
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(VIEW_SPEF)

set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $::env(VIEW_MODE)
unset -nocomplain ::env(SDC_FOR_VIEWS) ::env(SCAN_EN_FREE)
read_sdc $::env(VIEW_SDC)
write_sdc -no_timestamp $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$::env(VIEW_MODE).sdc
