# read data capture flops at the memory pins
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pin_halo [expr {int(10.0 * $dbu)}]
set depth [expr {int(15.12 * $dbu)}]
set width [expr {int(24.96 * $dbu)}]

foreach memory [$block getInsts] {
    if {![string match RM_IHPSG13_* [[$memory getMaster] getName]]} {
        continue
    }

    # The memories' Liberty gives A_DOUT a load limit of 6.4e-14 pF, which no
    # wire meets, so repair would put a buffer between each pin and its
    # capture flop. The nets stay as wired and the flops stand at the pins.
    set flops {}
    foreach iterm [$memory getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set net [$iterm getNet]
        $net setDoNotTouch 1
        foreach load [$net getITerms] {
            if {[$load getInst] ne $memory && [[$load getInst] findITerm CLK] ne "NULL"} {
                lappend flops [$load getInst]
            }
        }
    }

    # a strip beyond the halo of the pin edge, four rows deep along a
    # horizontal edge and a scan flop and a half wide along an upright one
    set box [$memory getBBox]
    switch [$memory getOrient] {
        R0 - MY {
            set strip [list [$box xMin] [expr {[$box yMin] - $pin_halo - $depth}] [$box xMax] [expr {[$box yMin] - $pin_halo}]]
        }
        MX - R180 {
            set strip [list [$box xMin] [expr {[$box yMax] + $pin_halo}] [$box xMax] [expr {[$box yMax] + $pin_halo + $depth}]]
        }
        R90 - MYR90 {
            set strip [list [expr {[$box xMax] + $pin_halo}] [$box yMin] [expr {[$box xMax] + $pin_halo + $width}] [$box yMax]]
        }
        R270 - MXR90 {
            set strip [list [expr {[$box xMin] - $pin_halo - $width}] [$box yMin] [expr {[$box xMin] - $pin_halo}] [$box yMax]]
        }
        default {
            error "capture: [$memory getName] has orientation [$memory getOrient]"
        }
    }
    set name "[$memory getName]_capture"
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}$strip
    set group [odb::dbGroup_create $region $name]
    foreach flop $flops {
        $group addInst $flop
    }
    puts "capture: [llength $flops] flops beside [$memory getName]"
}
