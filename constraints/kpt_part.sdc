set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
}
if {$mode ni {func shift bist}} {
    error "kpt_part.sdc: unknown mode $mode"
}

# clk
if {$mode eq "shift"} {
    create_clock -name clk -period 40.0 [get_ports clk]
} else {
    create_clock -name clk -period 8.0 [get_ports clk]
}
set_clock_uncertainty -setup 0.24 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# test pins
set test_value [expr {$mode eq "shift" ? 1 : 0}]

# scan_mode is high in shift alone, where the reset bypass mux passes the port
# reset and a 0 shifted through the reset stage never clears the partition
set_case_analysis $test_value [get_ports scan_mode]

# scan_en selects the scan input of every flop in shift and the functional input
# otherwise, and the flow sets SCAN_EN_FREE to time both and repair hold on the chains
set scan_en_free 0
if {[info exists ::env(SCAN_EN_FREE)]} {
    set scan_en_free $::env(SCAN_EN_FREE)
}
if {!$scan_en_free} {
    # the mode fixes scan_en as it fixes scan_mode
    set_case_analysis $test_value [get_ports scan_en]
}

# port drivers and loads
# timing views are written with SDC_FOR_VIEWS set, since a driver here would be
# counted into every arc of the view
if {![info exists ::env(SDC_FOR_VIEWS)] || !$::env(SDC_FOR_VIEWS)} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_inputs]
set_load 0.010 [all_outputs]

# port budgets
source /opt/signoff/sdc.tcl
set at_clk [at_mean_arrival clk]

# samples, south edge
set sample_inputs [get_ports {sample_data* sample_valid}]
set_input_delay {*}$at_clk -max 3.5 $sample_inputs
set_input_delay {*}$at_clk -min 0.0 $sample_inputs
set_output_delay {*}$at_clk -max 3.5 [get_ports sample_ready]
set_output_delay {*}$at_clk -min 0.0 [get_ports sample_ready]

# top band, north edge
set band_inputs [get_ports {rst_n record_ready period_* cfg_valid cfg_write cfg_addr* cfg_wdata* bist_hold bist_run}]
set band_outputs [get_ports {record_data* record_marker record_valid cfg_ack cfg_rdata* cfg_idle bist_done}]
set_input_delay {*}$at_clk -max 4.0 $band_inputs
set_input_delay {*}$at_clk -min 0.0 $band_inputs
set_output_delay {*}$at_clk -max 4.0 $band_outputs
set_output_delay {*}$at_clk -min 0.0 $band_outputs

# scan, north edge
if {$mode eq "shift"} {
    set scan_budget 20.0
} else {
    set scan_budget 4.0
}
set scan_inputs [get_ports {scan_in* scan_en scan_mode}]
set_input_delay {*}$at_clk -max $scan_budget $scan_inputs
set_input_delay {*}$at_clk -min 0.0 $scan_inputs
set_output_delay {*}$at_clk -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$at_clk -min 0.0 [get_ports scan_out*]

# design rules
set_max_fanout 8 [current_design]
set_max_transition 1.0 [current_design]
