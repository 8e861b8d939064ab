# views of the block, one corner per session
# The constraints are read without port drivers, which the timing model would
# otherwise count into every arc.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(PLACED_STEP).odb views.sdc

# a routed block gives its arcs on extracted wires and with its tree
if {$::env(PLACED_STEP) eq "3_place"} {
    estimate_parasitics -placement
} else {
    # The timer sees the extracted wires only once they are read back.
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    set spef [file rootname $::env(VIEW_LIB)].spef
    write_spef $spef
    read_spef $spef
    set_propagated_clock [all_clocks]
}

set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(DESIGN_NAME)_$::env(CORNERS) $::env(VIEW_LIB)
if {[info exists ::env(VIEW_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
