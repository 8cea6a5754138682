# B0 hold and transition ECO

B0_DIR := $(abspath $(BUILD))/b0
B0_PATCH := eco/b0_constraints.patch
B0_CONSTRAINTS := $(foreach block,$(BLOCKS),$(B0_DIR)/constraints/$(block)_func.sdc $(B0_DIR)/constraints/$(block)_shift.sdc)
B0_SDC = $(B0_DIR)/constraints/$(1)_func.sdc $(B0_DIR)/constraints/$(1)_shift.sdc
B0_PARASITICS = $(abspath $(BUILD))/signoff/$(1)/parasitics
B0_ABSTRACTS := $(foreach block,$(PARTITIONS),$(B0_DIR)/$(block)/$(block).lef $(foreach corner,slow typical fast,$(B0_DIR)/$(block)/$(block)_$(corner).lib))
B0_PARTITION_GDS := $(foreach block,$(PARTITIONS),$(B0_DIR)/$(block)/final.gds)
ECO_SCRIPTS := flow/scripts/eco_route.tcl flow/scripts/b0_cells.tcl $(ROUTE_SETUP)

# Each ECO first brings its A0 block up to date. B0_AFTER_A0=0 takes the A0
# databases in the build tree as they are, for a trial on older databases.
B0_AFTER_A0 ?= 1
B0_A0_TARGET = $(if $(filter 1,$(B0_AFTER_A0)),$(1))

# The B0 stages take the B0 tree as project root, so that the A0 fill,
# final and view scripts read the patched constraints in its constraints
# folder. Their scripts still come from the repository.
B0_ENV = env QT_QPA_PLATFORM=offscreen BLOCK=$(1) BUILD_DIR=$(B0_DIR)/$(1) PROJECT_ROOT=$(B0_DIR) \
  FLOW_HOME=$(FLOW_HOME) THREADS=$(call B0_THREADS,$(1))

# Threads of one block's B0 stages: THREADS_BLOCK where given, else THREADS.
# A stage reruns when its thread count changes, so that a top built after
# partitions run at different counts names each count, for example
# THREADS_nhr_level=4 THREADS_nhr_adjacency=12.
B0_THREADS = $(or $(THREADS_$(1)),$(THREADS))
B0_OPENROAD = $(OPENROAD) -no_init -no_splash -threads $(call B0_THREADS,$(1)) -exit

.PHONY: help-b0 b0-constraints b0-all eco-count eco-count-bad signoff-b0
help-b0:
	@echo "targets: b0-constraints b0-BLOCK (ECO through final database and GDS) abstract-b0-PARTITION"
	@echo "         eco-BLOCK-b0 fill-BLOCK-b0 final-BLOCK-b0 report-BLOCK-b0 b0-all"
	@echo "         eco-count eco-count-bad signoff-b0"

b0-all: $(addprefix b0-,$(BLOCKS))

# Copy the A0 constraints and apply the B0 patch to the copies
b0-constraints:
	$(STAGE) --name b0-constraints --stamp $(B0_DIR)/constraints.stamp \
	  $(addprefix --input ,$(B0_PATCH) $(foreach block,$(BLOCKS),$(call SDC_FILES,$(block)))) \
	  $(addprefix --output ,$(B0_CONSTRAINTS)) --log $(B0_DIR)/logs/constraints.log -- \
	  mkdir -p $(B0_DIR)/constraints :: \
	  cp $(foreach block,$(BLOCKS),$(call SDC_FILES,$(block))) $(B0_DIR)/constraints/ :: \
	  patch -p1 --no-backup-if-mismatch -d $(B0_DIR) -i $(CURDIR)/$(B0_PATCH)

# B0 stages: name, block, script, previous targets, input database, output,
# extra inputs, a second command if any, and settings of the first command,
# which the stamp records, so that a change of settings reruns the stage
define b0_stage_rule
.PHONY: $(1)-$(2)-b0
$(1)-$(2)-b0: $(4)
	$$(STAGE) --name $(1)-$(2)-b0 --stamp $(B0_DIR)/$(2)/$(1).stamp \
	  $$(addprefix --input ,flow/scripts/$(3).tcl $$(SETUP_SCRIPTS) $$(call B0_SDC,$(2)) $(5) $(7)) \
	  --var THREADS=$$(call B0_THREADS,$(2)) $(if $(strip $(9)),--var SETTINGS='$(strip $(9))') \
	  --output $(B0_DIR)/$(2)/$(6) --log $(B0_DIR)/$(2)/logs/$(1).log -- \
	  $$(call B0_ENV,$(2)) $(9) $$(call B0_OPENROAD,$(2)) flow/scripts/$(3).tcl $(8)
endef

# The ECO starts from the A0 final database and the parasitics that
# sign-off extracted from it in its A0 run. Its later rounds size again on
# the previous round's extraction. The blocks in B0_FLAVOUR, which route
# every signal net again after sizing, begin and end with a round by
# flavour alone around one sizing round, which sizes drivers before it
# buffers (flow/scripts/b0_flavour.tcl says why).
B0_FLAVOUR := nhr_adjacency wewak_nhr
# Blocks in B0_FLAVOUR that size twice more after the first round's route,
# each time on its extraction and routed as eco_route.tcl routes: the top's
# incremental routes converge (b0_top_3: 84 changes of its second round
# routed clean in one try), where the adjacency's do not
B0_RESIZE := wewak_nhr
# Blocks whose sizing round routes every signal net again with the wires of
# untouched nets near the transition limit kept (flow/scripts/b0_held_route.tcl)
B0_HELD := nhr_adjacency
# Blocks whose first round sizes drivers and splits nets in place of
# repair_design (ECO_UPSIZE_FIRST in flow/scripts/b0_eco.tcl says why); the
# blocks in B0_FLAVOUR size first in their sizing round anyway
B0_UPSIZE_FIRST := nhr_level
# The level's later rounds, and the top's two rounds after its first
B0_LATER_ROUNDS = :: $$(call B0_ENV,$(1)) ECO_ROUND=2 ECO_START=$(B0_DIR)/$(1)/5_3_route_repair.odb $$(call B0_OPENROAD,$(1)) flow/scripts/b0_eco.tcl :: $$(call B0_ENV,$(1)) REPAIR_ROUND=2 $$(call B0_OPENROAD,$(1)) flow/scripts/route_extract.tcl :: $$(call B0_ENV,$(1)) ECO_ROUND=3 ECO_START=$(B0_DIR)/$(1)/5_3_route_repair.odb $$(call B0_OPENROAD,$(1)) flow/scripts/b0_eco.tcl
B0_RESIZE_ROUNDS = $(B0_LATER_ROUNDS) :: $$(call B0_ENV,$(1)) REPAIR_ROUND=2 $$(call B0_OPENROAD,$(1)) flow/scripts/route_extract.tcl
B0_SIZING_ROUNDS = :: $$(call B0_ENV,$(1)) REPAIR_ROUND=2 $$(call B0_OPENROAD,$(1)) flow/scripts/route_extract.tcl $(B0_LATER_ROUNDS)
B0_FLAVOUR_ROUNDS = :: $$(call B0_ENV,$(1)) $(if $(filter $(1),$(B0_HELD)),B0_HELD_ROUTE=1) ECO_UPSIZE_FIRST=1 ECO_START=$(B0_DIR)/$(1)/5_3_route_repair.odb ECO_PARASITICS=$(call B0_PARASITICS,$(1)) $$(call B0_OPENROAD,$(1)) flow/scripts/b0_eco.tcl :: $$(call B0_ENV,$(1)) REPAIR_ROUND=2 $$(call B0_OPENROAD,$(1)) flow/scripts/route_extract.tcl $(if $(filter $(1),$(B0_RESIZE)),$(B0_RESIZE_ROUNDS)) :: $$(call B0_ENV,$(1)) B0_FLAVOUR_STEP=end $$(call B0_OPENROAD,$(1)) flow/scripts/b0_flavour.tcl
define b0_block_stages
$(eval $(call b0_stage_rule,eco,$(1),$(if $(filter $(1),$(B0_FLAVOUR)),b0_flavour,b0_eco),b0-constraints $(2),$(BUILD)/$(1)/final.odb,5_3_route_repair.odb,$(ECO_SCRIPTS) $(call REPAIR_ADDITIONS,$(1)) flow/scripts/route_extract.tcl $(call B0_PARASITICS,$(1))/SS.spef $(call B0_PARASITICS,$(1))/FF.spef $(if $(filter $(1),$(B0_FLAVOUR)),flow/scripts/b0_eco.tcl flow/scripts/route_repair2.tcl) $(if $(filter $(1),$(B0_HELD)),flow/scripts/b0_held_route.tcl) $(3),$(if $(filter $(1),$(B0_FLAVOUR)),$(B0_FLAVOUR_ROUNDS),$(B0_SIZING_ROUNDS)),ECO_START=$(abspath $(BUILD))/$(1)/final.odb ECO_PARASITICS=$(call B0_PARASITICS,$(1)) $(if $(filter $(1),$(B0_FLAVOUR)),B0_FLAVOUR_STEP=start) $(if $(filter $(1),$(B0_UPSIZE_FIRST)),ECO_UPSIZE_FIRST=1)))
$(eval $(call b0_stage_rule,fill,$(1),fill,eco-$(1)-b0,$(B0_DIR)/$(1)/5_3_route_repair.odb,5_4_fill.odb,$(ROUTE_SETUP) $(if $(filter $(1),$(SUPPLY_TRIM)),flow/scripts/supply_trim.tcl) $(if $(filter $(1),$(PARTITION_HOLD)),flow/scripts/partition_hold.tcl flow/scripts/fill_setup.tcl $(3)),$(if $(filter $(1),$(SUPPLY_TRIM)),:: $$(call B0_ENV,$(1)) $$(call B0_OPENROAD,$(1)) flow/scripts/supply_trim.tcl :: $$(call B0_ENV,$(1)) TRIM_STEP=check $$(call B0_OPENROAD,$(1)) flow/scripts/supply_trim.tcl) $(if $(filter $(1),$(PARTITION_HOLD)),:: $$(call B0_ENV,$(1)) $$(call B0_OPENROAD,$(1)) flow/scripts/partition_hold.tcl)))
$(eval $(call b0_stage_rule,final,$(1),final,fill-$(1)-b0,$(B0_DIR)/$(1)/5_4_fill.odb,final.gds,$(ROUTE_SETUP) flow/scripts/save_image.tcl flow/scripts/stream_gds.py $(4),:: $$(call B0_ENV,$(1)) $$(KLAYOUT_STREAM)))
$(eval $(call b0_stage_rule,report,$(1),b0_report,final-$(1)-b0,$(B0_DIR)/$(1)/final.odb,reports/b0_report.txt,$(ROUTE_SETUP) $(B0_DIR)/$(1)/reports/b0_eco_endpoints.tsv))

.PHONY: b0-$(1)
b0-$(1): report-$(1)-b0
endef

$(foreach block,$(PARTITIONS),$(eval $(call b0_block_stages,$(block),$(call B0_A0_TARGET,route-$(block)))))
$(eval $(call b0_block_stages,wewak_nhr,$(call B0_A0_TARGET,route-wewak_nhr) $(addprefix abstract-b0-,$(PARTITIONS)),$(B0_ABSTRACTS),$(B0_PARTITION_GDS)))

# Views of the B0 partitions for the top, one corner a session
define b0_abstract_rule
.PHONY: abstract-b0-$(1)
abstract-b0-$(1): b0-$(1)
	$$(STAGE) --name abstract-b0-$(1) --stamp $(B0_DIR)/$(1)/abstract.stamp \
	  $$(addprefix --input ,flow/scripts/write_views.tcl $$(ROUTE_SETUP) $$(SETUP_SCRIPTS) $$(call B0_SDC,$(1)) $(B0_DIR)/$(1)/final.odb) \
	  --var THREADS=$$(call B0_THREADS,$(1)) \
	  $$(addprefix --output ,$(B0_DIR)/$(1)/$(1).lef $(foreach corner,slow typical fast,$(B0_DIR)/$(1)/$(1)_$(corner).lib)) \
	  --log $(B0_DIR)/$(1)/logs/abstract.log -- \
	  $$(call B0_ENV,$(1)) $$(call B0_OPENROAD,$(1)) flow/scripts/write_views.tcl :: \
	  $$(call B0_ENV,$(1)) VIEW_CORNER=typical $$(call B0_OPENROAD,$(1)) flow/scripts/write_views.tcl :: \
	  $$(call B0_ENV,$(1)) VIEW_CORNER=fast $$(call B0_OPENROAD,$(1)) flow/scripts/write_views.tcl
endef
$(foreach block,$(BLOCKS),$(eval $(call b0_abstract_rule,$(block))))

# Count the instances that the ECO added, resized or moved in each block
eco-count:
	scripts/check_eco_count --build $(BUILD) $(BLOCKS)

# Show the count passing a small change, and failing on each bad input
eco-count-bad:
	scripts/check_eco_count --case tests/cases/check_eco_count/within_budget
	scripts/check_eco_count --case tests/cases/check_eco_count/over_budget --expect-failure budget
	scripts/check_eco_count --case tests/cases/check_eco_count/new_flop --expect-failure flop
	scripts/check_eco_count --case tests/cases/check_eco_count/truncated --expect-failure unread

# Sign off B0 after A0
# The ECO reads the parasitics of the A0 run, so A0 sign-off goes first.
# Every verdict is reported before the target fails.
signoff-b0:
	@status=0; \
	$(MAKE) --no-print-directory signoff-a0 || status=1; \
	$(MAKE) --no-print-directory b0-all || exit 1; \
	for config in nhr_level_b0 nhr_adjacency_b0 wewak_nhr_b0; do \
	  echo "signoff-b0: whole run of $$config"; \
	  signoff run signoff/$$config.toml -j $(THREADS) || status=1; \
	done; \
	$(MAKE) --no-print-directory eco-count || status=1; \
	$(MAKE) --no-print-directory checks-b0 || status=1; \
	exit $$status
