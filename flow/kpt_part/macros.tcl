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

# memories upright, pin edges facing their logic
# Turned a quarter, each memory stands 784 um tall, so no wire to the north
# or south ports passes a memory. In R90 and MYR90 the pins face east, in
# R270 and MXR90 west, and R90 with MXR90 (or R270 with MYR90) share the
# height of every supply pin, so each master keeps one macro grid.
set state_width [expr {double([[[$block findInst [lindex $state_memories 0]] getMaster] getHeight]) / $dbu}]
set spectrum_width [expr {double([[[$block findInst [lindex $spectrum_memories 0]] getMaster] getHeight]) / $dbu}]
set memory_height [expr {double([[[$block findInst [lindex $state_memories 0]] getMaster] getWidth]) / $dbu}]
set centre_y [expr {($core_bottom + $core_top - $memory_height) / 2.0}]
set pin_halo 10.0
set edge_halo 2.0

switch $lanes {
    1 {
        # the state memory at the west edge and the spectrum memory at the
        # east edge, the lane logic between them
        set placements [list \
            [lindex $state_memories 0] $core_left $centre_y R90 \
            [lindex $spectrum_memories 0] [expr {$core_right - $spectrum_width}] $centre_y R270]
    }
    2 {
        # Lane 0's memories stand on the north edge at the west side, lane
        # 1's on the south edge at the east side, so the memories overlap in
        # height only over about 90 um and the middle stays open from edge to
        # edge. Each state memory faces the open rows beside it, where its
        # lane core lies (lane 0 north-east, lane 1 south-west). Each
        # spectrum memory stands at an edge and faces a column of its own
        # that carries its 158 nets, which opens into the middle beside the
        # shared histogram.
        set site_width 0.48
        set spectrum_column 100.80
        set north_y [expr {$core_top - $memory_height}]
        set west_state [expr {$core_left + $spectrum_width + $pin_halo + $spectrum_column + $edge_halo}]
        set west_state [expr {$core_left + ceil(($west_state - $core_left) / $site_width) * $site_width}]
        set east_spectrum [expr {$core_right - $spectrum_width}]
        set east_state [expr {$east_spectrum - $pin_halo - $spectrum_column - $edge_halo - $state_width}]
        set east_state [expr {$core_left + floor(($east_state - $core_left) / $site_width) * $site_width}]
        set placements [list \
            [lindex $spectrum_memories 0] $core_left $north_y MYR90 \
            [lindex $state_memories 0] $west_state $north_y R90 \
            [lindex $state_memories 1] $east_state $core_bottom MXR90 \
            [lindex $spectrum_memories 1] $east_spectrum $core_bottom R270]
    }
    default {
        error "macros: the partition floorplan holds one or two lanes, the netlist has $lanes"
    }
}
foreach {name x y orientation} $placements {
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    puts "macros: $name at ([format %.2f $x], [format %.2f $y]) um, $orientation"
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
foreach {name x y orientation} $placements {
    set inst [$block findInst $name]
    if {$orientation in {R90 MYR90}} {
        halo_blockage $block $inst $edge_halo $edge_halo $pin_halo $edge_halo
    } else {
        halo_blockage $block $inst $pin_halo $edge_halo $edge_halo $edge_halo
    }
}
