# setup repair once the cells have places
# Long wires across the band and the corridor are known only now, and the
# clock tree step starts closer to its target when they are buffered here.
estimate_parasitics -placement

# electrical repair of the scan_mode nets
# The constraints hold scan_mode constant, so the estimates leave its nets
# without wires and repair passes them by, while sign-off judges their slew
# too (at the top an inv_1 drove 0.25 pF of scan_mode wire at 1.54 ns). The
# constant is lifted for one electrical repair, which then finds only those
# nets, and set again to the functional mode's value.
unset_case_analysis [get_ports scan_mode]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_mode]
estimate_parasitics -placement

repair_timing -setup -setup_margin 0.05 -repair_tns 100
