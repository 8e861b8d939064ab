set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out

set_thread_count $::env(SYNTH_THREADS)

# libraries, slow corner, macros last
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)
foreach lef $::env(SYNTH_LEFS) {
    read_lef $lef
}

# registers stay by name and polarity, so that the checks that pair them hold
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_cells

# units kept apart for an area record by sub-block
if {[info exists ::env(SYNTH_KEEP)] && $::env(SYNTH_KEEP) ne ""} {
    set_keep_hierarchy {*}$::env(SYNTH_KEEP)
}

set rtl_options {}
foreach module $::env(SYNTH_BLACKBOX) {
    lappend rtl_options -blackbox $module
}
foreach parameter $::env(SYNTH_PARAMETERS) {
    lappend rtl_options -parameter $parameter
}
read_rtl -top $top {*}$rtl_options $::env(SYNTH_RTL)

# the constraints' helper lies outside the project
set ::env(SIGNOFF_MODE) func
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

synthesize -stages $out/stages

report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_cell_usage > $out/cells_by_module.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
write_register_record -flat $out/registers.tsv
write_netlist -flat $::env(SYNTH_NETLIST)
