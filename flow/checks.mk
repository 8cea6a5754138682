# Project checks beside sign-off

CHECK_JOBS ?= 2
BLOCK ?= nhr_level

.PHONY: checks checks-bad flat-timing flat-timing-bad check-targets check-targets-all \
  check-targets-bad fourstate fourstate-bad macro-enables macro-enables-bad \
  scan-shift scan-shift-b0 scan-shift-bad

# Run a list of checks, reporting each before failing: name, targets
RUN_CHECKS = status=0; \
  for check in $(2); do \
    echo "$(1): $$check"; \
    $(MAKE) --no-print-directory $$check || status=1; \
  done; \
  exit $$status

# Run every check on the newest databases
CHECKS := flat-timing check-targets-all fourstate macro-enables scan-shift
checks:
	@$(call RUN_CHECKS,checks,$(CHECKS))

# Show each check failing on its bad input
checks-bad: flat-timing-bad check-targets-bad fourstate-bad macro-enables-bad eco-count-bad \
  scan-shift-bad

# Time the top and its partitions flat
# Final views are read where every block has them, else the placed
# databases with estimated parasitics.
flat-timing:
	scripts/flat_timing --jobs $(CHECK_JOBS)

flat-timing-bad:
	scripts/flat_timing --case tests/cases/flat_timing --expect-failure --jobs $(CHECK_JOBS)

# Check one block's targets, or every block's
# The top's clock figures come from the last flat-timing run.
check-targets:
	scripts/check_targets $(BLOCK) --jobs $(CHECK_JOBS)

# Check the targets of every block, reporting each before failing: extra arguments
CHECK_TARGETS_ALL = status=0; \
  for block in nhr_level nhr_adjacency wewak_nhr; do \
    scripts/check_targets $$block $(1) --jobs $(CHECK_JOBS) || status=1; \
  done; \
  exit $$status

check-targets-all:
	$(call CHECK_TARGETS_ALL,)

check-targets-bad:
	scripts/check_targets nhr_level --only latency \
	  --latency-patch tests/cases/check_targets/level_extra_stage.patch --expect-failure

# Simulate both resets in four states
fourstate:
	scripts/fourstate_reset

fourstate-bad:
	scripts/fourstate_reset --patch tests/cases/fourstate_reset/request_valid_without_reset.patch \
	  --expect-failure

# Check the SRAM macro enables of both partitions
macro-enables:
	scripts/macro_enables

macro-enables-bad:
	status=0; \
	for patch in tests/cases/macro_enables/*.patch; do \
	  scripts/macro_enables --patch $$patch --work $(BUILD)/macro_enables/$$(basename $$patch .patch) \
	    --expect-failure || status=1; \
	done; \
	exit $$status

.PHONY: checks-b0 flat-timing-b0 check-targets-b0 check-targets-b0-bad

# Check every block's B0 database
# Flat timing of the B0 blocks goes first, because the top's clock figures
# come from it.
CHECKS_B0 := flat-timing-b0 check-targets-b0 scan-shift-b0
checks-b0:
	@$(call RUN_CHECKS,checks-b0,$(CHECKS_B0))

flat-timing-b0:
	scripts/flat_timing --build $(B0_DIR) --source final --b0 --jobs $(CHECK_JOBS)

check-targets-b0:
	$(call CHECK_TARGETS_ALL,--revision b0 --build $(B0_DIR))

# Swap the level's RVT cells to SLVT in a copy of its B0 database
checks-bad: check-targets-b0-bad

check-targets-b0-bad:
	scripts/check_targets nhr_level --revision b0 --build $(B0_DIR) --only slvt \
	  --edit tests/cases/check_targets/b0_slvt_swap.tcl --work $(B0_DIR)/check_targets/nhr_level_slvt_swap \
	  --expect-failure

# Shift every scan chain of each block's final netlist
# The clock tree stage orders a partition's chains again by clock leaf and
# writes scan_chains_cts.json. The top's tree keeps the order of its
# stitching (scan_chains.json). No later stage writes an order, and the B0
# ECO keeps the A0 chains, so both revisions shift against the A0 files.
SCAN_CHAINS = $(BUILD)/$(1)/$(if $(filter wewak_nhr,$(1)),scan_chains.json,scan_chains_cts.json)

# The top shifts through the partitions' netlists, so that each of its 28
# chains runs from its own scan_in pin to its scan_out pin. An entry gives
# the instance, its block and the top chain that its chain 0 becomes.
SCAN_TOP_PARTITIONS := u_level_service:nhr_level:3 u_level_tunnel:nhr_level:8 \
  u_level_lsp:nhr_level:13 u_level_lag:nhr_level:18 u_adjacency:nhr_adjacency:23
SCAN_PARTITION_ARGUMENTS = $(foreach entry,$(SCAN_TOP_PARTITIONS),$(call SCAN_PARTITION_ARGUMENT,$(subst :, ,$(entry))))
SCAN_PARTITION_ARGUMENT = --partition $(word 1,$(1)) $(call SCAN_CHAINS,$(word 2,$(1))) $(word 3,$(1))

# Write a block's final netlist: revision, block, folder of its final database
# It is written again from final.odb, under a stamp of that database, so
# that the shift is of the database that sign-off reads.
SCAN_DIR = $(BUILD)/scan_shift/$(1)/$(2)
define scan_netlist_rule
.PHONY: scan-netlist-$(2)$(if $(filter b0,$(1)),-b0)
scan-netlist-$(2)$(if $(filter b0,$(1)),-b0):
	$$(STAGE) --name scan-netlist-$(2)-$(1) --stamp $(call SCAN_DIR,$(1),$(2))/netlist.stamp \
	  $$(addprefix --input ,flow/scripts/scan_netlist.tcl $$(SETUP_SCRIPTS) $(3)/final.odb) \
	  --output $(call SCAN_DIR,$(1),$(2))/final.v --log $(call SCAN_DIR,$(1),$(2))/netlist.log -- \
	  env BLOCK=$(2) BUILD_DIR=$(abspath $(3)) PROJECT_ROOT=$(CURDIR) FLOW_HOME=$(FLOW_HOME) \
	  SCAN_NETLIST=$(abspath $(call SCAN_DIR,$(1),$(2)))/final.v \
	  $(OPENROAD) -no_init -no_splash -threads 1 -exit flow/scripts/scan_netlist.tcl
endef
$(foreach block,$(BLOCKS),$(eval $(call scan_netlist_rule,a0,$(block),$(BUILD)/$(block))))
$(foreach block,$(BLOCKS),$(eval $(call scan_netlist_rule,b0,$(block),$(BUILD)/b0/$(block))))

# Shift one block of a revision, and note it if it fails: revision, block
# The top needs the partitions' netlists of the same revision.
SCAN_SHIFT_BLOCK = echo "scan-shift: $(1) netlist of $(2)"; \
  $(MAKE) --no-print-directory $(foreach block,$(2) $(if $(filter wewak_nhr,$(2)),$(PARTITIONS)),scan-netlist-$(block)$(if $(filter b0,$(1)),-b0)) && \
  scripts/scan_shift_sim $(call SCAN_DIR,$(1),$(2))/final.v $(call SCAN_CHAINS,$(2)) \
    --work $(call SCAN_DIR,$(1),$(2)) \
    $(if $(filter wewak_nhr,$(2)),$(foreach partition,$(PARTITIONS),--netlist-extra $(call SCAN_DIR,$(1),$(partition))/final.v) $(SCAN_PARTITION_ARGUMENTS)) \
  || failed="$$failed $(2)";
SCAN_SHIFT_VERDICT = if [ -n "$$failed" ]; then echo "scan-shift: $(1) FAIL$$failed"; exit 1; fi; \
  echo "scan-shift: $(1) PASS $(BLOCKS)"

scan-shift:
	@failed=""; \
	$(foreach block,$(BLOCKS),$(call SCAN_SHIFT_BLOCK,a0,$(block))) \
	$(call SCAN_SHIFT_VERDICT,a0)

scan-shift-b0:
	@failed=""; \
	$(foreach block,$(BLOCKS),$(call SCAN_SHIFT_BLOCK,b0,$(block))) \
	$(call SCAN_SHIFT_VERDICT,b0)

# Show the shift passing intact cases and failing on each bad one
SCAN_CASES := tests/cases/scan_chain
SCAN_CASE_TOP = $(SCAN_CASES)/$(1).v $(SCAN_CASES)/top_chains.json --netlist-extra $(SCAN_CASES)/good.v
scan-shift-bad:
	scripts/scan_shift_sim $(SCAN_CASES)/good.v $(SCAN_CASES)/chains.json --work $(BUILD)/scan_shift/cases/good
	scripts/scan_shift_sim $(SCAN_CASES)/broken.v $(SCAN_CASES)/chains.json --work $(BUILD)/scan_shift/cases/broken \
	  --expect-failure "expected 3"
	scripts/scan_shift_sim $(SCAN_CASES)/good.v $(SCAN_CASES)/chains_out_of_order.json \
	  --work $(BUILD)/scan_shift/cases/out_of_order --expect-failure "out of order"
	scripts/scan_shift_sim $(call SCAN_CASE_TOP,top_good) --partition u_part $(SCAN_CASES)/chains.json 1 \
	  --work $(BUILD)/scan_shift/cases/top_good
	scripts/scan_shift_sim $(call SCAN_CASE_TOP,top_crossed) --partition u_part $(SCAN_CASES)/chains.json 1 \
	  --work $(BUILD)/scan_shift/cases/top_crossed --expect-failure "u_part chain 0"
	scripts/scan_shift_sim $(call SCAN_CASE_TOP,top_good) --work $(BUILD)/scan_shift/cases/top_alone \
	  --expect-failure "carries no chain"
