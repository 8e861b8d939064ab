source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(PLACED_STEP).odb $::env(PLACED_STEP).sdc
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(REPORT_FILE) w]

# slack at the corner that this session loaded
puts $report "wns [format %.3f [sta::worst_slack -max]]"
puts $report "tns [format %.3f [sta::total_negative_slack -max]]"
puts $report "hold [format %.3f [sta::worst_slack -min]]"

# standard cells over the core outside the memories and their halos
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![string match *fill* [$master getName]] && ![string match *decap* [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
    }
}

# The halo blockages overlap where memories stand back to back, so the
# kept-out area is the union of their boxes, found on a grid of their edges.
set boxes {}
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
        continue
    }
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set core [$block getCoreArea]
set xs {}
set ys {}
foreach box $boxes {
    lassign $box x1 y1 x2 y2
    lappend xs [expr {max($x1, [$core xMin])}] [expr {min($x2, [$core xMax])}]
    lappend ys [expr {max($y1, [$core yMin])}] [expr {min($y2, [$core yMax])}]
}
set xs [lsort -integer -unique $xs]
set ys [lsort -integer -unique $ys]
set kept_out 0.0
for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
        set cx [expr {([lindex $xs $i] + [lindex $xs [expr {$i + 1}]]) / 2.0}]
        set cy [expr {([lindex $ys $j] + [lindex $ys [expr {$j + 1}]]) / 2.0}]
        foreach box $boxes {
            lassign $box x1 y1 x2 y2
            if {$cx > $x1 && $cx < $x2 && $cy > $y1 && $cy < $y2} {
                set width [expr {[lindex $xs [expr {$i + 1}]] - [lindex $xs $i]}]
                set height [expr {[lindex $ys [expr {$j + 1}]] - [lindex $ys $j]}]
                set kept_out [expr {$kept_out + double($width) * $height / $dbu / $dbu}]
                break
            }
        }
    }
}
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set free_area [expr {$core_area - $kept_out}]
puts $report "cell_area_um2 [format %.0f $cell_area]"
puts $report "macro_area_um2 [format %.0f $macro_area]"
puts $report "core_area_um2 [format %.0f $core_area]"
puts $report "free_area_um2 [format %.0f $free_area]"
puts $report "utilization [format %.1f [expr {100.0 * $cell_area / $free_area}]]"
puts $report "cells [llength [$block getInsts]]"
puts $report ""
close $report

report_checks -path_delay max -group_path_count 10 -format end >> $::env(REPORT_FILE)
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 3 >> $::env(REPORT_FILE)
