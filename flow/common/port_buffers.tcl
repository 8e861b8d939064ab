# port buffers at their pins
# The placer pulls a port's buffer towards its loads, and repair then took
# some buffers out, so that a partition pin drove a wire 550 um long into the
# partition that the level above saw only as the pin's capacitance. Each
# buffer goes back beside its pin, and its net to the port is kept as it is.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set clock_ports {clk ctrl_clk}
set moved 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getName] in $clock_ports || [$net getSigType] ne "SIGNAL"} {
        continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} {
        continue
    }
    set inst [[lindex $iterms 0] getInst]
    if {![regexp {^(input|output)\d+$} [$inst getName]]} {
        continue
    }
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    set master [$inst getMaster]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2 - [$master getWidth] / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2 - [$master getHeight] / 2}]
    set x [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}]
    set y [expr {max([$core yMin], min($y, [$core yMax] - [$master getHeight]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    $net setDoNotTouch 1
    incr moved
}
puts "port buffers: $moved placed at their pins"
