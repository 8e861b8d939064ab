# synthesis
SYNTH_EXE := gatesyn
SYNTH_RUN = $(SYNTH_EXE) $(TOOLS_DIR)/synth.tcl

# place and route, run through OpenROAD-flow-scripts
PNR_EXE := $(shell command -v laypnr)
ORFS_TOOL_ARGS = OPENROAD_EXE=$(PNR_EXE) CTS_ARGS="$(PNR_CTS_ARGS) $(PNR_CTS_ARGS_$(1))" PRE_GLOBAL_ROUTE_TCL=$(CURDIR)/$(TOOLS_DIR)/global_route_repair.tcl \
	PRE_DETAIL_ROUTE_TCL=$(CURDIR)/$(TOOLS_DIR)/antenna_margin.tcl \
	ECO_REPAIR_TCL=$(CURDIR)/$(TOOLS_DIR)/eco_repair.tcl \
	POST_DETAIL_ROUTE_TCL=$(CURDIR)/$(TOOLS_DIR)/routed_repair.tcl

# The tree builds the memories' negative pin latency as skew. These flags
# replace the flow's own, so the cluster size of 8 is repeated here.
PNR_CTS_ARGS := -sink_clustering_size 8 -repair_clock_nets -latency_as_skew

# Left free, the top's tree clocked the partitions' registers about 1.1 ns
# ahead of the band's at the slow corner (a partition clock pin at 0.96 ns,
# the band at 3.09 ns, the views' clock tree path about 1.0 ns), which cost
# hold cells on every partition output. The bound holds the skew, the memories'
# asked advance aside, to 0.3 ns.
PNR_CTS_ARGS_kpt_top := -max_skew 0.3

# layout reads and pictures that need stock OpenROAD
OPENROAD_EXE_STOCK := $(shell command -v openroad)

# simulation and equivalence
SIM_EXE := poppy
EQUIV_EXE := eqcheck
EQUIV_RUN = $(TOOLS_DIR)/equivalence.sh
