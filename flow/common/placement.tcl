# setup repair once the cells have places
# Long wires across the band and the corridor are known only now, and the
# clock tree step starts closer to its target when they are buffered here.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05 -repair_tns 100
