# Project checks beside sign-off

CHECK_JOBS ?= 2
BLOCK ?= nhr_level

.PHONY: checks checks-bad flat-timing flat-timing-bad check-targets check-targets-all \
  check-targets-bad fourstate fourstate-bad macro-enables macro-enables-bad

# Run every check on the newest databases
checks: flat-timing check-targets-all fourstate macro-enables

# Show each check failing on its bad input
checks-bad: flat-timing-bad check-targets-bad fourstate-bad macro-enables-bad eco-count-bad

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

check-targets-all:
	status=0; \
	for block in nhr_level nhr_adjacency wewak_nhr; do \
	  scripts/check_targets $$block --jobs $(CHECK_JOBS) || status=1; \
	done; \
	exit $$status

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
