# routing layers and global route capacity
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Metal2 carries most pin access, so it keeps the largest reserve. A level
# whose channels hold no cells takes a smaller one and restores it over its
# logic with a region adjustment at global routing.
set metal2_reserve 0.65
if {[info exists ::env(METAL2_RESERVE)]} {
    set metal2_reserve $::env(METAL2_RESERVE)
}
set_global_routing_layer_adjustment Metal2 $metal2_reserve
# Metal3 keeps half its tracks for the detailed router, which halves the
# partition's detailed routing time; a level whose detailed routing is short
# may keep less.
set metal3_reserve 0.5
if {[info exists ::env(METAL3_RESERVE)]} {
    set metal3_reserve $::env(METAL3_RESERVE)
}
set_global_routing_layer_adjustment Metal3 $metal3_reserve
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
if {$::env(MAX_ROUTING_LAYER) eq "TopMetal1"} {
    set_global_routing_layer_adjustment TopMetal1 0.15
}

