# picture of the supply grid in a window at the centre of the core
foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# supply wires and cells, without the signal wires and the layers between
set hidden {}
foreach control {Nets/Signal Nets/Clock Layers/Metal2 Layers/Metal3 Layers/Metal4 Layers/TopMetal2 Misc/Instances/names} {
    lappend hidden -display_option [list $control false]
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set x [expr {double([$core xMin] + [$core xMax]) / 2 / $dbu}]
set y [expr {double([$core yMin] + [$core yMax]) / 2 / $dbu}]
set width 120.0
set height 80.0
set area [list [expr {$x - $width / 2}] [expr {$y - $height / 2}] [expr {$x + $width / 2}] [expr {$y + $height / 2}]]
save_image -resolution [expr {$width / $::env(PICTURE_WIDTH)}] -area $area {*}$hidden $::env(PICTURE_FILE)
