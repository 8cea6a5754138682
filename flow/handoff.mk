# Hand-off views of both revisions

.PHONY: handoff handoff-bad

# Views of every block in both revisions, from their final databases and
# their sign-off runs (make signoff first): build/handoff/REVISION/BLOCK
handoff: $(addprefix abstract-,$(BLOCKS)) $(addprefix abstract-b0-,$(BLOCKS))
	scripts/handoff --build $(BUILD)

# Show the collection failing on a build that lacks views
handoff-bad:
	scripts/handoff --build tests/cases/handoff/partial_build --out $(BUILD)/ci/handoff_bad \
	  --revisions a0 --blocks nhr_level --expect-failure
