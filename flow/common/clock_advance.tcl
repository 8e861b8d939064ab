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

