# hold of the loaded mode on extracted wires
# This round sizes and buffers for hold, and mends the slew and load that its
# own cells bring: a hold buffer (sg13g2_buf_1) that it had put beside a
# raw_in port buffer drove 1,485 um of wire up the channel at 1.98 ns, over
# the 1 ns limit at sign-off. Limits are held to the level's ROUTED_MAX_SLEW
# with a 30% margin, as in the functional repair.
set hold_margin 0.03
if {[info exists ::env(ECO_HOLD_MARGIN)]} {
    set hold_margin $::env(ECO_HOLD_MARGIN)
}
set_max_transition $::env(ROUTED_MAX_SLEW) [current_design]
repair_routed_timing -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules] \
    -design_args [list -slew_margin 30]
