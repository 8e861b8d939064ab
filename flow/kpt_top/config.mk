export DESIGN_NAME = kpt_top
export DESIGN_NICKNAME = kpt_top
export PLATFORM = ihp-sg13g2

LEVEL_DIR := $(abspath $(dir $(DESIGN_CONFIG)))
COMMON_DIR := $(abspath $(LEVEL_DIR)/../common)
PROJECT_DIR := $(abspath $(LEVEL_DIR)/../..)
BUILD_DIR ?= $(PROJECT_DIR)/build

# constraints
export SDC_FILE = $(PROJECT_DIR)/constraints/kpt_top.sdc
export SCAN_EN_FREE = 1

# memories and the placed partition's views
MEMORIES = RM_IHPSG13_1P_512x64_c2_bm_bist
PARTITION = $(BUILD_DIR)/kpt_part/kpt_part
export ADDITIONAL_LEFS = $(foreach m,$(MEMORIES),$(PLATFORM_DIR)/lef/$(m).lef) $(PARTITION).lef
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(MEMORIES),$(PLATFORM_DIR)/lib/$(m)_slow_1p08V_125C.lib) $(PARTITION)_slow.lib
export ADDITIONAL_FAST_LIBS = $(foreach m,$(MEMORIES),$(PLATFORM_DIR)/lib/$(m)_fast_1p32V_m55C.lib) $(PARTITION)_fast.lib
export ADDITIONAL_TYP_LIBS = $(foreach m,$(MEMORIES),$(PLATFORM_DIR)/lib/$(m)_typ_1p20V_25C.lib) $(PARTITION)_typ.lib
export ADDITIONAL_GDS = $(foreach m,$(MEMORIES),$(PLATFORM_DIR)/gds/$(m).gds) $(BUILD_DIR)/kpt_part/final.gds
export CORNERS = slow fast

# floorplan, by the lane count of the RTL
LANES := $(shell sed -n 's/^ *localparam int LANES = \([0-9]*\);.*/\1/p' $(PROJECT_DIR)/rtl/kpt_pkg.sv)
ifeq ($(LANES),2)
export DIE_AREA = 0 0 3711.84 1855.98
export CORE_AREA = 2.88 3.78 3708.96 1852.20
else
export DIE_AREA = 0 0 3017.28 1508.22
export CORE_AREA = 2.88 3.78 3014.40 1504.44
endif
export MAKE_TRACKS = $(COMMON_DIR)/tracks.tcl
export FASTROUTE_TCL = $(COMMON_DIR)/routing.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export METAL2_RESERVE = 0.35
# The top's detailed routing takes about 20 s, so its Metal3 reserve is 0.3:
# at 0.5 the band's rows under the event buffer pair, where the east-west
# buses run on Metal3 and Metal5, entered detailed routing 1,783 tracks over
# the global router's capacity; at 0.3, 222.
export METAL3_RESERVE = 0.3

# macros, scan swap and grid
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macros.tcl
export MACRO_PLACE_HALO = 0 0
export POST_MACRO_PLACE_TCL = $(COMMON_DIR)/capture_regions.tcl
export POST_TAPCELL_TCL = $(COMMON_DIR)/scan_swap.tcl
export PDN_TCL = $(LEVEL_DIR)/grid.tcl

# placement
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(LEVEL_DIR)/raw_stages.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(COMMON_DIR)/scan_stitch.tcl
export SCAN_CHAIN_PORTS = 12 13 14 15
export SCAN_NOT_LAST = *meta*
export PRE_IO_PLACEMENT_TCL = $(LEVEL_DIR)/pins.tcl
export IO_PLACER_H = Metal3 Metal5
export IO_PLACER_V = Metal2 Metal4
export PLACE_DENSITY = 0.70
export POST_GLOBAL_PLACE_TCL = $(COMMON_DIR)/port_buffers.tcl
export PORT_BLOCK_MASTERS = kpt_part
export POST_RESIZE_TCL = $(COMMON_DIR)/placement.tcl

# clock tree
export PRE_CTS_TCL = $(COMMON_DIR)/clock_advance.tcl
export MEMORY_CLOCK_ADVANCE = 0.9
export CTS_CLUSTER_SIZE = 8
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(COMMON_DIR)/clock_tree.tcl
export CLOCK_TREE_SDC = $(SDC_FILE)
# Hold repair keeps the margin of the repair on extracted wires. At 0.1 ns
# it put 546 cells on partition outputs into the band that had 0.065 ns.
export HOLD_SLACK_MARGIN = 0.05
# Flat timing counts the top's port budgets from the mean clock arrival of
# every register on the die, which the partitions' registers bring up to
# 0.1 ns earlier than the top's own at the fast corner, so the ECO round in
# shift times the register port's and the scan inputs that much earlier. As a
# margin of 0.13 ns for the whole round, this put 764 hold cells in the band,
# 475 of them on memory inputs.
export EARLY_INPUTS = reg_req reg_write reg_addr* reg_wdata* scan_in*
export EARLY_INPUT_NS = 0.1

# routing
export GLOBAL_ROUTE_SETUP_TCL = $(LEVEL_DIR)/band_reserve.tcl
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
export ROUTED_MAX_SLEW = 0.8
