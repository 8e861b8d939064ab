set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# memories of each lane, found by master
set state_memories {}
set spectrum_memories {}
foreach inst [$block getInsts] {
    switch -glob [[$inst getMaster] getName] {
        RM_IHPSG13_1P_64x64_* { lappend state_memories [$inst getName] }
        RM_IHPSG13_1P_256x64_* { lappend spectrum_memories [$inst getName] }
    }
}
set state_memories [lsort -dictionary $state_memories]
set spectrum_memories [lsort -dictionary $spectrum_memories]
set lanes [llength $state_memories]
if {$lanes == 0 || $lanes != [llength $spectrum_memories]} {
    error "macros: $lanes state and [llength $spectrum_memories] spectrum memories"
}

# memories upright along the west and east edges
# Turned a quarter, each memory stands 784 um tall with its pin edge facing
# the lane logic between them, so no wire to the north or south ports passes
# a memory. The state memory is R90 (pins east), the spectrum memory R270
# (pins west). The outline holds one lane, the size as built.
if {$lanes != 1} {
    error "macros: the partition floorplan holds one lane, the netlist has $lanes"
}
set state [lindex $state_memories 0]
set spectrum [lindex $spectrum_memories 0]
set spectrum_width [expr {double([[[$block findInst $spectrum] getMaster] getHeight]) / $dbu}]
set memory_height [expr {double([[[$block findInst $state] getMaster] getWidth]) / $dbu}]

set y [expr {($core_bottom + $core_top - $memory_height) / 2.0}]
place_macro -macro_name $state -location [list $core_left $y] -orientation R90
place_macro -macro_name $spectrum -location [list [expr {$core_right - $spectrum_width}] $y] -orientation R270
puts "macros: memories from y = [format %.2f $y] um"

# halos as hard placement blockages, the pin edge wider
set pin_halo 10.0
set edge_halo 2.0
proc halo_blockage {block inst left bottom right top} {
    set dbu [$block getDbUnitsPerMicron]
    set box [$inst getBBox]
    set x1 [expr {[$box xMin] - int($left * $dbu)}]
    set y1 [expr {[$box yMin] - int($bottom * $dbu)}]
    set x2 [expr {[$box xMax] + int($right * $dbu)}]
    set y2 [expr {[$box yMax] + int($top * $dbu)}]
    odb::dbBlockage_create $block $x1 $y1 $x2 $y2
}
foreach name $state_memories {
    halo_blockage $block [$block findInst $name] $edge_halo $edge_halo $pin_halo $edge_halo
}
foreach name $spectrum_memories {
    halo_blockage $block [$block findInst $name] $pin_halo $edge_halo $edge_halo $edge_halo
}
