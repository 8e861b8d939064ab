export DESIGN_NAME = kpt_part
export DESIGN_NICKNAME = kpt_part
export PLATFORM = ihp-sg13g2

LEVEL_DIR := $(abspath $(dir $(DESIGN_CONFIG)))
COMMON_DIR := $(abspath $(LEVEL_DIR)/../common)
PROJECT_DIR := $(abspath $(LEVEL_DIR)/../..)

# constraints
export SDC_FILE = $(PROJECT_DIR)/constraints/kpt_part.sdc
export SCAN_EN_FREE = 1

# memories
MEMORIES = RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach m,$(MEMORIES),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(MEMORIES),$(PLATFORM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(MEMORIES),$(PLATFORM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach m,$(MEMORIES),$(PLATFORM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_GDS = $(foreach m,$(MEMORIES),$(PLATFORM_DIR)/gds/$(m).gds)
export CORNERS = slow fast

# floorplan, by the lane count of the RTL
LANES := $(shell sed -n 's/^ *localparam int LANES = \([0-9]*\);.*/\1/p' $(PROJECT_DIR)/rtl/kpt_pkg.sv)
ifeq ($(LANES),2)
export DIE_AREA = 0 0 899.04 1519.56
export CORE_AREA = 2.40 3.78 896.64 1515.78
else
export DIE_AREA = 0 0 724.32 1103.76
export CORE_AREA = 2.40 3.78 721.92 1099.98
endif
export MAKE_TRACKS = $(COMMON_DIR)/tracks.tcl
export FASTROUTE_TCL = $(COMMON_DIR)/routing.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# macros, scan swap and grid
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macros.tcl
export MACRO_PLACE_HALO = 0 0
export POST_MACRO_PLACE_TCL = $(COMMON_DIR)/capture_regions.tcl
export POST_TAPCELL_TCL = $(COMMON_DIR)/scan_swap.tcl
export PDN_TCL = $(LEVEL_DIR)/grid.tcl
export POST_PDN_TCL = $(LEVEL_DIR)/metal5_stripes.tcl

# placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(COMMON_DIR)/scan_stitch.tcl
export SCAN_CHAIN_PORTS = 0 1 2
export SCAN_NOT_LAST = *meta*
export PRE_IO_PLACEMENT_TCL = $(LEVEL_DIR)/pins.tcl
export PLACE_DENSITY = 0.70
export POST_GLOBAL_PLACE_TCL = $(COMMON_DIR)/port_buffers.tcl
export POST_RESIZE_TCL = $(COMMON_DIR)/placement.tcl

# clock tree
export PRE_CTS_TCL = $(COMMON_DIR)/clock_advance.tcl
export MEMORY_CLOCK_ADVANCE = 0.9
export CTS_CLUSTER_SIZE = 8
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(COMMON_DIR)/clock_tree.tcl
export CLOCK_TREE_SDC = $(SDC_FILE)
# hold repair keeps the margin of the repair on extracted wires
export HOLD_SLACK_MARGIN = 0.05
export SLEW_MARGIN = 30

# routing
# The memories' pins bring their own metal into the antenna ratio of the nets
# that reach them, so antenna repair keeps 30% below the ratios here. The top
# passed the antenna check without a margin, and with one its layout moved
# hold buffers onto the raw stage that broke the slew limit.
export ANTENNA_RATIO_MARGIN = 30
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
# wires across the memories read about 30% slower at sign-off than here
export ROUTED_MAX_SLEW = 0.7
