SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

TOOLS_DIR := tools
include $(TOOLS_DIR)/tools.mk

BUILD := build
THREADS ?= $(or $(NUM_CORES),6)
LEVELS := kpt_part kpt_top
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2

.PHONY: all flow help
all: flow

help:
	@echo "make flow                 synthesis and placement of both levels"
	@echo "make synth-LEVEL          netlist in build/LEVEL/synth.v"
	@echo "make place-LEVEL          placed design in build/LEVEL/placed.def"
	@echo "make route-LEVEL          clock tree, routing and GDS in build/LEVEL/final.def and final.gds"
	@echo "make route                both levels to GDS"
	@echo "make signoff              both levels to GDS, the sign-off command and the own checks"
	@echo "make abstract-kpt_part    LEF and Liberty views of the routed partition"
	@echo "make pictures             placed and routed layout pictures in doc/img"
	@echo "make check-targets        placed levels against the floorplan and scan targets"
	@echo "make equivalence          routed netlists against the RTL"
	@echo "make check-flow           placed and routed timing and router checks against signoff/pending"
	@echo "make ci                   the checks of continuous integration"
	@echo "make lane-bench           the lane core testbench on its cases and the kill sweep"
	@echo "make unit-bench           the unit testbenches of the top and the partition"
	@echo "make synth-record         the partition's area by sub-block, the lane's units kept apart (RECORD_LANES=2 for two lanes)"
	@echo "make cell-growth          standard-cell area by class at each stage after placement"
	@echo "LEVEL is one of: $(LEVELS)"

flow: place-kpt_part place-kpt_top

.PHONY: route
route: route-kpt_part route-kpt_top

.PHONY: equivalence
equivalence: equivalence-kpt_part equivalence-kpt_top

# the placed levels against the floorplan and scan targets
.PHONY: check-targets
check-targets: flow
	scripts/check_targets.sh kpt_part
	PARTITION_LEF=$(BUILD)/kpt_part/kpt_part.lef scripts/check_targets.sh kpt_top

# the flow's placed and routed results against the pending list
.PHONY: check-flow
check-flow: flow route
	scripts/check_flow.sh $(BUILD) signoff/pending

# the checks of continuous integration, counted step by step
.PHONY: ci
ci:
	scripts/ci.sh

# the lane core testbench on its cases and on the kill sweep
.PHONY: lane-bench
lane-bench:
	LANE_DIR=$(BUILD)/lane scripts/lane_bench.sh

# the unit testbenches of tb/top and tb/part in the four-state simulator
.PHONY: unit-bench
unit-bench:
	UNIT_DIR=$(BUILD)/unit scripts/unit_bench.sh

# both levels from the RTL to GDS, the sign-off command and the own checks
.PHONY: signoff
signoff:
	scripts/signoff.sh

# A stamp holds the hash of a step's inputs and is rewritten only when that
# hash changes, so steps redo on content and never on file dates.
# $(1): input files, $(2): settings that the step also depends on
define write_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1) /dev/null; echo '$(strip $(2))'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

# synthesis
RTL := rtl/kpt_pkg.sv $(filter-out rtl/kpt_pkg.sv,$(sort $(wildcard rtl/*.sv)))
STDCELL_SLOW := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
STDCELL_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
DONT_USE := sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2

kpt_part_MEMORIES := RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
kpt_part_BLACKBOX :=
kpt_part_PARAMETERS :=
kpt_top_MEMORIES := RM_IHPSG13_1P_512x64_c2_bm_bist
kpt_top_BLACKBOX := kpt_part
kpt_top_PARAMETERS :=
kpt_part_CLOCKS := clk
kpt_top_CLOCKS := clk ctrl_clk
kpt_part_RESETS :=
kpt_top_RESETS := rst_n ctrl_rst_n

synth_libs = $(STDCELL_SLOW) $(foreach m,$($(1)_MEMORIES),$(PLATFORM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
synth_lefs = $(TECH_LEF) $(STDCELL_LEF) $(foreach m,$($(1)_MEMORIES),$(PLATFORM_DIR)/lef/$(m).lef)

define synth_rules
.PHONY: synth-$(1)
synth-$(1): $(BUILD)/$(1)/synth.v

$(BUILD)/$(1)/stamps/synth.sha: FORCE
	$$(call write_stamp,$(RTL) constraints/$(1).sdc $(TOOLS_DIR)/synth.tcl $(TOOLS_DIR)/tools.mk,\
		$(call synth_libs,$(1)) $(DONT_USE) $($(1)_BLACKBOX) $($(1)_PARAMETERS))

$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/stamps/synth.sha
	@mkdir -p $(BUILD)/$(1)/synth
	SYNTH_TOP=$(1) SYNTH_RTL="$(RTL)" SYNTH_SDC=constraints/$(1).sdc SYNTH_SDC_DIR=/opt/signoff \
	SYNTH_LIBS="$(call synth_libs,$(1))" SYNTH_LEFS="$(call synth_lefs,$(1))" SYNTH_DONT_USE="$(DONT_USE)" \
	SYNTH_BLACKBOX="$($(1)_BLACKBOX)" SYNTH_PARAMETERS="$($(1)_PARAMETERS)" SYNTH_THREADS=$(THREADS) \
	SYNTH_OUT=$(BUILD)/$(1)/synth SYNTH_NETLIST=$$@ \
	$(SYNTH_RUN) > $(BUILD)/$(1)/synth/synth.log 2>&1 || { tail -20 $(BUILD)/$(1)/synth/synth.log; exit 1; }
	@grep -h 'FLOW-040' $(BUILD)/$(1)/synth/synth.log || true
endef
$(foreach level,$(LEVELS),$(eval $(call synth_rules,$(level))))

# the partition synthesized with its units kept apart, for the area
# record by sub-block; RECORD_LANES overrides the lane count
RECORD_LANES ?=
LANE_UNITS := kpt_lane kpt_lane_core kpt_mul kpt_recip kpt_detector kpt_batch_sorter kpt_histogram \
	kpt_sram kpt_part_bist kpt_sequencer kpt_part_cfg
.PHONY: synth-record
synth-record:
	@mkdir -p $(BUILD)/synth_record
	SYNTH_TOP=kpt_part SYNTH_RTL="$(RTL)" SYNTH_SDC=constraints/kpt_part.sdc SYNTH_SDC_DIR=/opt/signoff \
	SYNTH_LIBS="$(call synth_libs,kpt_part)" SYNTH_LEFS="$(call synth_lefs,kpt_part)" SYNTH_DONT_USE="$(DONT_USE)" \
	SYNTH_BLACKBOX="" SYNTH_PARAMETERS="$(if $(RECORD_LANES),LANES=$(RECORD_LANES))" SYNTH_THREADS=$(THREADS) SYNTH_KEEP="$(LANE_UNITS)" \
	SYNTH_OUT=$(BUILD)/synth_record SYNTH_NETLIST=$(BUILD)/synth_record/netlist.v \
	$(SYNTH_RUN) > $(BUILD)/synth_record/synth.log 2>&1 || { tail -20 $(BUILD)/synth_record/synth.log; exit 1; }
	@grep -h 'FLOW-040' $(BUILD)/synth_record/synth.log
	scripts/area_by_block.py $(BUILD)/synth_record/cells_by_module.txt

# placement, one OpenROAD-flow-scripts step at a time
# Each step saves its database and reruns only when its hooks, the level's
# settings or an earlier step changed.
PLACE_STEPS := 1_synth 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn \
	3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp 3_4_place_resized 3_5_place_dp

step_hooks_1_synth :=
step_hooks_2_1_floorplan := flow/common/tracks.tcl flow/common/routing.tcl
step_hooks_2_2_floorplan_macro := flow/LEVEL/macros.tcl flow/common/capture_regions.tcl
step_hooks_2_3_floorplan_tapcell := flow/common/scan_swap.tcl
step_hooks_2_4_floorplan_pdn := flow/LEVEL/grid.tcl flow/LEVEL/metal5_stripes.tcl
step_hooks_3_1_place_gp_skip_io := flow/LEVEL/raw_stages.tcl flow/common/scan_stitch.tcl
step_hooks_3_2_place_iop := flow/LEVEL/pins.tcl
step_hooks_3_3_place_gp := flow/common/port_buffers.tcl
step_hooks_3_4_place_resized := flow/common/placement.tcl
step_hooks_3_5_place_dp :=

step_before_2_1_floorplan := 1_synth
step_before_2_2_floorplan_macro := 2_1_floorplan
step_before_2_3_floorplan_tapcell := 2_2_floorplan_macro
step_before_2_4_floorplan_pdn := 2_3_floorplan_tapcell
step_before_3_1_place_gp_skip_io := 2_4_floorplan_pdn
step_before_3_2_place_iop := 3_1_place_gp_skip_io
step_before_3_3_place_gp := 3_2_place_iop
step_before_3_4_place_resized := 3_3_place_gp
step_before_3_5_place_dp := 3_4_place_resized

step_after_2_4_floorplan_pdn := do-2_floorplan do-2_floorplan.sdc
step_after_3_5_place_dp := do-3_place do-3_place.sdc

orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	WORK_HOME=$(abspath $(BUILD)/$(1)/orfs) BUILD_DIR=$(abspath $(BUILD)) NUM_CORES=$(THREADS) $(ORFS_TOOL_ARGS)
results = $(BUILD)/$(1)/orfs/results/ihp-sg13g2/$(1)/base

# $(1): level, $(2): step, $(3): step before it
define place_step
$(BUILD)/$(1)/stamps/$(2).sha: FORCE $(if $(3),,$(BUILD)/$(1)/synth.v $($(1)_VIEWS))
	$$(call write_stamp,flow/$(1)/config.mk $(TOOLS_DIR)/tools.mk \
		$(wildcard $(subst LEVEL,$(1),$(step_hooks_$(2)))) $(if $(3),,$(BUILD)/$(1)/synth.v constraints/$(1).sdc $($(1)_VIEWS)))

$(BUILD)/$(1)/stamps/$(2).done: $(BUILD)/$(1)/stamps/$(2).sha $(if $(3),$(BUILD)/$(1)/stamps/$(3).done)
	@mkdir -p $(call results,$(1))
	$(if $(3),,cp $(BUILD)/$(1)/synth.v $(call results,$(1))/1_2_yosys.v)
	$(if $(3),,cp constraints/$(1).sdc $(call results,$(1))/1_2_yosys.sdc)
	@echo "$(1): $(2)"
	@start=$$$$(date +%s); \
	$(call orfs,$(1)) do-$(2) $(step_after_$(2)) > $(BUILD)/$(1)/$(2).log 2>&1 || { tail -30 $(BUILD)/$(1)/$(2).log; exit 1; }; \
	echo -e "$(2)\t$$$$(( $$$$(date +%s) - start ))" >> $(BUILD)/$(1)/step_seconds.tsv
	@touch $$@
endef

# the partition enters the top as a block, from views of its placed database
VIEW_CORNERS := slow fast typ
kpt_part_VIEWS :=
kpt_top_VIEWS := $(BUILD)/kpt_part/kpt_part.lef $(foreach c,$(VIEW_CORNERS),$(BUILD)/kpt_part/kpt_part_$(c).lib)

.PHONY: abstract-kpt_part
abstract-kpt_part: $(kpt_top_VIEWS)

$(BUILD)/kpt_part/stamps/views.sha: FORCE
	$(call write_stamp,flow/common/abstract.tcl constraints/kpt_part.sdc flow/kpt_part/config.mk $(TOOLS_DIR)/tools.mk,$(VIEW_STEP))

# the routed partition gives the views once it exists
VIEW_STEP ?= 6_final
view_done_6_final := 6_1_fill
view_done_3_place := 3_5_place_dp

$(kpt_top_VIEWS) &: $(BUILD)/kpt_part/stamps/$(view_done_$(VIEW_STEP)).done $(BUILD)/kpt_part/stamps/views.sha
	cp constraints/kpt_part.sdc $(call results,kpt_part)/views.sdc
	$(foreach c,$(VIEW_CORNERS),$(call orfs,kpt_part) CORNERS=$(c) SDC_FOR_VIEWS=1 PLACED_STEP=$(VIEW_STEP) \
		VIEW_LIB=$(abspath $(BUILD)/kpt_part/kpt_part_$(c).lib) \
		$(if $(filter slow,$(c)),VIEW_LEF=$(abspath $(BUILD)/kpt_part/kpt_part.lef)) \
		run RUN_SCRIPT=$(CURDIR)/flow/common/abstract.tcl > $(BUILD)/kpt_part/abstract_$(c).log 2>&1 \
		|| { tail -20 $(BUILD)/kpt_part/abstract_$(c).log; exit 1; };)

# clock tree, routing and the final views, in the same manner
ROUTE_STEPS := 4_1_cts 5_1_grt 5_2_route 5_3_fillcell 6_1_fill

step_hooks_4_1_cts := flow/common/clock_advance.tcl flow/common/clock_tree.tcl
step_hooks_5_1_grt := $(TOOLS_DIR)/global_route_repair.tcl $(TOOLS_DIR)/antenna_margin.tcl flow/LEVEL/band_reserve.tcl
step_hooks_5_2_route := $(TOOLS_DIR)/antenna_margin.tcl $(TOOLS_DIR)/routed_repair.tcl flow/common/eco_shift.tcl $(TOOLS_DIR)/eco_repair.tcl
step_hooks_5_3_fillcell :=
step_hooks_6_1_fill :=

step_before_4_1_cts := 3_5_place_dp
step_before_5_1_grt := 4_1_cts
step_before_5_2_route := 5_1_grt
step_before_5_3_fillcell := 5_2_route
step_before_6_1_fill := 5_3_fillcell

step_after_4_1_cts := do-4_cts
step_after_5_2_route := run RUN_SCRIPT=$(CURDIR)/flow/common/eco_shift.tcl
step_after_5_3_fillcell := do-5_route do-5_route.sdc
step_after_6_1_fill := do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

define place_rules
$(foreach step,$(PLACE_STEPS) $(ROUTE_STEPS),$(eval $(call place_step,$(1),$(step),$(step_before_$(step)))))

.PHONY: route-$(1)
route-$(1): $(BUILD)/$(1)/final.def $(BUILD)/$(1)/final.gds $(BUILD)/$(1)/final.v $(BUILD)/$(1)/routed_timing.rpt \
	$(BUILD)/$(1)/scan_chains.tsv

$(BUILD)/$(1)/final.def: $(BUILD)/$(1)/stamps/6_1_fill.done
	cp $(call results,$(1))/6_final.def $$@

$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/stamps/6_1_fill.done
	cp $(call results,$(1))/6_final.gds $$@

$(BUILD)/$(1)/stamps/final_netlist.sha: FORCE
	$$(call write_stamp,flow/common/write_netlist.tcl)

$(BUILD)/$(1)/final.v: $(BUILD)/$(1)/stamps/6_1_fill.done $(BUILD)/$(1)/stamps/final_netlist.sha
	$(call orfs,$(1)) NETLIST_FILE=$$(abspath $$@) PLACED_STEP=6_final run RUN_SCRIPT=$(CURDIR)/flow/common/write_netlist.tcl \
		> $(BUILD)/$(1)/write_final_netlist.log 2>&1 || { tail -20 $(BUILD)/$(1)/write_final_netlist.log; exit 1; }

# slack and router rule check of the routed level
$(BUILD)/$(1)/stamps/routed_timing.sha: FORCE
	$$(call write_stamp,flow/common/report_routed.tcl)

$(BUILD)/$(1)/routed_timing.rpt: $(BUILD)/$(1)/stamps/6_1_fill.done $(BUILD)/$(1)/stamps/routed_timing.sha
	$(call orfs,$(1)) REPORT_FILE=$$(abspath $$@) DRC_FILE=$$(abspath $(BUILD)/$(1)/routed_drc.rpt) \
		run RUN_SCRIPT=$(CURDIR)/flow/common/report_routed.tcl \
		> $(BUILD)/$(1)/report_routed.log 2>&1 || { tail -20 $(BUILD)/$(1)/report_routed.log; exit 1; }
	@grep -E '^(wns|tns|hold|drc) ' $$@

.PHONY: place-$(1)
place-$(1): $(BUILD)/$(1)/placed.def $(BUILD)/$(1)/placed_timing.rpt $(BUILD)/$(1)/scan_chains.tsv

# the fixed path that the sign-off command's early check reads
$(BUILD)/$(1)/stamps/placed_def.sha: FORCE
	$$(call write_stamp,flow/common/write_def.tcl)

$(BUILD)/$(1)/placed.def: $(BUILD)/$(1)/stamps/3_5_place_dp.done $(BUILD)/$(1)/stamps/placed_def.sha
	$(call orfs,$(1)) DEF_FILE=$$(abspath $$@) PLACED_STEP=3_place run RUN_SCRIPT=$(CURDIR)/flow/common/write_def.tcl \
		> $(BUILD)/$(1)/write_def.log 2>&1 || { tail -20 $(BUILD)/$(1)/write_def.log; exit 1; }

$(BUILD)/$(1)/stamps/placed_timing.sha: FORCE
	$$(call write_stamp,flow/common/report_placed.tcl constraints/$(1).sdc)

$(BUILD)/$(1)/placed_timing.rpt: $(BUILD)/$(1)/stamps/3_5_place_dp.done $(BUILD)/$(1)/stamps/placed_timing.sha
	$(call orfs,$(1)) CORNERS=slow REPORT_FILE=$$(abspath $$@) PLACED_STEP=3_place run RUN_SCRIPT=$(CURDIR)/flow/common/report_placed.tcl \
		> $(BUILD)/$(1)/report_placed.log 2>&1 || { tail -20 $(BUILD)/$(1)/report_placed.log; exit 1; }
	@grep -E '^(wns|tns|utilization)' $$@

$(BUILD)/$(1)/scan_chains.tsv: $(BUILD)/$(1)/stamps/3_5_place_dp.done
	cp $(call results,$(1))/scan_chains.tsv $$@

$(BUILD)/$(1)/stamps/placed_netlist.sha: FORCE
	$$(call write_stamp,flow/common/write_netlist.tcl)

$(BUILD)/$(1)/placed.v: $(BUILD)/$(1)/stamps/3_5_place_dp.done $(BUILD)/$(1)/stamps/placed_netlist.sha
	$(call orfs,$(1)) NETLIST_FILE=$$(abspath $$@) PLACED_STEP=3_place run RUN_SCRIPT=$(CURDIR)/flow/common/write_netlist.tcl \
		> $(BUILD)/$(1)/write_netlist.log 2>&1 || { tail -20 $(BUILD)/$(1)/write_netlist.log; exit 1; }

# the routed netlist against the RTL, with the scan enable held low
.PHONY: equivalence-$(1)
equivalence-$(1): $(BUILD)/$(1)/final.v
	EQUIV_TOP=$(1) EQUIV_RTL="$(RTL)" EQUIV_LIBS="$(call synth_libs,$(1))" EQUIV_PARAMETERS="$($(1)_PARAMETERS)" \
	EQUIV_BLACKBOX="$($(1)_BLACKBOX)" EQUIV_CLOCKS="$($(1)_CLOCKS)" EQUIV_RESETS="$($(1)_RESETS)" EQUIV_NETLIST=$$< \
	EQUIV_STAGES=$(BUILD)/$(1)/synth/stages EQUIV_DIR=$(BUILD)/$(1)/equivalence $(EQUIV_RUN)
endef
$(foreach level,$(LEVELS),$(eval $(call place_rules,$(level))))

# the top's GDS takes in the routed partition's
$(BUILD)/kpt_top/stamps/6_1_fill.done: $(BUILD)/kpt_part/final.gds

# layout pictures for the documents, drawn by stock OpenROAD from the DEF
kpt_part_PICTURE_WIDTH := 240
kpt_top_PICTURE_WIDTH := 600
kpt_part_PICTURE_LEFS := $(TECH_LEF) $(STDCELL_LEF) $(foreach m,$(kpt_part_MEMORIES),$(PLATFORM_DIR)/lef/$(m).lef)
kpt_top_PICTURE_LEFS := $(TECH_LEF) $(STDCELL_LEF) $(foreach m,$(kpt_top_MEMORIES),$(PLATFORM_DIR)/lef/$(m).lef) \
	$(BUILD)/kpt_part/kpt_part.lef

.PHONY: pictures
pictures: doc/img/kpt_part_placed.png doc/img/kpt_top_placed.png doc/img/kpt_part_routed.png doc/img/kpt_top_routed.png \
	doc/img/kpt_part_grid.png

doc/img/%_routed.png: $(BUILD)/%/final.def flow/common/picture.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$($*_PICTURE_LEFS)" PICTURE_DEF=$< PICTURE_WIDTH=$($*_PICTURE_WIDTH) \
	PICTURE_FILE=$@ openroad -no_init -exit flow/common/picture.tcl > $(BUILD)/$*/picture_routed.log 2>&1 \
		|| { tail -20 $(BUILD)/$*/picture_routed.log; exit 1; }

doc/img/kpt_part_grid.png: $(BUILD)/kpt_part/final.def flow/common/grid_picture.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(kpt_part_PICTURE_LEFS)" PICTURE_DEF=$< PICTURE_WIDTH=600 \
	PICTURE_FILE=$@ openroad -no_init -exit flow/common/grid_picture.tcl > $(BUILD)/kpt_part/picture_grid.log 2>&1 \
		|| { tail -20 $(BUILD)/kpt_part/picture_grid.log; exit 1; }

doc/img/%_placed.png: $(BUILD)/%/placed.def flow/common/picture.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$($*_PICTURE_LEFS)" PICTURE_DEF=$< PICTURE_WIDTH=$($*_PICTURE_WIDTH) \
	PICTURE_FILE=$@ openroad -no_init -exit flow/common/picture.tcl > $(BUILD)/$*/picture.log 2>&1 \
		|| { tail -20 $(BUILD)/$*/picture.log; exit 1; }

# scan shift simulation
.PHONY: scan-shift
scan-shift: $(foreach level,$(LEVELS),$(BUILD)/$(level)/final.v $(BUILD)/$(level)/scan_chains.tsv)
	scripts/scan_shift.sh kpt_part
	scripts/scan_shift.sh kpt_top

# BIST result map
.PHONY: bist-map
bist-map:
	scripts/bist_map.sh

# flat timing
.PHONY: flat-timing sram-paths flat-timing-bad-case
flat-timing:
	scripts/flat_timing.sh

sram-paths:
	scripts/sram_paths.sh

# both checks must report a miss (exit 1) on the slowed data paths
FLAT_BAD_CASE := FLAT_PENDING=/dev/null FLAT_EXTRA_SDC=tests/cases/flat_timing/slow_data.sdc FLAT_CORNERS=slow_1p08V_125C
flat-timing-bad-case:
	status=0; $(FLAT_BAD_CASE) FLAT_MODES=func FLAT_DIR=$(BUILD)/flat_timing_bad_case scripts/flat_timing.sh || status=$$?; test $$status -eq 1
	status=0; $(FLAT_BAD_CASE) SRAM_DIR=$(BUILD)/sram_paths_bad_case scripts/sram_paths.sh || status=$$?; test $$status -eq 1

# standard-cell area by class at each stage after placement
GROWTH_STAGES := 4_cts 5_1_grt 5_route 6_final

.PHONY: cell-growth
cell-growth: $(foreach level,$(LEVELS),cell-growth-$(level))

define growth_rules
.PHONY: cell-growth-$(1)
cell-growth-$(1): $(BUILD)/$(1)/stamps/6_1_fill.done $(BUILD)/$(1)/placed.def
	@mkdir -p $(BUILD)/$(1)/growth
	$(foreach s,$(GROWTH_STAGES),$(call orfs,$(1)) DEF_FILE=$(abspath $(BUILD)/$(1)/growth/$(s).def) PLACED_STEP=$(s) \
		run RUN_SCRIPT=$(CURDIR)/flow/common/write_def.tcl > $(BUILD)/$(1)/growth/$(s).log 2>&1 \
		|| { tail -20 $(BUILD)/$(1)/growth/$(s).log; exit 1; };)
	scripts/cell_growth.py "$($(1)_PICTURE_LEFS)" placed=$(BUILD)/$(1)/placed.def \
		$(foreach s,$(GROWTH_STAGES),$(s)=$(BUILD)/$(1)/growth/$(s).def) | tee $(BUILD)/$(1)/cell_growth.txt
endef
$(foreach level,$(LEVELS),$(eval $(call growth_rules,$(level))))

# hand-off views of the routed levels in build/views/LEVEL
# Each corner is written in a session of its own, since with several corners
# loaded the fast view takes the slow corner's delays.
VIEW_MODES := func shift bist
VIEW_PARTITIONS_kpt_part :=
VIEW_PARTITIONS_kpt_top := kpt_part
VIEW_SCRIPTS := flow/common/write_views.tcl flow/common/layout_report.tcl flow/common/write_mode_sdc.tcl

handoff_views = $(addprefix $(BUILD)/views/$(1)/$(1),.gds .lef .v _physical.v _layout.rpt \
	$(foreach c,$(VIEW_CORNERS),_$(c).lib _$(c).spef _clocks_$(c).rpt) $(foreach m,$(VIEW_MODES),_$(m).sdc)) \
	$(BUILD)/views/$(1)/manifest.tsv

.PHONY: views
views: $(foreach level,$(LEVELS),views-$(level))

define handoff_rules
.PHONY: views-$(1)
views-$(1): $(call handoff_views,$(1))

$(BUILD)/$(1)/stamps/handoff.sha: FORCE | $(BUILD)/$(1)/stamps/6_1_fill.done
	$$(call write_stamp,$(call results,$(1))/6_final.odb $(call results,$(1))/6_final.gds constraints/$(1).sdc \
		$(VIEW_SCRIPTS) flow/$(1)/config.mk $(TOOLS_DIR)/tools.mk $($(1)_VIEWS),$(VIEW_CORNERS) $(VIEW_MODES))

$(call handoff_views,$(1)) &: $(BUILD)/$(1)/stamps/handoff.sha
	rm -rf $(BUILD)/views/$(1)
	mkdir -p $(BUILD)/views/$(1)
	cp $(call results,$(1))/6_final.gds $(BUILD)/views/$(1)/$(1).gds
	$(foreach c,slow $(filter-out slow,$(VIEW_CORNERS)),$(call orfs,$(1)) CORNERS=$(c) \
		VIEW_DIR=$(abspath $(BUILD)/views/$(1)) VIEW_SDC=$(CURDIR)/constraints/$(1).sdc VIEW_PARTITIONS="$(VIEW_PARTITIONS_$(1))" \
		run RUN_SCRIPT=$(CURDIR)/flow/common/write_views.tcl > $(BUILD)/views/$(1)/views_$(c).log 2>&1 \
		|| { tail -20 $(BUILD)/views/$(1)/views_$(c).log; exit 1; };)
	$(foreach m,$(VIEW_MODES),$(call orfs,$(1)) CORNERS=slow VIEW_MODE=$(m) VIEW_DIR=$(abspath $(BUILD)/views/$(1)) \
		VIEW_SDC=$(CURDIR)/constraints/$(1).sdc VIEW_SPEF=$(abspath $(BUILD)/views/$(1)/$(1)_slow.spef) \
		run RUN_SCRIPT=$(CURDIR)/flow/common/write_mode_sdc.tcl > $(BUILD)/views/$(1)/sdc_$(m).log 2>&1 \
		|| { tail -20 $(BUILD)/views/$(1)/sdc_$(m).log; exit 1; };)
	scripts/view_manifest.sh $(1) $(call results,$(1))/6_final.odb $(call handoff_views,$(1)) > $(BUILD)/views/$(1)/manifest.tsv
endef
$(foreach level,$(LEVELS),$(eval $(call handoff_rules,$(level))))

# scan chain list for test, traced on the routed databases
SCAN_LIST_MODES := func shift
COMMIT_NAME = $(shell scripts/commit_name.sh)

# $(1): level, $(2): mode, $(3): chain table, $(4): output
scan_trace = $(call orfs,$(1)) CORNERS=slow SCAN_LIST_MODE=$(2) SCAN_LIST_COMMIT=$(COMMIT_NAME) SCAN_LIST_SDC=$(CURDIR)/constraints/$(1).sdc \
	SCAN_LIST_TABLE=$(abspath $(3)) SCAN_LIST_OUT=$(abspath $(4)) run RUN_SCRIPT=$(CURDIR)/flow/common/scan_trace.tcl \
	> $(4:.tsv=.log) 2>&1 || { tail -20 $(4:.tsv=.log); exit 1; }

define scan_list_rules
$(BUILD)/$(1)/stamps/scan_list.sha: FORCE | $(BUILD)/$(1)/stamps/6_1_fill.done $(BUILD)/$(1)/scan_chains.tsv
	$$(call write_stamp,$(call results,$(1))/6_final.odb $(BUILD)/$(1)/scan_chains.tsv constraints/$(1).sdc \
		flow/common/scan_trace.tcl $(TOOLS_DIR)/tools.mk,$(SCAN_LIST_MODES))

$(foreach m,$(SCAN_LIST_MODES),$(BUILD)/$(1)/scan_list_$(m).tsv) &: $(BUILD)/$(1)/stamps/scan_list.sha
	$(foreach m,$(SCAN_LIST_MODES),$(call scan_trace,$(1),$(m),$(BUILD)/$(1)/scan_chains.tsv,$(BUILD)/$(1)/scan_list_$(m).tsv);)
endef
$(foreach level,$(LEVELS),$(eval $(call scan_list_rules,$(level))))

.PHONY: scan-list scan-list-bad-case
scan-list: $(foreach level,$(LEVELS),$(foreach m,$(SCAN_LIST_MODES),$(BUILD)/$(level)/scan_list_$(m).tsv))
	scripts/scan_list.sh doc > $(BUILD)/scan_chains.rst
	mv $(BUILD)/scan_chains.rst doc/scan_chains.rst

# the check must fail on a chain table with two flops of one chain swapped
SCAN_LIST_BAD := $(BUILD)/scan_list_bad_case
scan-list-bad-case: $(BUILD)/kpt_part/stamps/6_1_fill.done $(BUILD)/kpt_part/scan_chains.tsv
	mkdir -p $(SCAN_LIST_BAD)
	awk -F'\t' -v OFS='\t' 'FNR == 1 { pass++ } \
		pass == 1 { if (FNR > 1) { port = $$1; swap[$$2] = $$3; swap[$$3] = $$2 } next } \
		pass == 2 { if ($$3 == port && $$4 in swap) name[$$4] = $$5; next } \
		FNR > 1 && $$3 == port && $$4 in swap { $$5 = name[swap[$$4]] } { print }' \
		tests/cases/scan_list/swapped_flops.tsv $(BUILD)/kpt_part/scan_chains.tsv $(BUILD)/kpt_part/scan_chains.tsv \
		> $(SCAN_LIST_BAD)/scan_chains.tsv
	! cmp -s $(SCAN_LIST_BAD)/scan_chains.tsv $(BUILD)/kpt_part/scan_chains.tsv
	$(call scan_trace,kpt_part,shift,$(SCAN_LIST_BAD)/scan_chains.tsv,$(SCAN_LIST_BAD)/scan_list_shift.tsv)
	status=0; scripts/scan_list.sh check $(SCAN_LIST_BAD)/scan_list_shift.tsv $(SCAN_LIST_BAD)/scan_chains.tsv || status=$$?; test $$status -eq 1

# the BIST map check must fail on a register table with two rows swapped
.PHONY: bist-map-bad-case
bist-map-bad-case:
	status=0; BIST_MAP_DOC=tests/cases/bist_map/swapped_rows.rst scripts/bist_map.sh || status=$$?; test $$status -eq 1
