# synthesis
SYNTH_EXE := gatesyn
SYNTH_RUN = $(SYNTH_EXE) $(TOOLS_DIR)/synth.tcl

# place and route, run through OpenROAD-flow-scripts
PNR_EXE := $(shell command -v laypnr)
ORFS_TOOL_ARGS = OPENROAD_EXE=$(PNR_EXE)

# layout reads and pictures that need stock OpenROAD
OPENROAD_EXE_STOCK := $(shell command -v openroad)

# simulation and equivalence
SIM_EXE := poppy
EQUIV_EXE := eqcheck
EQUIV_RUN = $(TOOLS_DIR)/equivalence.sh
