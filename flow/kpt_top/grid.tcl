# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid, block pins on TopMetal2, which carries power alone
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_stripe -grid core -layer TopMetal2 -width 5.0 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# partitions, joined from TopMetal2 at their own TopMetal1 pins
define_pdn_grid -name partitions -macro -cells kpt_part -voltage_domains CORE
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

# memories, by master
# Their supply pins run upright on Metal4 and cover only part of the height
# (VDD! within 38.8 um of the pins, VDDARRAY! beyond 45.5 um), so Metal5
# straps cross them. With a VDD and a VSS strap in every 30 um, a VDD strap
# crosses both parts of a 512x64, and the straps take about 13 of the 71
# Metal5 tracks (18%) over the memories, where the band's east-west wires run.
set memory_masters {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[string match RM_IHPSG13_* [$master getName]] && [lsearch $memory_masters [$master getName]] < 0} {
        lappend memory_masters [$master getName]
    }
}
define_pdn_grid -name memories -macro -cells $memory_masters -voltage_domains CORE -halo 2.0
add_pdn_stripe -grid memories -layer Metal5 -width 2.0 -pitch 30.0 -offset 4.0 -spacing 5.5
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}
