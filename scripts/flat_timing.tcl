set out $::env(FLAT_OUT)
set reports $::env(FLAT_REPORTS)
set facts [open $out/session.tsv w]

proc fact {args} {
    puts $::facts [join $args \t]
    flush $::facts
}

proc ns {seconds} {
    format %.4f [expr {$seconds * 1e9}]
}

# the timer gives INF where nothing arrives
proc finite {time} {
    expr {[string is double -strict $time] && abs($time) < 1e6}
}

# a pin under case analysis carries no arrival
proc constant {pin} {
    expr {[sta::pin_sim_logic_value $pin] in {0 1}}
}

proc leaf_pins {net} {
    set pins {}
    set iterator [$net connected_pin_iterator]
    while {[$iterator has_next]} {
        set pin [$iterator next]
        if {[$pin is_leaf]} {
            lappend pins $pin
        }
    }
    $iterator finish
    return $pins
}

# latest and earliest arrival over both edges, in ns; empty where none arrives
proc late_arrival {pins} {
    set times {}
    foreach pin $pins {
        foreach edge {rise fall} {
            set time [get_property $pin arrival_max_$edge]
            if {[finite $time]} {
                lappend times $time
            }
        }
    }
    if {![llength $times]} {
        return ""
    }
    tcl::mathfunc::max {*}$times
}

proc early_arrival {pins} {
    set times {}
    foreach pin $pins {
        foreach edge {rise fall} {
            set time [get_property $pin arrival_min_$edge]
            if {[finite $time]} {
                lappend times $time
            }
        }
    }
    if {![llength $times]} {
        return ""
    }
    tcl::mathfunc::min {*}$times
}

# libraries and netlists
foreach library $::env(FLAT_LIBERTY) {
    read_liberty $library
}
read_verilog $::env(FLAT_PART_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design kpt_top

set partitions [lsort [lmap cell [get_cells -filter "ref_name == kpt_part" *] { get_full_name $cell }]]
if {[llength $partitions] != 4} {
    error "expected 4 partition instances, found [llength $partitions]: $partitions"
}

# parasitics
proc read_parasitics {} {
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(FLAT_TOP_SPEF)] 1]
    read_spef $::env(FLAT_TOP_SPEF)
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(FLAT_PART_SPEF)] 1]
    foreach partition $::partitions {
        read_spef -path $partition $::env(FLAT_PART_SPEF)
    }
    sta::set_path_divider /
}
read_parasitics

# constraints
set ::clock_tree_built 1
source $::env(FLAT_SDC)
if {[info exists ::env(FLAT_EXTRA_SDC)] && $::env(FLAT_EXTRA_SDC) ne ""} {
    source $::env(FLAT_EXTRA_SDC)
}

# the SDC times the design for its port budgets, and the timer keeps the nets
# that it reduced then, which a later load does not reach, so the parasitics
# are read again
read_parasitics

report_parasitic_annotation -report_unannotated > $out/annotation.rpt
set annotation [read [open $out/annotation.rpt]]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "unreadable annotation report $out/annotation.rpt"
}
fact annotation $unannotated $partial

set clock [get_clocks clk]
set period [get_property $clock period]

# slack
if {"timing" in $reports} {
    foreach {side kind} {max setup min hold} {
        set worst [sta::worst_slack_cmd $side]
        set total [sta::total_negative_slack_cmd $side]
        set count [sta::endpoint_violation_count $side]
        set path [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
        set from [get_full_name [get_property $path startpoint]]
        set to [get_full_name [get_property $path endpoint]]
        fact $kind [ns $worst] [ns $total] $count $from $to
        report_checks -path_delay $side -group_path_count 5 -format full_clock_expanded \
            -fields {slew cap fanout} -digits 3 > $out/$kind.rpt
    }
}

# partition port budgets
# arrivals are taken at the partition's own port buffers: at the first cells
# inside for an input and at the driving cell for an output
if {"budgets" in $reports} {
    # the clock uncertainty and the partition's budgets of the constraints
    set mode $::env(SIGNOFF_MODE)
    set setup_uncertainty 0.24
    set hold_uncertainty 0.05

    # mean early and late register clock arrival of each partition, of the
    # top's own registers and of the whole chip
    set latencies {}
    foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
        if {[string match RM_* [get_property [$pin instance] ref_name]]} continue
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {![finite $early] || ![finite $late]} continue
        set level top
        regexp {^(u_part[0-9]+)/} [get_full_name $pin] -> level
        dict lappend latencies $level [list $early $late]
        dict lappend latencies chip [list $early $late]
    }
    dict for {level pairs} $latencies {
        set count [llength $pairs]
        set early_mean($level) [expr {[tcl::mathop::+ {*}[lmap pair $pairs { lindex $pair 0 }]] / $count}]
        set late_mean($level) [expr {[tcl::mathop::+ {*}[lmap pair $pairs { lindex $pair 1 }]] / $count}]
        fact mean $level [format %.4f [expr {($early_mean($level) + $late_mean($level)) / 2}]] \
            [format %.4f $early_mean($level)] [format %.4f $late_mean($level)] $count
    }

    foreach partition $partitions {
        if {![info exists early_mean($partition)]} {
            error "no clocked register found in $partition"
        }

        foreach pin [get_pins $partition/*] {
            set port [get_property $pin lib_pin_name]
            set direction [get_property $pin direction]
            if {$port eq "clk"} continue
            switch -glob $port {
                sample_* {
                    set group sample
                    set budget 3.5
                }
                scan_* {
                    set group scan
                    set budget [expr {$mode eq "shift" ? 20.0 : 4.0}]
                }
                default {
                    set group band
                    set budget 4.0
                }
            }

            set inside {}
            foreach leaf [leaf_pins [$pin net]] {
                if {![string match $partition/* [get_full_name $leaf]]} continue
                if {([get_property $leaf direction] eq "output") == ($direction eq "output")} {
                    lappend inside $leaf
                }
            }
            if {![llength $inside]} {
                fact port $partition $port $direction $group unconnected
                continue
            }
            if {[constant [lindex $inside 0]]} {
                fact port $partition $port $direction $group constant
                continue
            }
            set late [late_arrival $inside]
            set early [early_arrival $inside]
            if {$late eq "" || $early eq ""} {
                fact port $partition $port $direction $group untimed
                continue
            }

            # the partition's SDC counts an input from the late clock arrival
            # for setup and the early one for hold, and an output the other way
            # round, so the measures use the mean of the same side
            if {$direction eq "input"} {
                set late_from $late_mean($partition)
                set early_from $early_mean($partition)
                set late_limit $budget
                set early_limit 0.0
            } else {
                set late_from $early_mean($partition)
                set early_from $late_mean($partition)
                set late_limit [expr {$period - $setup_uncertainty - $budget}]
                set early_limit $hold_uncertainty
            }
            fact budget $partition $port $direction $group $budget \
                [format %.4f [expr {$late - $late_from}]] [format %.4f $late_limit] \
                [format %.4f [expr {$early - $early_from}]] [format %.4f $early_limit]
        }
    }
}

# functional memory paths
if {"sram" in $reports} {
    set memories [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]
    fact memories [llength $memories]
    foreach memory $memories {
        set name [get_full_name $memory]
        foreach {group patterns} {
            inputs {A_ADDR* A_DIN* A_BM* A_MEN A_WEN A_REN}
            read {A_DOUT*}
        } {
            set pins {}
            foreach pin [get_pins -of_objects $memory] {
                set pin_name [get_property $pin lib_pin_name]
                foreach pattern $patterns {
                    if {[string match $pattern $pin_name]} {
                        lappend pins $pin
                    }
                }
            }
            foreach {side kind} {max setup min hold} {
                set worst ""
                set worst_pin ""
                foreach pin $pins {
                    set slack [get_property $pin slack_$side]
                    if {![finite $slack]} continue
                    if {$worst eq "" || $slack < $worst} {
                        set worst $slack
                        set worst_pin $pin
                    }
                }
                if {$worst eq ""} {
                    fact sram $name [get_property $memory ref_name] $group $kind untimed [llength $pins]
                    continue
                }
                fact sram $name [get_property $memory ref_name] $group $kind [format %.4f $worst] [get_full_name $worst_pin]
                set through [expr {$group eq "read" ? "-through" : "-to"}]
                report_checks -path_delay $side $through $worst_pin -format full_clock_expanded \
                    -fields {slew cap fanout} -digits 3 >> $out/sram_$kind.rpt
            }
        }
    }
}

fact done
close $facts
