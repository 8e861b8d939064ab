# hand-off views of a routed level at one corner
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

set design $::env(DESIGN_NAME)
set corner $::env(CORNERS)
set view_dir $::env(VIEW_DIR)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
    format %.2f [expr {double($value) / $::dbu}]
}

# fill, decap, tap and antenna cells, by their LEF class
set physical_masters {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}} {
            lappend physical_masters [$master getName]
        }
    }
}

# corner-free views, written once from the slow session before extraction
if {$corner eq "slow"} {
    write_verilog -include_pwr_gnd $view_dir/${design}_physical.v
    write_verilog -remove_cells $physical_masters $view_dir/$design.v
    write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
    source [file join [file dirname [info script]] layout_report.tcl]
}

# parasitics of this corner
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $view_dir/${design}_$corner.spef
read_spef $view_dir/${design}_$corner.spef

# timing model in func, without port drivers, which write_timing_model would
# otherwise count into every arc
set ::env(SDC_FOR_VIEWS) 1
set ::env(SIGNOFF_MODE) func
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
report_parasitic_annotation
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$corner $view_dir/${design}_$corner.lib

# clock arrivals at this corner
set report [open $view_dir/${design}_clocks_$corner.rpt w]
foreach clock [all_clocks] {
    set name [get_name $clock]
    puts $report "clock $name period [format %.3f [get_property $clock period]]"
    with_output_to_variable latency {report_clock_latency -clock $clock -digits 3}
    puts $report $latency
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
        if {$pin eq "" || ![get_property $pin is_clock]} {
            continue
        }
        puts $report [format "clock_pin %-60s %-34s early %.3f late %.3f" [get_full_name $pin] [$master getName] \
            [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
    }
}
close $report
