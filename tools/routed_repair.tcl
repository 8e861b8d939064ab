# repair on extracted wires
# Sign-off's extraction reads long nets' slews about 20% over the flow's, and
# more over the memories, so the repair here holds them to the level's
# ROUTED_MAX_SLEW, with a margin of 30% on that.
set_max_transition $::env(ROUTED_MAX_SLEW) [current_design]
repair_routed_timing -hold_margin 0.05 \
    -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules] \
    -design_args [list -slew_margin 30]
