# swap every flop for its scan twin
# The swap comes ahead of placement, so that the placer spreads the wider scan
# cells from the start.
set block [ord::get_db_block]
set db [ord::get_db]

set scan_twins {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}

# nets held against repair are released while their flops change
set held {}
foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
        $net setDoNotTouch 0
        lappend held $net
    }
}

set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $scan_twins $master_name]} {
        continue
    }
    set twin [$db findMaster [dict get $scan_twins $master_name]]

    # a new instance under the old name keeps the register names for equivalence
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    set group [$inst getGroup]
    $inst rename "${name}_unscanned"
    set scan_flop [odb::dbInst_create $block $twin $name]
    if {$group ne "NULL"} {
        $group addInst $scan_flop
    }
    dict for {pin net} $connections {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SCE] connect $scan_enable
    odb::dbInst_destroy $inst
    incr swapped
}
foreach net $held {
    $net setDoNotTouch 1
}
puts "scan swap: $swapped flops"
