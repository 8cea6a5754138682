# Wewak-NHR implementation flow

THREADS ?= 6
# The top's stages after synthesis may run at another count, so that it
# can take the whole machine once the partitions are built without
# changing their stamps
TOP_THREADS ?= $(THREADS)
# A partition's detailed route and repair may run at another count too, so
# that a rebuild from routing can take more of the machine without changing
# the stamps of the stages before it
ROUTE_THREADS ?= $(THREADS)
BLOCK_THREADS = $(if $(filter wewak_nhr,$(1)),$(TOP_THREADS),$(if $(filter droute rrepair rrepair2,$(2)),$(ROUTE_THREADS),$(THREADS)))
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
OPENROAD ?= openroad

PARTITIONS := nhr_level nhr_adjacency
BLOCKS := $(PARTITIONS) wewak_nhr
BUILD := build

# Synthesis bars DFFHQx4, which has no scan twin. The platform sets this
# list itself, so it goes on make's command line in full.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

STAGE = $(PYTHON) flow/scripts/stage.py
RUN_OPENROAD = $(OPENROAD) -no_init -no_splash -threads $(call BLOCK_THREADS,$(1),$(2)) -exit
ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
  WORK_HOME=$(CURDIR)/$(BUILD)/$(1)/orfs \
  NUM_CORES=$(THREADS) CORNER=WC \
  DONT_USE_CELLS='$(DONT_USE_CELLS)'
ORFS_RESULTS = $(BUILD)/$(1)/orfs/results/asap7/$(1)/base
ORFS_REPORTS = $(BUILD)/$(1)/orfs/reports/asap7/$(1)/base
RTL_FILES = $(patsubst $(CURDIR)/%,%,$(shell $(call ORFS,$(1)) -s print-VERILOG_FILES 2>/dev/null | sed -n "s/^VERILOG_FILES: //p"))

# Shared stage inputs
SETUP_SCRIPTS := flow/scripts/flow_setup.tcl flow/scripts/strict_sdc.tcl
SDC_FILES = constraints/$(1)_func.sdc constraints/$(1)_shift.sdc
SCAN_SWAP := $(wildcard flow/scripts/scan_swap.tcl flow/scripts/scan_clock.tcl)
SCAN_STITCH := $(wildcard flow/scripts/scan_stitch.tcl flow/scripts/scan_clock.tcl)
ABSTRACTS := $(foreach block,$(PARTITIONS),$(BUILD)/$(block)/$(block).lef $(foreach corner,slow typical fast,$(BUILD)/$(block)/$(block)_$(corner).lib))
PARTITION_GDS := $(foreach block,$(PARTITIONS),$(BUILD)/$(block)/final.gds)
ROUTE_SETUP := flow/scripts/route_setup.tcl
TOP_SCRIPTS := flow/scripts/top_outline.tcl flow/scripts/top_pins.tcl flow/scripts/top_power_grid.tcl \
  flow/scripts/global_place.tcl
# The block's own routing of repairs; the top's addition sources the adjacency's
# The adjacency's addition also reads the procedures of its global-route
# addition; a change there reruns global routing and so every later stage.
REPAIR_ADDITIONS = $(wildcard flow/$(1)/route_repair.tcl) $(if $(filter wewak_nhr,$(1)),flow/nhr_adjacency/route_repair.tcl) $(if $(filter nhr_adjacency wewak_nhr,$(1)),flow/nhr_adjacency/detail_route.tcl)
KLAYOUT ?= klayout
KLAYOUT_STREAM = $(KLAYOUT) -zz -r flow/scripts/stream_gds.py
STAGE_ENV = env QT_QPA_PLATFORM=offscreen BLOCK=$(1) BUILD_DIR=$(CURDIR)/$(BUILD)/$(1) PROJECT_ROOT=$(CURDIR) \
  FLOW_HOME=$(FLOW_HOME) THREADS=$(call BLOCK_THREADS,$(1),$(2)) $(if $(filter $(1),$(SPLIT_REPAIR)),REPAIR_STAGES=2)

# Blocks whose second repair round after routing is a stage of its own
# (rrepair2, flow/scripts/route_repair2.tcl says why); the level keeps both
# rounds in its repair stage. Their first stage ends with the extraction
# that the second reads.
SPLIT_REPAIR := nhr_adjacency wewak_nhr
# The second round ends with its result extracted again and repaired by
# flavour alone (flow/scripts/route_flavour.tcl says why)
REPAIR_FLAVOUR = :: $$(call STAGE_ENV,$(1),rrepair2) FLAVOUR_STEP=extract $$(call RUN_OPENROAD,$(1),rrepair2) flow/scripts/route_flavour.tcl :: $$(call STAGE_ENV,$(1),rrepair2) FLAVOUR_STEP=swap $$(call RUN_OPENROAD,$(1),rrepair2) flow/scripts/route_flavour.tcl
# Blocks whose fill stage ends by taking out the strap via stacks that the
# router left in violation beside a signal wire (flow/scripts/supply_trim.tcl
# says why), then checks those places again in a session of its own
SUPPLY_TRIM := nhr_adjacency
SUPPLY_TRIM_STEPS = :: $$(call STAGE_ENV,$(1)) $$(call RUN_OPENROAD,$(1)) flow/scripts/supply_trim.tcl :: $$(call STAGE_ENV,$(1)) TRIM_STEP=check $$(call RUN_OPENROAD,$(1)) flow/scripts/supply_trim.tcl
# Blocks whose fill stage then keeps at each partition input, by flavour,
# the hold slack that the partitions' timing views leave out
# (flow/scripts/partition_hold.tcl says why)
PARTITION_HOLD := wewak_nhr
PARTITION_HOLD_STEP = :: $$(call STAGE_ENV,$(1)) $$(call RUN_OPENROAD,$(1)) flow/scripts/partition_hold.tcl
# Blocks whose fill stage slows early SRAM clock pins by flavour on the
# routed tree (flow/scripts/sram_clock_flavour.tcl)
SRAM_CLOCK_FLAVOUR := nhr_level nhr_adjacency
SRAM_CLOCK_FLAVOUR_STEP = :: $$(call STAGE_ENV,$(1)) $$(call RUN_OPENROAD,$(1)) flow/scripts/sram_clock_flavour.tcl
# Blocks whose fill stage then narrows the spread of all clock sinks,
# registers and SRAM pins, by flavour on the routed tree
# (flow/scripts/clock_spread_flavour.tcl)
CLOCK_SPREAD := nhr_adjacency
CLOCK_SPREAD_STEP = :: $$(call STAGE_ENV,$(1)) $$(call RUN_OPENROAD,$(1)) flow/scripts/clock_spread_flavour.tcl
REPAIR_ROUND_1 = :: $$(call STAGE_ENV,$(1),rrepair) $$(call RUN_OPENROAD,$(1),rrepair) flow/scripts/route_repair.tcl :: $$(call STAGE_ENV,$(1),rrepair) REPAIR_ROUND=2 $$(call RUN_OPENROAD,$(1),rrepair) flow/scripts/route_extract.tcl
REPAIR_ROUND_2 = :: $$(call STAGE_ENV,$(1),rrepair) REPAIR_ROUND=2 $$(call RUN_OPENROAD,$(1),rrepair) flow/scripts/route_repair.tcl

.PHONY: help synth-all place-all route-all clean-all
help:
	@echo "targets: synth-BLOCK floorplan-BLOCK macros-BLOCK pins-BLOCK taps-BLOCK"
	@echo "         pdn-BLOCK gplace-BLOCK resize-BLOCK dplace-BLOCK report-BLOCK"
	@echo "         place-BLOCK (through report) cts-BLOCK postcts-BLOCK groute-BLOCK"
	@echo "         droute-BLOCK rrepair-BLOCK fill-BLOCK final-BLOCK route-BLOCK (through final)"
	@echo "         abstract-PARTITION (views of the routed partition for the top)"
	@echo "         synth-all place-all route-all clean-BLOCK clean-all"
	@echo "blocks:  $(BLOCKS)"
	@echo "THREADS=$(THREADS) threads per tool run"

synth-all: $(addprefix synth-,$(BLOCKS))
place-all: $(addprefix place-,$(BLOCKS))
route-all: $(addprefix route-,$(BLOCKS))
clean-all: $(addprefix clean-,$(BLOCKS))

# Synthesis by ORFS
define synth_rule
.PHONY: synth-$(1)
synth-$(1):
	$$(STAGE) --name synth-$(1) --stamp $(BUILD)/$(1)/synth.stamp \
	  $$(addprefix --input ,flow/$(1)/config.mk constraints/$(1)_func.sdc $$(call RTL_FILES,$(1))) \
	  --var THREADS=$$(THREADS) --var DONT_USE_CELLS='$$(DONT_USE_CELLS)' \
	  --output $(BUILD)/$(1)/synth.v --log $(BUILD)/$(1)/logs/synth.log -- \
	  $$(call ORFS,$(1)) clean_synth :: \
	  $$(call ORFS,$(1)) $(2) :: \
	  cp $$(call ORFS_RESULTS,$(1))/1_2_yosys.v $(BUILD)/$(1)/synth.v :: \
	  $$(PYTHON) flow/scripts/synth_counts.py $(1) $$(call ORFS_REPORTS,$(1))/synth_stat.txt $(BUILD)/$(1)/synth_counts.txt
endef
$(foreach block,$(PARTITIONS),$(eval $(call synth_rule,$(block),synth)))
$(eval $(call synth_rule,wewak_nhr,$(CURDIR)/$(call ORFS_RESULTS,wewak_nhr)/1_2_yosys.v))

# OpenROAD stages: name, block, script, previous stage, input database,
# output, extra inputs, and a second command if any
define stage_rule
.PHONY: $(1)-$(2)
$(1)-$(2): $(4)-$(2)
	$$(STAGE) --name $(1)-$(2) --stamp $(BUILD)/$(2)/$(1).stamp \
	  $$(addprefix --input ,flow/scripts/$(3).tcl $$(wildcard flow/$(2)/$(3).tcl flow/$(2)/$(3)_*.tcl) $$(SETUP_SCRIPTS) $$(call SDC_FILES,$(2)) $(BUILD)/$(2)/$(5) $(7)) \
	  --var THREADS=$$(call BLOCK_THREADS,$(2),$(1)) \
	  --output $(BUILD)/$(2)/$(6) --log $(BUILD)/$(2)/logs/$(1).log -- \
	  $$(call STAGE_ENV,$(2),$(1)) $$(call RUN_OPENROAD,$(2),$(1)) flow/scripts/$(3).tcl $(8)
endef

define block_stages
$(eval $(call stage_rule,floorplan,$(1),floorplan,synth,synth.v,2_1_floorplan.odb,$(SCAN_SWAP) $(2)))
$(eval $(call stage_rule,macros,$(1),macro_place,floorplan,2_1_floorplan.odb,2_2_macros.odb,$(2)))
$(eval $(call stage_rule,pins,$(1),pin_place,macros,2_2_macros.odb,2_3_pins.odb,$(2)))
$(eval $(call stage_rule,taps,$(1),tapcell,pins,2_3_pins.odb,2_4_taps.odb,$(2)))
$(eval $(call stage_rule,pdn,$(1),power_grid,taps,2_4_taps.odb,2_5_pdn.odb,$(2)))
$(eval $(call stage_rule,gplace,$(1),$(if $(filter wewak_nhr,$(1)),top_global_place,global_place),pdn,2_5_pdn.odb,3_1_gplace.odb,$(SCAN_STITCH) $(2)))
$(eval $(call stage_rule,resize,$(1),resize,gplace,3_1_gplace.odb,3_2_resize.odb,$(2)))
$(eval $(call stage_rule,dplace,$(1),detail_place,resize,3_2_resize.odb,3_3_place.odb,$(2)))
$(eval $(call stage_rule,report,$(1),place_report,dplace,3_3_place.odb,reports/place_timing.rpt,flow/scripts/save_image.tcl $(2),:: $$(call STAGE_ENV,$(1)) MODE=shift $$(call RUN_OPENROAD,$(1)) flow/scripts/place_report.tcl))

$(eval $(call stage_rule,cts,$(1),$(if $(filter wewak_nhr,$(1)),top_clock_tree,clock_tree),dplace,3_3_place.odb,4_1_cts.odb,$(ROUTE_SETUP) $(if $(filter wewak_nhr,$(1)),,flow/scripts/scan_reorder.tcl) $(2)))
$(eval $(call stage_rule,postcts,$(1),cts_repair,cts,4_1_cts.odb,4_2_repair.odb,$(ROUTE_SETUP) $(2)))
$(eval $(call stage_rule,groute,$(1),global_route,postcts,4_2_repair.odb,5_1_grt.odb,$(ROUTE_SETUP) $(2)))
$(eval $(call stage_rule,droute,$(1),detail_route,groute,5_1_grt.odb,5_2_route.odb,$(ROUTE_SETUP) flow/scripts/eco_route.tcl $(2)))
$(eval $(call stage_rule,rrepair,$(1),route_extract,droute,5_2_route.odb,5_3_route_repair.odb,$(ROUTE_SETUP) flow/scripts/route_repair.tcl flow/scripts/eco_route.tcl $(call REPAIR_ADDITIONS,$(1)) $(2),$(REPAIR_ROUND_1) $(if $(filter $(1),$(SPLIT_REPAIR)),,$(REPAIR_ROUND_2))))
$(if $(filter $(1),$(SPLIT_REPAIR)),$(eval $(call stage_rule,rrepair2,$(1),route_repair2,rrepair,5_3_route_repair.odb,5_3_route_repair2.odb,$(ROUTE_SETUP) flow/scripts/eco_route.tcl flow/scripts/route_flavour.tcl $(BUILD)/$(1)/5_3_route_repair.spef $(call REPAIR_ADDITIONS,$(1)) $(2),$(REPAIR_FLAVOUR))))
$(eval $(call stage_rule,fill,$(1),fill,$(if $(filter $(1),$(SPLIT_REPAIR)),rrepair2,rrepair),$(if $(filter $(1),$(SPLIT_REPAIR)),5_3_route_repair2.odb,5_3_route_repair.odb),5_4_fill.odb,$(ROUTE_SETUP) flow/scripts/fill_setup.tcl $(if $(filter $(1),$(SUPPLY_TRIM)),flow/scripts/supply_trim.tcl) $(if $(filter $(1),$(PARTITION_HOLD)),flow/scripts/partition_hold.tcl) $(if $(filter $(1),$(SRAM_CLOCK_FLAVOUR)),flow/scripts/sram_clock_flavour.tcl) $(if $(filter $(1),$(CLOCK_SPREAD)),flow/scripts/clock_spread_flavour.tcl flow/scripts/check_clock_latency.tcl) $(2),$(if $(filter $(1),$(SUPPLY_TRIM)),$(SUPPLY_TRIM_STEPS)) $(if $(filter $(1),$(PARTITION_HOLD)),$(PARTITION_HOLD_STEP)) $(if $(filter $(1),$(SRAM_CLOCK_FLAVOUR)),$(SRAM_CLOCK_FLAVOUR_STEP)) $(if $(filter $(1),$(CLOCK_SPREAD)),$(CLOCK_SPREAD_STEP))))
$(eval $(call stage_rule,final,$(1),final,fill,5_4_fill.odb,final.gds,$(ROUTE_SETUP) flow/scripts/save_image.tcl flow/scripts/stream_gds.py $(2) $(3),:: $$(call STAGE_ENV,$(1)) $$(KLAYOUT_STREAM)))

$(eval $(call stage_rule,abstract,$(1),write_views,final,final.odb,$(1)_fast.lib,$(ROUTE_SETUP) $(2),:: $$(call STAGE_ENV,$(1)) VIEW_CORNER=typical $$(call RUN_OPENROAD,$(1)) flow/scripts/write_views.tcl :: $$(call STAGE_ENV,$(1)) VIEW_CORNER=fast $$(call RUN_OPENROAD,$(1)) flow/scripts/write_views.tcl))

.PHONY: place-$(1) route-$(1) clean-$(1)
place-$(1): report-$(1)
route-$(1): final-$(1)
clean-$(1):
	rm -rf $(BUILD)/$(1)
endef

$(foreach block,$(PARTITIONS),$(eval $(call block_stages,$(block),)))
$(eval $(call block_stages,wewak_nhr,$(ABSTRACTS) $(TOP_SCRIPTS),$(PARTITION_GDS)))

# The top is placed on the views of the routed partitions
floorplan-wewak_nhr: $(addprefix abstract-,$(PARTITIONS))

include flow/ci.mk
include flow/checks.mk
include flow/signoff.mk
include flow/b0.mk
include flow/handoff.mk
