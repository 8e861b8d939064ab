# hold of the loaded mode on extracted wires
# Limits were mended in the functional repair, so this round sizes and
# buffers for hold alone and routes its changes.
set hold_margin 0.03
if {[info exists ::env(ECO_HOLD_MARGIN)]} {
    set hold_margin $::env(ECO_HOLD_MARGIN)
}
repair_routed_timing -hold_margin $hold_margin -skip_design \
    -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
