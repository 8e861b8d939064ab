# constraints with the tree in place
# Port budgets follow the tree's latency once this flag is set.
set ::clock_tree_built 1
read_sdc $::env(CLOCK_TREE_SDC)
estimate_parasitics -placement

puts "clock tree: before repair"
report_worst_slack -max
report_worst_slack -min
report_clock_skew

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

puts "clock tree: after repair"
report_tns
report_worst_slack -max
report_worst_slack -min
