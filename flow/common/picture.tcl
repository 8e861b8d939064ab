# layout picture of a placed level, from its DEF
foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# cells and memories, without the grid that would hide them
set hidden {}
foreach control {Nets/Power Nets/Ground Layers/Metal5 Layers/TopMetal1 Layers/TopMetal2 Misc/Instances/names} {
    lappend hidden -display_option [list $control false]
}
set block [ord::get_db_block]
set microns_per_pixel [expr {double([[$block getDieArea] dx]) / [$block getDbUnitsPerMicron] / $::env(PICTURE_WIDTH)}]
save_image -resolution $microns_per_pixel {*}$hidden $::env(PICTURE_FILE)
