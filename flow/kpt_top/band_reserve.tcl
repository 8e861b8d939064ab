# Metal2 reserve over the band
# The level keeps a Metal2 reserve of 35% for the channels between the
# partitions, which hold no cells, and the band takes 30% more here, which
# gives it the 65% that pin access needs in the partitions too. With 65%
# everywhere the channel that raw_in climbs was about 10 tracks short over the
# whole height of the partitions.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band_bottom 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "kpt_part"} {
        set band_bottom [expr {max($band_bottom, [[$inst getBBox] yMax])}]
    }
}

# The reserve starts at the first gcell row wholly in the band. Cut from the
# band's edge, it also took the channel's last row of gcells, where the raw
# bus and the clock turn into the band, and that row was 15 tracks over.
set gcell 7.2
set band_bottom [expr {ceil(double($band_bottom) / $dbu / $gcell) * $gcell}]
set die [$block getDieArea]

# The last column of gcells, where the east edge's remainder joins the last
# full gcell, holds the register port's and scan's port buffers and little
# else, and is left out as well. Inside the reserve its Metal2 was one track
# over on several edges beside those buffers. The region ends in the middle
# of the column before it, since a corner on a gcell's edge takes the gcell
# beyond it.
set band_east [expr {(floor(double([$die xMax]) / $dbu / $gcell) - 1.5) * $gcell}]
set_global_routing_region_adjustment [list [expr {double([$die xMin]) / $dbu}] $band_bottom \
    $band_east [expr {double([$die yMax]) / $dbu}]] -layer Metal2 -adjustment 0.3
