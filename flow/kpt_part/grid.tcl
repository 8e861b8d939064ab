# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid, block pins on TopMetal1
# Over the logic VDD and VSS stripes alternate every 37.8 um. The upright memories have Metal4 supply pins that run east to west
# over part of the width only (VDD! within 38.8 um of the pin edge, VDDARRAY!
# beyond 45.5 um), so over each memory the stripes alternate every 18.9 um
# from 11.4 um inside its west edge, and a VDD stripe crosses both parts.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_left [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set stripe_width 2.2
set columns {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        lappend columns [list [expr {double([[$inst getBBox] xMin]) / $dbu}] [expr {double([[$inst getBBox] xMax]) / $dbu}]]
    }
}
set columns [lsort -real -index 0 $columns]
if {[llength $columns] ni {2 4}} {
    error "grid: [llength $columns] memories, the floorplan has two or four columns"
}
foreach column $columns {
    lassign $column left right
    set first [expr {$left + 11.4}]
    set count [expr {int(($right - $stripe_width - $first) / 37.8) + 1}]
    add_pdn_stripe -grid core -layer TopMetal1 -width $stripe_width -pitch 37.8 -starts_with POWER \
        -offset [expr {$first + $stripe_width / 2 - $core_left}] -number_of_straps $count
}

# logic stripes in each gap between memory columns
foreach west [lrange $columns 0 end-1] east [lrange $columns 1 end] {
    set first [expr {[lindex $west 1] + 30.0}]
    set count [expr {int(([lindex $east 0] - 30.0 - $stripe_width - 37.8 - $first) / 75.6) + 1}]
    if {$count < 1} {
        error "grid: no logic stripe fits between the memories at x = [lindex $west 1] and [lindex $east 0] um"
    }
    add_pdn_stripe -grid core -layer TopMetal1 -width $stripe_width -pitch 75.6 -starts_with POWER \
        -offset [expr {$first + $stripe_width / 2 - $core_left}] -number_of_straps $count
}
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Metal5 stripes on the rails follow the grid, in metal5_stripes.tcl

# memories, by master and orientation
# Metal5 straps lie on the Metal4 supply pins, which alternate VDD and VSS
# every 5.62 um in height, and join them over their whole length. The straps
# meet the TopMetal1 stripes above. The offsets centre the straps on the pins
# in each pair of orientations, whose pins lie at the same heights.
foreach {master orientations offset} {
    RM_IHPSG13_1P_64x64_c2_bm_bist {R90 MXR90} 3.255
    RM_IHPSG13_1P_256x64_c2_bm_bist {R270 MYR90} 5.665
} {
    set name [string range $master 14 [expr {[string first _c2 $master] - 1}]]
    define_pdn_grid -name $name -macro -cells $master -orient $orientations -voltage_domains CORE -halo 2.0
    add_pdn_stripe -grid $name -layer Metal5 -width 2.0 -pitch 11.24 -spacing 3.62 -offset $offset -starts_with POWER
    add_pdn_connect -grid $name -layers {Metal4 Metal5}
    add_pdn_connect -grid $name -layers {Metal4 TopMetal1}
    add_pdn_connect -grid $name -layers {Metal5 TopMetal1}
}
