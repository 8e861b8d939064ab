source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
read_spef $::env(RESULTS_DIR)/6_final.spef

set report [open $::env(REPORT_FILE) w]

# slack over the loaded corners, on the flow's extraction
puts $report "wns [format %.3f [sta::worst_slack -max]]"
puts $report "tns [format %.3f [sta::total_negative_slack -max]]"
puts $report "hold [format %.3f [sta::worst_slack -min]]"

# router rule check of the final database
drt::check_drc -output_file $::env(DRC_FILE)
set drc_file [open $::env(DRC_FILE)]
set violations [regexp -all -line {^\s*violation type:} [read $drc_file]]
close $drc_file
puts $report "drc $violations"
puts $report ""
close $report

report_checks -path_delay max -group_path_count 10 -format end >> $::env(REPORT_FILE)
report_checks -path_delay min -group_path_count 10 -format end >> $::env(REPORT_FILE)
