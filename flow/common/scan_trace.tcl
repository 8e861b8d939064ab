# scan chains of a routed level, traced link by link on the routed netlist,
# with the clocks that reach their flops in one mode
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

set mode $::env(SCAN_LIST_MODE)
set ::env(SIGNOFF_MODE) $mode
unset -nocomplain ::env(SCAN_EN_FREE)
read_sdc $::env(SCAN_LIST_SDC)
set block [ord::get_db_block]

# The driver of a net, followed back through buffers, delay cells and
# inverters: {port NAME inversions} or {INSTANCE PIN inversions}.
proc net_source {net {inversions 0}} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list port [$bterm getName] $inversions]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set inputs [lmap pin [$inst getITerms] {
            if {![$pin isInputSignal] || [$pin getNet] eq "NULL"} continue
            set pin
        }]
        set master [[$inst getMaster] getName]
        if {[$inst findITerm CLK] eq "NULL" && [llength $inputs] == 1 && ![[$inst getMaster] isBlock]} {
            if {[string match *inv* $master]} {
                incr inversions
            }
            return [net_source [[lindex $inputs 0] getNet] $inversions]
        }
        return [list [$inst getName] [[$iterm getMTerm] getName] $inversions]
    }
    return [list none none $inversions]
}

proc pin_clocks {inst} {
    set pin [get_pins -quiet [$inst getName]/CLK]
    if {$pin eq ""} {
        return none
    }
    set names [lsort [lmap clock [get_property $pin clocks] {get_name $clock}]]
    if {![llength $names]} {
        return none
    }
    join $names ,
}

# the flow's chain table, by scan output
set table [open $::env(SCAN_LIST_TABLE)]
gets $table header
if {$header ne "chain\tscan_in\tscan_out\tposition\tinstance"} {
    error "scan_trace: unexpected header in $::env(SCAN_LIST_TABLE)"
}
set inputs {}
set chains {}
while {[gets $table line] >= 0} {
    lassign [split $line \t] chain scan_in scan_out position name
    dict set inputs $scan_out $scan_in
    dict lappend chains $scan_out $name
}
close $table

set out [open $::env(SCAN_LIST_OUT) w]
puts $out "mode\t$mode"
puts $out "commit\t$::env(SCAN_LIST_COMMIT)"
dict for {scan_out flops} $chains {
    set scan_in [dict get $inputs $scan_out]
    set breaks {}
    set inversions 0
    set clocks {}
    set previous [list port $scan_in]
    foreach name $flops {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [$inst findITerm SCD] eq "NULL"} {
            lappend breaks "$name: no scan flop"
            set previous [list $name Q]
            continue
        }
        lassign [net_source [[$inst findITerm SCD] getNet]] source pin count
        incr inversions $count
        if {[list $source $pin] ne $previous} {
            lappend breaks "$name: scan input from $source/$pin"
        }
        dict incr clocks [pin_clocks $inst]
        set previous [list $name Q]
    }
    set port [$block findBTerm $scan_out]
    if {$port eq "NULL"} {
        lappend breaks "$scan_out: no such port"
    } else {
        lassign [net_source [$port getNet]] source pin count
        incr inversions $count
        if {[list $source $pin] ne $previous} {
            lappend breaks "$scan_out: driven from $source/$pin"
        }
    }
    set clock_text [join [lmap {clock count} $clocks {string cat $clock : $count}] " "]
    set last_clock none
    set last [$block findInst [lindex $flops end]]
    if {$last ne "NULL"} {
        set last_clock [pin_clocks $last]
    }
    puts $out [join [list chain $scan_in $scan_out [llength $flops] [lindex $flops 0] [lindex $flops end] \
        [llength $breaks] $inversions $clock_text $last_clock] \t]
    foreach text [lrange $breaks 0 4] {
        puts $out "break\t$scan_out\t$text"
    }
}

# chains of hardened partitions, from the level's ports through their pins
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![string match scan_in* $pin] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set scan_out_pin [string map {scan_in scan_out} $pin]
        lassign [net_source [$iterm getNet]] kind name count_in
        set source_in [expr {$kind eq "port" ? $name : "$kind/$name"}]
        set port_out none
        set count_out 0
        foreach bterm [$block getBTerms] {
            if {![string match scan_out* [$bterm getName]]} {
                continue
            }
            lassign [net_source [$bterm getNet]] source source_pin count
            if {$source eq [$inst getName] && $source_pin eq $scan_out_pin} {
                set port_out [$bterm getName]
                set count_out $count
            }
        }
        puts $out [join [list partition [$inst getName] $pin $source_in $scan_out_pin $port_out [expr {$count_in + $count_out}]] \t]
    }
}
close $out
