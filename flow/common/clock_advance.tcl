# memory clock advance
# The memories' input hold is about 1 ns at the slow corner against a flop's
# clock-to-output, so their clock pins take a negative latency that the tree
# builds as skew.
set memories [get_cells -filter "ref_name =~ RM_IHPSG13_*" *]
set memory_clock_pins {}
foreach pin [get_pins -of_objects $memories -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] in {A_CLK A_BIST_CLK}} {
        lappend memory_clock_pins $pin
    }
}
puts "clock advance: [llength $memory_clock_pins] memory clock pins, $::env(MEMORY_CLOCK_ADVANCE) ns"
set_clock_latency -[expr {abs($::env(MEMORY_CLOCK_ADVANCE))}] $memory_clock_pins

# partition clock advance
# The tree takes a partition's insertion delay from its views' clock tree path,
# but flat timing still found the partitions' registers clocked about 0.5 ns
# after the band's, so their clock pins are advanced by that much more.
if {[info exists ::env(PARTITION_CLOCK_ADVANCE)]} {
    set partition_clock_pins [get_pins -of_objects [get_cells -filter "ref_name == kpt_part" *] -filter "lib_pin_name == clk"]
    puts "clock advance: [llength $partition_clock_pins] partition clock pins, $::env(PARTITION_CLOCK_ADVANCE) ns"
    set_clock_latency -[expr {abs($::env(PARTITION_CLOCK_ADVANCE))}] $partition_clock_pins
}
