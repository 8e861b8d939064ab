# repair on extracted wires
# Sign-off's extraction reads long nets' slews about 20% over the flow's, so
# limits are mended with a margin once the wires exist.
repair_routed_timing -hold_margin 0.05 \
    -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules] \
    -design_args [list -slew_margin 30]
