# Continuous integration

CI_OUT := $(BUILD)/ci
CI_CONFIGS := wewak_nhr nhr_level nhr_adjacency
CI_THREADS := 4
COMMA := ,

.PHONY: ci ci-function ci-place ci-early ci-checks

ci: ci-function ci-place ci-early ci-checks
	@echo "ci: 4 passed, 0 failed"

# Run lock, design, bench, coverage and mutants for every configuration side by side
ci-function:
	@mkdir -p $(CI_OUT)
	@pids=""; \
	for config in $(CI_CONFIGS); do \
	  echo "ci: signoff function checks of $$config"; \
	  signoff run signoff/$$config.toml --only lock,design,bench,coverage,mutants -j $(CI_THREADS) \
	    --out $(CI_OUT)/function_$$config > $(CI_OUT)/function_$$config.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	status=0; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for config in $(CI_CONFIGS); do \
	  echo "ci: verdict of $$config"; \
	  grep -E "^(PASS|FAIL|ERROR)|^ +(fail|note)|^SIGNOFF" $(CI_OUT)/function_$$config.log || status=1; \
	  tail -1 $(CI_OUT)/function_$$config.log | grep -qE "^SIGNOFF (PASS|PARTIAL|OPEN)" || status=1; \
	done; \
	exit $$status

# Place the level partition, as the first hardened block
ci-place: place-nhr_level

# Constraints and taps of every level before routing
ci-early: place-nhr_level synth-nhr_adjacency synth-wewak_nhr
	@mkdir -p $(CI_OUT)
	@status=0; \
	for pair in nhr_level:$(BUILD)/nhr_level/3_3_place.odb nhr_adjacency:$(BUILD)/nhr_adjacency/synth.v wewak_nhr:$(BUILD)/wewak_nhr/synth.v; do \
	  config=$${pair%%:*}; design=$${pair#*:}; \
	  echo "ci: signoff early check of $$config on $$design"; \
	  signoff run signoff/$$config.toml --early $$design -j $(CI_THREADS) \
	    --out $(CI_OUT)/early_$$config > $(CI_OUT)/early_$$config.log 2>&1 || status=1; \
	  grep -E "^(PASS|FAIL|ERROR)|^ +fail|^SIGNOFF" $(CI_OUT)/early_$$config.log; \
	done; \
	exit $$status

# Floorplan, scan and shift checks of the placed level, each also shown failing on a bad case
ci-checks: place-nhr_level scan-shift-bad
	scripts/check_floorplan $(BUILD)/nhr_level/3_3_place.odb
	scripts/check_floorplan tests/cases/floorplan_check/bad.def \
	  --chains tests/cases/floorplan_check/chains.json \
	  --targets tests/cases/floorplan_check/targets.json --expect-failure

# Shift through every chain of the placed level
$(BUILD)/nhr_level/3_3_place.v: place-nhr_level flow/scripts/write_netlist.tcl
	$(call STAGE_ENV,nhr_level) $(RUN_OPENROAD) flow/scripts/write_netlist.tcl > $(BUILD)/nhr_level/logs/write_netlist.log 2>&1

ci-checks: ci-shift handoff-bad

# The B0 change count, shown failing on its bad cases
ci-checks: eco-count-bad

.PHONY: ci-shift
ci-shift: $(BUILD)/nhr_level/3_3_place.v
	scripts/scan_shift_sim $(BUILD)/nhr_level/3_3_place.v $(BUILD)/nhr_level/scan_chains.json

# The SRAM macro enable rule, shown failing on its bad cases
ci-checks: macro-enables macro-enables-bad

# Delay cells of two B0 rounds on the placed level, and the bad case of one
# round twice, whose second cell's name is taken
ci-checks: b0-cells b0-cells-bad

.PHONY: b0-cells b0-cells-bad
B0_CELLS_CHECK = $(call STAGE_ENV,nhr_level) CHECK_DB=$(CURDIR)/$(BUILD)/nhr_level/3_3_place.odb \
  CHECK_ROUNDS=$(1) $(call RUN_OPENROAD,nhr_level) tests/b0_cells/names.tcl
b0-cells: place-nhr_level
	@mkdir -p $(CI_OUT)
	$(call B0_CELLS_CHECK,1$(COMMA)2) > $(CI_OUT)/b0_cells.log 2>&1 || { tail -20 $(CI_OUT)/b0_cells.log; exit 1; }
	grep "^B0 delay cells" $(CI_OUT)/b0_cells.log
b0-cells-bad: place-nhr_level
	@mkdir -p $(CI_OUT)
	! $(call B0_CELLS_CHECK,1$(COMMA)1) > $(CI_OUT)/b0_cells_bad.log 2>&1
	grep "FLW-0813" $(CI_OUT)/b0_cells_bad.log
