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
set state_height [expr {double([[[$block findInst [lindex $state_memories 0]] getMaster] getHeight]) / $dbu}]
set spectrum_height [expr {double([[[$block findInst [lindex $spectrum_memories 0]] getMaster] getHeight]) / $dbu}]

# lane bands between the sequencer strip and the merge strip
# Each band holds its state memory at the bottom with pins up and its
# spectrum memory at the top with pins down, so both face the lane's logic.
set south_strip 45.0
set north_strip 80.0
set pin_halo 10.0
set edge_halo 2.0
set lane_gap 2.0
set fixed_height [expr {$lanes * ($state_height + $spectrum_height + 2 * $pin_halo) + ($lanes - 1) * $lane_gap}]
set logic_height [expr {($core_top - $core_bottom - $south_strip - $north_strip - $fixed_height) / $lanes}]
if {$logic_height < 20.0} {
    error "macros: lane logic band of $logic_height um"
}
puts "macros: $lanes lanes, logic band [format %.2f $logic_height] um"

set y [expr {$core_bottom + $south_strip}]
for {set lane 0} {$lane < $lanes} {incr lane} {
    set state [lindex $state_memories $lane]
    set spectrum [lindex $spectrum_memories $lane]
    place_macro -macro_name $state -location [list $core_left $y] -orientation MX
    set y [expr {$y + $state_height + 2 * $pin_halo + $logic_height}]
    place_macro -macro_name $spectrum -location [list $core_left $y] -orientation R0
    set y [expr {$y + $spectrum_height + $lane_gap}]
}

# halos as hard placement blockages, the pin edge wider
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
    halo_blockage $block [$block findInst $name] $edge_halo $edge_halo $edge_halo $pin_halo
}
foreach name $spectrum_memories {
    halo_blockage $block [$block findInst $name] $edge_halo $pin_halo $edge_halo $edge_halo
}

# routing corridor east of the memories
# A partial blockage keeps cells sparse there, so that the sample, record,
# configuration, BIST and scan wires of the lanes have room on Metal2 and Metal4.
set corridor_width 100.32
set first_state [$block findInst [lindex $state_memories 0]]
set last_spectrum [$block findInst [lindex $spectrum_memories end]]
set corridor [odb::dbBlockage_create $block \
    [expr {int(($core_right - $corridor_width) * $dbu)}] [[$first_state getBBox] yMin] \
    [$core xMax] [[$last_spectrum getBBox] yMax]]
$corridor setMaxDensity 40

