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

proc hold_port_buffer {block bterm inst} {
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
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
    [$bterm getNet] setDoNotTouch 1
    $inst setDoNotTouch 1
}

# the port buffer, or the buffer that timing-driven placement put in its
# place
set moved 0
set unbuffered {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getName] in $clock_ports || [$net getSigType] ne "SIGNAL"} {
        continue
    }
    set iterms [$net getITerms]
    set inst ""
    if {[llength $iterms] == 1} {
        set inst [[lindex $iterms 0] getInst]
    }
    if {$inst ne "" && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        hold_port_buffer $block $bterm $inst
        incr moved
    } else {
        lappend unbuffered $bterm
    }
}
puts "port buffers: $moved placed at their pins"

# An input with a single load that is no buffer, where timing-driven
# placement replaced the port buffer by an inverter, gets a new buffer. Without it a sample pin drove a wire 550 um
# into the partition, and the level above buffered that load again.
set inserted 0
set left {}
foreach bterm $unbuffered {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || [llength [$net getITerms]] != 1} {
        lappend left [$bterm getName]
        continue
    }
    insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_2 -buffer_name port_buffer -net_name port_net
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} {
        error "port buffers: [$bterm getName] still has [llength $iterms] loads after its buffer"
    }
    hold_port_buffer $block $bterm [[lindex $iterms 0] getInst]
    incr inserted
}
puts "port buffers: $inserted inserted, [llength $left] ports left as they are: [lrange $left 0 9]"

# port nets into a block
# The block's port budget leaves 0.3 ns between the top's sample ports and the
# partition's sample pins, which the top's repairs do not see, since the
# block's timing view passes the path with 3 ns to spare. Hold repair put two
# buffers on 21 of these nets and the arrival at the partition pin reached
# 3.591 ns against 3.5 in flat timing, while flat hold at those pins kept
# 0.23 ns without them. The net from each such port buffer to the block is
# kept as it is.
if {[info exists ::env(PORT_BLOCK_MASTERS)]} {
    set kept 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $clock_ports} {
            continue
        }
        set iterms [[$bterm getNet] getITerms]
        if {[llength $iterms] != 1} {
            continue
        }
        set buffer [[lindex $iterms 0] getInst]
        set output [[$buffer findITerm X] getNet]
        set loads [lsearch -all -inline -not [$output getITerms] [$buffer findITerm X]]
        if {[llength $loads] == 0} {
            continue
        }
        set into_block 1
        foreach iterm $loads {
            if {[[[$iterm getInst] getMaster] getName] ni $::env(PORT_BLOCK_MASTERS)} {
                set into_block 0
            }
        }
        if {$into_block} {
            $output setDoNotTouch 1
            incr kept
        }
    }
    if {$kept == 0} {
        error "port buffers: no port buffer drives a pin of $::env(PORT_BLOCK_MASTERS) alone"
    }
    puts "port buffers: $kept nets from a port buffer into a block kept"
}
