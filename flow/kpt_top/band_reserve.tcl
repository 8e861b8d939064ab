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
set die [$block getDieArea]
set_global_routing_region_adjustment [list [expr {double([$die xMin]) / $dbu}] [expr {double($band_bottom) / $dbu}] \
    [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]] -layer Metal2 -adjustment 0.3
