# functional and shift modes, each at the flow's corners
# Repairs then see the hold paths of shift too, where the register port's
# domain runs on clk and scan_mode selects the port resets. The first mode
# named replaces the default one and drops its constraints, so both are read
# from the project's constraints again.
set ::clock_tree_built 1
set_mode func
set ::SIGNOFF_MODE func
read_sdc -mode func $::env(CLOCK_TREE_SDC)
# shift holds scan_en high as sign-off does, so that capture paths between the
# register domain's tree and clk's are not repaired for a mode that has none
set scan_en_free $::env(SCAN_EN_FREE)
set ::env(SCAN_EN_FREE) 0
set ::SIGNOFF_MODE shift
read_sdc -mode shift $::env(CLOCK_TREE_SDC)
set ::env(SCAN_EN_FREE) $scan_en_free
foreach corner $::env(CORNERS) {
    set libraries {}
    foreach library [get_libs *] {
        if {[string match *_${corner}* [get_name $library]]} {
            lappend libraries [get_name $library]
        }
    }
    define_scene shift_$corner -mode shift -liberty $libraries
}
set ::SIGNOFF_MODE func
set_mode func
puts "modes: [llength [sta::scenes]] scenes"
