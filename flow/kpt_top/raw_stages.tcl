# raw capture bus stages, found by their ports
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Follows a net through buffers to the flops or ports at its far end.
proc raw_stage_flops {net pin} {
    set flops {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master] && [$iterm isInputSignal]} {
            set next [[$inst findITerm X] getNet]
            if {$next ne "NULL"} {
                lappend flops {*}[raw_stage_flops $next $pin]
            }
        } elseif {[[$iterm getMTerm] getName] eq $pin && [$inst findITerm CLK] ne "NULL"} {
            lappend flops $inst
        }
    }
    return $flops
}

proc raw_stage_drivers {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[$inst findITerm CLK] ne "NULL"} {
            return [list $inst]
        }
        set input [[$inst findITerm A] getNet]
        if {$input ne "NULL"} {
            return [raw_stage_drivers $input]
        }
    }
    return {}
}

set stage_one {}
set stage_two {}
foreach bterm [$block getBTerms] {
    if {[string match raw_in* [$bterm getName]]} {
        lappend stage_one {*}[raw_stage_flops [$bterm getNet] D]
    } elseif {[string match raw_out* [$bterm getName]]} {
        lappend stage_two {*}[raw_stage_drivers [$bterm getNet]]
    }
}

# first stage at the band's south side above the channel between u_part1 and
# u_part2, second stage at the north edge just east of the event buffer pair,
# in the gap that the north ports face
set partitions {}
set pair_east 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "kpt_part"} {
        lappend partitions $inst
    } elseif {[string match RM_IHPSG13_1P_512x64_* $master] && [string match *event* [$inst getName]]} {
        set pair_east [expr {max($pair_east, [[$inst getBBox] xMax])}]
    }
}
set partitions [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $partitions]
set centre [expr {([[[lindex $partitions 1] getBBox] xMax] + [[[lindex $partitions 2] getBBox] xMin]) / 2}]
set band_bottom [[[lindex $partitions 0] getBBox] yMax]
set core_top [[$block getCoreArea] yMax]
set width [expr {int(90 * $dbu)}]
set height [expr {int(95 * $dbu)}]
set halo [expr {int(2 * $dbu)}]

foreach {name flops x1 y1 y2} [list \
        raw_stage_one $stage_one [expr {$centre - $width / 2}] $band_bottom [expr {$band_bottom + $height}] \
        raw_stage_two $stage_two [expr {$pair_east + $halo}] [expr {$core_top - $height}] $core_top] {
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region $x1 $y1 [expr {$x1 + $width}] $y2
    set group [odb::dbGroup_create $region $name]
    foreach flop $flops {
        $group addInst $flop
    }
    puts "raw stages: [llength $flops] flops in $name"
}
