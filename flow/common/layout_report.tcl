# outline, pins, blocks, channels and supplies of a routed level
set report [open $view_dir/${design}_layout.rpt w]
set die [$block getDieArea]
set core [$block getCoreArea]
puts $report "design $design"
puts $report "die [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]"
puts $report "core [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]"
puts $report "die_size [microns [$die dx]] x [microns [$die dy]]"

# signal pins by edge, one row per bus
# A pin belongs to the die edge that its shape lies nearest to.
set groups {}
set supplies {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set type [$bterm getSigType]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {$type in {POWER GROUND}} {
                set key [list [$bterm getName] $layer]
                dict lappend supplies $key [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                continue
            }
            set gaps [dict create \
                west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
                south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
            set edge [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
            set along [expr {$edge in {south north} ? $x : $y}]
            set bus [regsub {\[[0-9]+\]$} $name ""]
            set key [list $edge $bus]
            if {![dict exists $groups $key]} {
                dict set groups $key [dict create count 0 low $along high $along layers {}]
            }
            set group [dict get $groups $key]
            dict incr group count
            dict set group low [expr {min([dict get $group low], $along)}]
            dict set group high [expr {max([dict get $group high], $along)}]
            if {$layer ni [dict get $group layers]} {
                dict lappend group layers $layer
            }
            dict set groups $key $group
        }
    }
}
set rows {}
dict for {key group} $groups {
    lappend rows [list {*}$key {*}$group]
}
foreach edge {south north west east} {
    foreach row [lsort -integer -index 5 [lsearch -all -inline -index 0 $rows $edge]] {
        lassign $row edge bus - count - low - high - layers
        puts $report [format "pins %-5s %-16s %4d %-16s %9s to %9s" $edge $bus $count [join $layers ,] [microns $low] [microns $high]]
    }
}

# supply pins
dict for {key boxes} $supplies {
    lassign $key net layer
    set low_x [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
    set low_y [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
    set high_x [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
    set high_y [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
    set width [lsort -unique [lmap box $boxes {microns [expr {min([lindex $box 2] - [lindex $box 0], [lindex $box 3] - [lindex $box 1])}]}]]
    puts $report [format "supply %-8s %-10s %4d shapes, width %s, over %s %s to %s %s" $net $layer [llength $boxes] [join $width ,] \
        [microns $low_x] [microns $low_y] [microns $high_x] [microns $high_y]]
}

# macros and partitions
set partitions {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    set box [$inst getBBox]
    puts $report [format "block %-48s %-34s %s %9s %9s %9s %9s" [$inst getName] [$master getName] [$inst getOrient] \
        [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    if {[$master getName] in [split $::env(VIEW_PARTITIONS)]} {
        lappend partitions $inst
    }
}

# channels between partitions side by side
set partitions [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $partitions]
foreach left [lrange $partitions 0 end-1] right [lrange $partitions 1 end] {
    puts $report [format "channel %s %s %s" [$left getName] [$right getName] \
        [microns [expr {[[$right getBBox] xMin] - [[$left getBBox] xMax]}]]]
}

# raw capture bus stages
foreach stage {stage_one stage_two} {
    set boxes [lmap inst [$block getInsts] {
        if {![string match u_raw_stage.$stage* [$inst getName]] || [$inst findITerm CLK] eq "NULL"} continue
        $inst getBBox
    }]
    if {![llength $boxes]} {
        continue
    }
    puts $report [format "raw_stage %s %d flops, x %s to %s, y %s to %s" $stage [llength $boxes] \
        [microns [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]] [microns [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]] \
        [microns [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]] [microns [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]]]
}
close $report
