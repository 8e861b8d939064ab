set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# partitions and memories, found by master
set partitions {}
set event_memories {}
set spectrum_memories {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "kpt_part"} {
        lappend partitions [$inst getName]
    } elseif {[string match RM_IHPSG13_1P_512x64_* $master]} {
        if {[string match *event* [$inst getName]]} {
            lappend event_memories [$inst getName]
        } else {
            lappend spectrum_memories [$inst getName]
        }
    }
}
set partitions [lsort -dictionary $partitions]
set event_memories [lsort -dictionary $event_memories]
if {[llength $partitions] != 4 || [llength $event_memories] != 2 || [llength $spectrum_memories] != 1} {
    error "macros: [llength $partitions] partitions, [llength $event_memories] event and [llength $spectrum_memories] spectrum memories"
}

# partitions side by side along the south, u_part0 to the west
set partition_master [[$block findInst [lindex $partitions 0]] getMaster]
set partition_width [expr {double([$partition_master getWidth]) / $dbu}]
set partition_height [expr {double([$partition_master getHeight]) / $dbu}]
# channels of 62 sites, since place_macro snaps a partition to the site grid
set channel 29.76
set strip_width [expr {($core_right - $core_left - 4 * $partition_width - 3 * $channel) / 2}]
# four rows of south strip keep the band on the row grid
set south_strip 15.12
if {$strip_width < 10.0} {
    error "macros: edge strips of $strip_width um beside the partitions"
}
set x [expr {$core_left + $strip_width}]
set partition_top [expr {$core_bottom + $south_strip + $partition_height}]
foreach name $partitions {
    place_macro -macro_name $name -location [list $x [expr {$core_bottom + $south_strip}]] -orientation R0
    set x [expr {$x + $partition_width + $channel}]
}

# memories along the north edge, pins facing south
# The event buffer pair stands at the west end and the summed spectrum at the
# east end. The gap between them holds the raw bus's second stage and the
# north ports, since the pair is wider than half the die. At the centre line
# the summed spectrum's logic had stood east of it, and some 300 wires to its
# pins ran along the rows below it, the band's most crowded part.
set memory_master [[$block findInst [lindex $event_memories 0]] getMaster]
set memory_width [expr {double([$memory_master getWidth]) / $dbu}]
set memory_height [expr {double([$memory_master getHeight]) / $dbu}]
set edge_halo 2.0
set pin_halo 10.0
set memory_y [expr {$core_top - $edge_halo - $memory_height}]
set x [expr {$core_left + $edge_halo}]
foreach name $event_memories {
    place_macro -macro_name $name -location [list $x $memory_y] -orientation R0
    set x [expr {$x + $memory_width + 2 * $edge_halo}]
}
place_macro -macro_name [lindex $spectrum_memories 0] \
    -location [list [expr {$core_right - $edge_halo - $memory_width}] $memory_y] -orientation R0
set gap [expr {$core_right - $edge_halo - $memory_width - $x}]
if {$gap < 400.0} {
    error "macros: [format %.2f $gap] um between the event buffer pair and the summed spectrum"
}

# memory halos as hard placement blockages, the pin edge wider
foreach name [concat $event_memories $spectrum_memories] {
    set box [[$block findInst $name] getBBox]
    odb::dbBlockage_create $block \
        [expr {[$box xMin] - int($edge_halo * $dbu)}] [expr {[$box yMin] - int($pin_halo * $dbu)}] \
        [expr {[$box xMax] + int($edge_halo * $dbu)}] [expr {[$box yMax] + int($edge_halo * $dbu)}]
}

# The channels and the edge strips beside the partitions carry wires only, so
# that the top's logic stays in the band.
set strip_bottom [expr {int(($core_bottom + $south_strip) * $dbu)}]
set strip_top [expr {int($partition_top * $dbu)}]
set previous_right [$core xMin]
foreach name $partitions {
    set box [[$block findInst $name] getBBox]
    odb::dbBlockage_create $block $previous_right $strip_bottom [$box xMin] $strip_top
    set previous_right [$box xMax]
}
odb::dbBlockage_create $block $previous_right $strip_bottom [$core xMax] $strip_top

# The strip along the south edge opens only below each partition's sample pins
# and below the channel that raw_in climbs, for the port buffers. Logic that
# strays there pays for it with a wire the height of a partition. The raw
# window holds 68 buffers strong enough for the climb (sg13g2_buf_8), which
# 80 um of four rows did not, and 200 um did not with their hold buffers.
set sample_window 60.0
set raw_window 400.0
set windows {}
foreach name $partitions {
    set inst [$block findInst $name]
    set pin_left ""
    set pin_right ""
    foreach mterm [$partition_master getMTerms] {
        if {![string match sample_* [$mterm getName]]} {
            continue
        }
        set box [$mterm getBBox]
        set x [expr {[[$inst getBBox] xMin] + ([$box xMin] + [$box xMax]) / 2}]
        if {$pin_left eq "" || $x < $pin_left} {
            set pin_left $x
        }
        if {$pin_right eq "" || $x > $pin_right} {
            set pin_right $x
        }
    }
    set middle [expr {($pin_left + $pin_right) / 2.0 / $dbu}]
    lappend windows [list [expr {$middle - $sample_window / 2}] [expr {$middle + $sample_window / 2}]]
}
set west_box [[$block findInst [lindex $partitions 1]] getBBox]
set east_box [[$block findInst [lindex $partitions 2]] getBBox]
set channel_middle [expr {([$west_box xMax] + [$east_box xMin]) / 2.0 / $dbu}]
lappend windows [list [expr {$channel_middle - $raw_window / 2}] [expr {$channel_middle + $raw_window / 2}]]
set left $core_left
foreach window [lsort -real -index 0 $windows] {
    lassign $window window_left window_right
    odb::dbBlockage_create $block [expr {int($left * $dbu)}] [$core yMin] [expr {int($window_left * $dbu)}] $strip_bottom
    set left $window_right
}
odb::dbBlockage_create $block [expr {int($left * $dbu)}] [$core yMin] [$core xMax] $strip_bottom
puts "macros: partitions [format %.2f $partition_width] x [format %.2f $partition_height] um, edge strips [format %.2f $strip_width] um, band [format %.2f [expr {$core_top - $partition_top}]] um"

