# port buffers at their pins
# The placer pulls a port's buffer towards its loads, and repair then took
# some buffers out, so that a partition pin drove a wire 550 um long into the
# partition that the level above saw only as the pin's capacitance. Each
# buffer goes back beside its pin, and the buffer and its net to the port
# are kept as they are. With the net alone kept, repair at the top still
# replaced four raw_in buffers by buffers far from their pins.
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
    # the port buffer, or the buffer that timing-driven placement put in its
    # place
    set inst [[lindex $iterms 0] getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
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

    # A buffer whose loads lie far from its pin drives the whole wire, and
    # repair can no longer size it, so it takes a strong cell here.
    set far 0
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
        set box [$iterm getBBox]
        if {abs([$box xMin] - $x) + abs([$box yMin] - $y) > 300 * $dbu} {
            set far 1
        }
    }
    if {$far && [$master getName] in {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4}} {
        $inst swapMaster [[ord::get_db] findMaster sg13g2_buf_8]
    }
    $net setDoNotTouch 1
    $inst setDoNotTouch 1
    incr moved
}
puts "port buffers: $moved placed at their pins"

set unbuffered {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getName] in $clock_ports || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
        continue
    }
    lappend unbuffered [$bterm getName]
}
puts "port buffers: [llength $unbuffered] signal ports without a buffer: [lrange $unbuffered 0 9]"
