# repair on extracted wires
# Sign-off extraction reads the slews of long nets about 10% over the flow's
# estimates, so limits and timing are mended again once the wires exist.
repair_routed_timing -hold_margin 0.05 \
    -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules] \
    -design_args [list -slew_margin 20]
