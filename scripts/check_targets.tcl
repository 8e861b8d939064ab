set misses {}

proc miss {rule text} {
    global misses
    lappend misses [list $rule "MISS $rule: $text"]
}

proc figure {name value} {
    puts "figure $name $value"
}

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
    return $::env($name)
}

proc um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

proc corners {box} {
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc box_of {object} {
    return [corners [$object getBBox]]
}

proc overlaps {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

# area of the union of boxes, clipped to one box
proc union_area {boxes clip} {
    lassign $clip cx1 cy1 cx2 cy2
    set clipped {}
    set xs [list $cx1 $cx2]
    foreach box $boxes {
        lassign $box x1 y1 x2 y2
        set x1 [expr {max($x1, $cx1)}]
        set y1 [expr {max($y1, $cy1)}]
        set x2 [expr {min($x2, $cx2)}]
        set y2 [expr {min($y2, $cy2)}]
        if {$x1 < $x2 && $y1 < $y2} {
            lappend clipped [list $x1 $y1 $x2 $y2]
            lappend xs $x1 $x2
        }
    }
    set xs [lsort -integer -unique $xs]
    set area 0.0
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
        set left [lindex $xs $i]
        set right [lindex $xs [expr {$i + 1}]]
        set spans {}
        foreach box $clipped {
            lassign $box x1 y1 x2 y2
            if {$x1 <= $left && $x2 >= $right} {
                lappend spans [list $y1 $y2]
            }
        }
        set covered 0
        set top ""
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span y1 y2
            if {$top eq "" || $y1 > $top} {
                set covered [expr {$covered + $y2 - $y1}]
                set top $y2
            } elseif {$y2 > $top} {
                set covered [expr {$covered + $y2 - $top}]
                set top $y2
            }
        }
        set area [expr {$area + double($right - $left) * $covered}]
    }
    return $area
}

# the edge of a macro that holds most of its signal pins
proc pin_edge {inst} {
    lassign [box_of $inst] x1 y1 x2 y2
    set counts [dict create N 0 S 0 E 0 W 0]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        lassign [box_of $iterm] px1 py1 px2 py2
        set gaps [list N [expr {$y2 - $py2}] S [expr {$py1 - $y1}] E [expr {$x2 - $px2}] W [expr {$px1 - $x1}]]
        set nearest [lindex [lsort -integer -stride 2 -index 1 $gaps] 0]
        dict incr counts $nearest
    }
    return [lindex [lsort -integer -decreasing -stride 2 -index 1 $counts] 0]
}

# the die edge that a port lies on, or none
proc port_side {bterm die} {
    global dbu
    lassign $die dx1 dy1 dx2 dy2
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} {
        return none
    }
    set placed 0
    foreach pin $pins {
        if {[$pin getPlacementStatus] ne "NONE"} {
            set placed 1
        }
    }
    if {!$placed} {
        return none
    }
    lassign [box_of $bterm] x1 y1 x2 y2
    set gaps [list N [expr {$dy2 - $y2}] S [expr {$y1 - $dy1}] E [expr {$dx2 - $x2}] W [expr {$x1 - $dx1}]]
    lassign [lsort -integer -stride 2 -index 1 $gaps] side gap
    if {$gap > $dbu} {
        return none
    }
    return $side
}

# loads of a net that see its value, followed through buffers, delay cells
# and the inverter pairs that timing repair leaves
proc net_loads {net} {
    set loads {}
    set todo [list [list $net 0]]
    set seen {}
    while {[llength $todo] > 0} {
        lassign [lindex $todo 0] net inverted
        set todo [lrange $todo 1 end]
        if {$net eq "NULL" || [dict exists $seen "[$net getName] $inverted"]} {
            continue
        }
        dict set seen "[$net getName] $inverted" 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [string tolower [[$inst getMaster] getName]]
            if {[string match *_buf_* $master] || [string match *_dlygate* $master]} {
                set next $inverted
            } elseif {[string match *_inv_* $master]} {
                set next [expr {!$inverted}]
            } else {
                if {!$inverted} {
                    lappend loads "[$inst getName]/[[$iterm getMTerm] getName]"
                }
                continue
            }
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal]} {
                    lappend todo [list [$out getNet] $next]
                }
            }
        }
        if {!$inverted} {
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "OUTPUT"} {
                    lappend loads [$bterm getName]
                }
            }
        }
    }
    return $loads
}

if {[catch {
    set level [setting CHECK_LEVEL]
    set def_file [setting CHECK_DEF]
    set config_file [setting CHECK_CONFIG]
    set chain_file [setting CHECK_CHAINS]
    foreach file [concat $def_file $config_file $chain_file [setting CHECK_LEFS]] {
        if {![file readable $file]} {
            error "cannot read $file"
        }
    }

    # targets of each level
    switch $level {
        kpt_part {
            set utilization_target 62.0
            # by memory count: at one lane the state memory faces east and
            # the spectrum memory west, at two lanes lane 0's memories face
            # east and lane 1's west
            set facing {
                2 * RM_IHPSG13_1P_64x64_* E
                2 * RM_IHPSG13_1P_256x64_* W
                4 {g_lane\[0\].*} * E
                4 {g_lane\[1\].*} * W
            }
            set chain_ports {0 1 2}
            set sides {sample_* S * N}
            set top_layer Metal5
            set grid_layers {Metal1 Metal5 TopMetal1}
        }
        kpt_top {
            set utilization_target 64.0
            set facing {3 * RM_IHPSG13_1P_512x64_* S}
            set chain_ports {12 13 14 15}
            set sides {sample* S raw_in* S clk S rst_n S event_* N raw_out* N time_sync W reg_* E ctrl_clk E ctrl_rst_n E scan_* E}
            set top_layer TopMetal1
            set grid_layers {Metal1 TopMetal1 TopMetal2}
        }
        default {
            error "unknown level $level"
        }
    }

    foreach lef [setting CHECK_LEFS] {
        read_lef $lef
    }
    read_def $def_file
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [corners [$block getCoreArea]]
    set die [corners [$block getDieArea]]

    # instances by kind
    set memories {}
    set partitions {}
    set cells {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            if {[string match RM_IHPSG13_* [$master getName]]} {
                lappend memories $inst
            } else {
                lappend partitions $inst
            }
        } elseif {[$master getType] ni {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
            lappend cells $inst
        }
    }
    set unplaced 0
    foreach inst [concat $memories $partitions $cells] {
        if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
            incr unplaced
        }
    }
    if {$unplaced > 0} {
        miss placement "$unplaced instances are not placed"
    }
    set partitions [lmap entry [lsort -dictionary -index 0 [lmap inst $partitions {list [$inst getName] $inst}]] {lindex $entry 1}]
    figure memories [llength $memories]
    figure partitions [llength $partitions]

    # memory halos, wider on the pin edge
    set pin_halo [expr {10 * $dbu}]
    set edge_halo [expr {2 * $dbu}]
    set halos {}
    foreach memory $memories {
        set edge [pin_edge $memory]
        lassign [box_of $memory] x1 y1 x2 y2
        set halo [list [expr {$x1 - ($edge eq "W" ? $pin_halo : $edge_halo)}] \
                       [expr {$y1 - ($edge eq "S" ? $pin_halo : $edge_halo)}] \
                       [expr {$x2 + ($edge eq "E" ? $pin_halo : $edge_halo)}] \
                       [expr {$y2 + ($edge eq "N" ? $pin_halo : $edge_halo)}]]
        lappend halos [list $memory $edge $halo]
    }

    # utilization
    set cell_area 0.0
    foreach inst $cells {
        set master [$inst getMaster]
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    }
    set blocked {}
    foreach entry $halos {
        lappend blocked [lindex $entry 2]
    }
    foreach partition $partitions {
        lappend blocked [box_of $partition]
    }

    # full placement blockages keep cells out as a halo does, partial ones do not
    foreach blockage [$block getBlockages] {
        set density [$blockage getMaxDensity]
        if {[$blockage isSoft] || ($density > 0 && $density < 100)} {
            continue
        }
        lappend blocked [box_of $blockage]
    }
    lassign $core cx1 cy1 cx2 cy2
    set free_area [expr {double($cx2 - $cx1) * ($cy2 - $cy1) - [union_area $blocked $core]}]
    set utilization [expr {100.0 * $cell_area / $free_area}]
    figure cell_area_um2 [format %.0f [expr {$cell_area / $dbu / $dbu}]]
    figure free_area_um2 [format %.0f [expr {$free_area / $dbu / $dbu}]]
    figure utilization_pct [format %.2f $utilization]
    if {$utilization > $utilization_target + 1.0 || $utilization < $utilization_target - 3.0} {
        miss utilization [format "%.2f%% of the free core area, target %.0f%% (from %.0f%% to %.0f%% accepted)" \
            $utilization $utilization_target [expr {$utilization_target - 3.0}] [expr {$utilization_target + 1.0}]]
    }

    # keep-outs
    set cell_boxes [lmap inst $cells {box_of $inst}]
    set intruders 0
    foreach entry $halos {
        lassign $entry memory edge halo
        foreach inst $cells box $cell_boxes {
            if {[overlaps $box $halo]} {
                incr intruders
                if {$intruders <= 5} {
                    miss halo "[$inst getName] overlaps [$memory getName] or its keep-out"
                }
            }
        }
        foreach other [concat $memories $partitions] {
            if {$other ne $memory && [overlaps [box_of $other] $halo]} {
                miss halo "[$other getName] overlaps [$memory getName] or its keep-out"
            }
        }
    }
    if {$intruders > 5} {
        miss halo "[expr {$intruders - 5}] more cells overlap memories or their keep-outs"
    }
    figure halo_intruders $intruders

    # memory orientation
    foreach entry $halos {
        lassign $entry memory edge halo
        set wanted ""
        foreach {count name_pattern pattern side} $facing {
            if {$count == [llength $memories] && [string match $name_pattern [string map {\\ {}} [$memory getName]]]
                    && [string match $pattern [[$memory getMaster] getName]]} {
                set wanted $side
                break
            }
        }
        if {$wanted eq ""} {
            miss orientation "[$memory getName] is a [[$memory getMaster] getName] among [llength $memories] memories, which this level does not plan"
        } elseif {$edge ne $wanted} {
            miss orientation "[$memory getName] ([$memory getOrient]) has its pins on the $edge edge, the plan faces them $wanted"
        }
    }

    # port sides
    set wrong_side 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$bterm getName]
        foreach {pattern side} $sides {
            if {[string match $pattern $name]} {
                break
            }
        }
        set actual [port_side $bterm $die]
        if {$actual ne $side} {
            incr wrong_side
            if {$wrong_side <= 10} {
                miss pin_side "$name lies on edge $actual, the plan puts it on $side"
            }
        }
    }
    if {$wrong_side > 10} {
        miss pin_side "[expr {$wrong_side - 10}] more ports on the wrong edge"
    }
    figure ports_off_side $wrong_side

    # top: samples below their partition, the raw bus over the middle channel
    if {$level eq "kpt_top"} {
        if {[llength $partitions] != 4} {
            miss partitions "[llength $partitions] partitions, the plan has 4"
        } else {
            foreach bterm [$block getBTerms] {
                set name [$bterm getName]
                lassign [box_of $bterm] x1 y1 x2 y2
                set x [expr {($x1 + $x2) / 2}]
                if {[regexp {^sample([0-3])_} $name -> index]} {
                    lassign [box_of [lindex $partitions $index]] px1 py1 px2 py2
                    if {$x < $px1 || $x > $px2} {
                        miss pin_side "$name is not below [[lindex $partitions $index] getName]"
                    }
                } elseif {[string match raw_* $name]} {
                    lassign [box_of [lindex $partitions 1]] ax1 ay1 ax2 ay2
                    lassign [box_of [lindex $partitions 2]] bx1 by1 bx2 by2
                    if {$x < ($ax1 + $ax2) / 2 || $x > ($bx1 + $bx2) / 2} {
                        miss pin_side "$name is not at the channel between [[lindex $partitions 1] getName] and [[lindex $partitions 2] getName]"
                    }
                }
            }
        }

        # channels between partitions
        set by_x [lsort -integer -index 0 [lmap partition $partitions {list [lindex [box_of $partition] 0] $partition}]]
        for {set i 0} {$i < [llength $by_x] - 1} {incr i} {
            set west [lindex $by_x $i 1]
            set east [lindex $by_x [expr {$i + 1}] 1]
            set width [um [expr {[lindex [box_of $east] 0] - [lindex [box_of $west] 2]}]]
            figure channel_[$west getName]_um [format %.2f $width]
            if {$width > 30.0 || $width < 0.0} {
                miss channel "[format %.2f $width] um between [$west getName] and [$east getName], at most 30 um"
            }
        }
    }

    # routing layers, from the flow's settings and from any wires
    set configured ""
    set settings [open $config_file]
    foreach line [split [read $settings] \n] {
        if {[regexp {^\s*(?:export\s+)?MAX_ROUTING_LAYER\s*[:?]?=\s*(\S+)} $line -> value]} {
            set configured $value
        }
    }
    close $settings
    figure max_routing_layer $configured
    if {$configured ne $top_layer} {
        miss routing_layers "the flow routes signals up to [expr {$configured eq "" ? "an unset layer" : $configured}], the plan stops at $top_layer"
    }
    set tech [ord::get_db_tech]
    set top_level [[$tech findLayer $top_layer] getRoutingLevel]
    set high_nets 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT} {
                if {[[$decoder getLayer] getRoutingLevel] > $top_level} {
                    incr high_nets
                    break
                }
            }
        }
    }
    figure nets_above_top_layer $high_nets
    if {$high_nets > 0} {
        miss routing_layers "$high_nets signal nets are routed above $top_layer"
    }

    # grid layers over the logic, away from the macros and their straps
    set macro_boxes [lmap inst [concat $memories $partitions] {box_of $inst}]
    set supply_layers {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                # the patches that pad the via stacks are no stripes
                if {[$box isVia] || [$box getWireShapeType] eq "DRCFILL"} {
                    continue
                }
                set over_macro 0
                foreach macro_box $macro_boxes {
                    if {[overlaps [corners $box] $macro_box]} {
                        set over_macro 1
                        break
                    }
                }
                if {!$over_macro} {
                    dict incr supply_layers [[$box getTechLayer] getName]
                }
            }
        }
    }
    figure grid_layers [join [lsort [dict keys $supply_layers]] ,]
    foreach layer $grid_layers {
        if {![dict exists $supply_layers $layer]} {
            miss grid_layers "no supply stripe on $layer over the logic, the plan puts the grid on [join $grid_layers {, }]"
        }
    }
    foreach layer [dict keys $supply_layers] {
        if {$layer ni $grid_layers} {
            miss grid_layers "supply stripes on $layer over the logic, the plan puts the grid on [join $grid_layers {, }]"
        }
    }

    # scan chains, from the flow's chain list, traced in the layout
    set chains [dict create]
    set chain_members [dict create]
    set listed [dict create]
    set list [open $chain_file]
    gets $list
    while {[gets $list line] >= 0} {
        if {[string trim $line] eq ""} {
            continue
        }
        lassign [split $line \t] chain scan_in scan_out position instance
        dict set chains $chain scan_in $scan_in
        dict set chains $chain scan_out $scan_out
        dict lappend chain_members $chain [list $position $instance]
        dict incr listed $instance
    }
    close $list
    figure scan_chains [dict size $chains]
    if {[dict size $chains] != [llength $chain_ports]} {
        miss scan_chains "[dict size $chains] chains, the plan has [llength $chain_ports]"
    }
    set lengths {}
    dict for {chain fields} $chains {
        set members [lmap entry [lsort -integer -index 0 [dict get $chain_members $chain]] {lindex $entry 1}]
        lappend lengths [llength $members]
        figure scan_chain_${chain}_length [llength $members]
        set scan_in [dict get $fields scan_in]
        set scan_out [dict get $fields scan_out]
        if {![regexp {^scan_in\[(\d+)\]$} $scan_in -> port] || $port ni $chain_ports || $scan_out ne "scan_out\[$port\]"} {
            miss scan_chains "chain $chain runs from $scan_in to $scan_out, not on this level's scan ports"
            continue
        }
        set bterm [$block findBTerm $scan_in]
        if {$bterm eq "NULL"} {
            miss scan_chains "chain $chain: no port $scan_in"
            continue
        }
        set net [$bterm getNet]
        set broken ""
        foreach member $members {
            set inst [$block findInst $member]
            if {$inst eq "NULL" || [$inst findITerm SCD] eq "NULL"} {
                set broken "$member is not a scan flop of this layout"
                break
            }
            if {"$member/SCD" ni [net_loads $net]} {
                set broken "$member/SCD is not driven by the previous link"
                break
            }
            set net [[$inst findITerm Q] getNet]
        }
        if {$broken eq "" && $scan_out ni [net_loads $net]} {
            set broken "the last flop does not drive $scan_out"
        }
        if {$broken ne ""} {
            miss scan_chains "chain $chain: $broken"
        }
    }
    if {[llength $lengths] > 0} {
        set shortest [tcl::mathfunc::min {*}$lengths]
        set longest [tcl::mathfunc::max {*}$lengths]
        if {$shortest == 0 || $longest > 1.1 * $shortest} {
            miss scan_chains "lengths from $shortest to $longest differ by more than 10%"
        }
    }
    set unlisted 0
    foreach inst $cells {
        if {[$inst findITerm SCD] ne "NULL" && ![dict exists $listed [$inst getName]]} {
            incr unlisted
        }
    }
    dict for {instance count} $listed {
        if {$count > 1} {
            miss scan_chains "$instance is listed $count times"
        }
    }
    figure scan_flops_off_chain $unlisted
    if {$unlisted > 0} {
        miss scan_chains "$unlisted scan flops are on no chain"
    }
} message]} {
    puts "check_targets: $message"
    exit 2
}

# a miss listed in the pending list as targets_LEVEL_RULE stays open
set pending_keys {}
if {[info exists ::env(CHECK_PENDING)] && [file exists $::env(CHECK_PENDING)]} {
    set file [open $::env(CHECK_PENDING)]
    foreach line [split [read $file] \n] {
        lappend pending_keys [lindex [split [string trim $line]] 0]
    }
    close $file
}
set unlisted 0
foreach entry $misses {
    lassign $entry rule line
    if {"targets_${level}_$rule" in $pending_keys} {
        puts "$line (pending as targets_${level}_$rule)"
    } else {
        puts $line
        incr unlisted
    }
}
if {$unlisted > 0} {
    puts "check_targets: $level, misses: $unlisted"
    exit 1
}
if {[llength $misses] > 0} {
    puts "check_targets: $level holds every target checked but [llength $misses] pending"
    exit 0
}
puts "check_targets: $level holds every target checked"
exit 0
