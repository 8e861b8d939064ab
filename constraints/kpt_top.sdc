set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
}
if {$mode ni {func shift bist}} {
    error "kpt_top.sdc: unknown mode $mode"
}

# clk
if {$mode eq "shift"} {
    create_clock -name clk -period 40.0 [get_ports clk]
} else {
    create_clock -name clk -period 8.0 [get_ports clk]
}
set_clock_uncertainty -setup 0.24 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# ctrl_clk
# in shift the clock mux feeds the register port's domain from clk, so ctrl_clk
# is created in the functional modes alone
if {$mode ne "shift"} {
    create_clock -name ctrl_clk -period 40.0 [get_ports ctrl_clk]
    set_clock_uncertainty -setup 0.24 [get_clocks ctrl_clk]
    set_clock_uncertainty -hold 0.05 [get_clocks ctrl_clk]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# test pins
set test_value [expr {$mode eq "shift" ? 1 : 0}]

# scan_mode is high in shift alone, where the reset bypass muxes pass the port
# resets and the clock mux selects clk for the register port's domain
set_case_analysis $test_value [get_ports scan_mode]

# the timer builds its clock network without case analysis, so the clk input of
# the ctrl_clk mux is cut as well while that domain runs on ctrl_clk
if {$mode ne "shift"} {
    set clock_mux [get_cells -hierarchical -filter "ref_name =~ sg13g2_mux2_*" *clock_mux*]
    set_disable_timing -from A1 -to X $clock_mux
}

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
set sample_inputs [get_ports {sample*_data* sample*_valid}]
set_input_delay {*}$at_clk -max 3.2 $sample_inputs
set_input_delay {*}$at_clk -min 0.0 $sample_inputs
set_output_delay {*}$at_clk -max 3.2 [get_ports sample*_ready]
set_output_delay {*}$at_clk -min 0.0 [get_ports sample*_ready]

# raw capture bus, south in and north out
set_input_delay {*}$at_clk -max 3.2 [get_ports raw_in*]
set_input_delay {*}$at_clk -min 0.0 [get_ports raw_in*]
set_output_delay {*}$at_clk -max 3.6 [get_ports raw_out*]
set_output_delay {*}$at_clk -min 0.0 [get_ports raw_out*]

# events, north edge
set_input_delay {*}$at_clk -max 3.6 [get_ports event_ready]
set_input_delay {*}$at_clk -min 0.0 [get_ports event_ready]
set_output_delay {*}$at_clk -max 3.6 [get_ports {event_data* event_valid}]
set_output_delay {*}$at_clk -min 0.0 [get_ports {event_data* event_valid}]

# time sync, west edge
set_input_delay {*}$at_clk -max 4.4 [get_ports time_sync]
set_input_delay {*}$at_clk -min 0.0 [get_ports time_sync]

# register port, east edge
if {$mode eq "shift"} {
    set at_register_clock $at_clk
} else {
    set at_register_clock [at_mean_arrival ctrl_clk]
}
set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$at_register_clock -max 20.0 $register_inputs
set_input_delay {*}$at_register_clock -min 0.0 $register_inputs
set_output_delay {*}$at_register_clock -max 20.0 $register_outputs
set_output_delay {*}$at_register_clock -min 0.0 $register_outputs

# scan, east edge
if {$mode eq "shift"} {
    set scan_budget 16.0
} else {
    set scan_budget 2.0
}
set scan_inputs [get_ports {scan_in* scan_en scan_mode}]
set_input_delay {*}$at_clk -max $scan_budget $scan_inputs
set_input_delay {*}$at_clk -min 0.0 $scan_inputs
set_output_delay {*}$at_clk -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$at_clk -min 0.0 [get_ports scan_out*]

# resets
if {$mode eq "shift"} {
    set reset_bound 20.0
} else {
    set reset_bound 8.0
}
set resets [get_ports {rst_n ctrl_rst_n}]

# rst_n and ctrl_rst_n assert asynchronously and are released through the reset
# synchronizers, so their paths get a bound in place of a port budget
set_max_delay $reset_bound -ignore_clock_latency -from $resets

# no hold check on the resets, whose release the synchronizers retime
set_false_path -hold -from $resets

# crossings between clk and ctrl_clk
if {$mode ne "shift"} {
    # the bridge request, its held access and the ctrl_clk reset state enter clk
    # through two-flop synchronizers, and the data is launched with the request,
    # so a bound of one clk period has it settled before the request is seen
    set_max_delay 8.0 -ignore_clock_latency -from [get_clocks ctrl_clk] -to [get_clocks clk]

    # no hold check on these crossings, whose data is held until it is acknowledged
    set_false_path -hold -from [get_clocks ctrl_clk] -to [get_clocks clk]

    # the acknowledge, the read data held behind it and the clk reset state go
    # back into ctrl_clk through two-flop synchronizers, under the same bound
    set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ctrl_clk]

    # no hold check on the return crossings, for the same reason
    set_false_path -hold -from [get_clocks clk] -to [get_clocks ctrl_clk]
}

# design rules
set_max_fanout 8 [current_design]
set_max_transition 1.0 [current_design]
