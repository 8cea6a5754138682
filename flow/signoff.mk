# Whole sign-off of every level

.PHONY: signoff signoff-a0

# Sign off A0 and then B0 at every level
signoff:
	$(MAKE) --no-print-directory signoff-b0

# Route every block, run the sign-off command on the partitions and then the
# top, then the project's own checks; report every verdict before failing
signoff-a0: route-nhr_level route-nhr_adjacency route-wewak_nhr
	@status=0; \
	for config in nhr_level nhr_adjacency wewak_nhr; do \
	  echo "signoff: whole run of $$config"; \
	  signoff run signoff/$$config.toml -j $(THREADS) || status=1; \
	done; \
	$(MAKE) --no-print-directory checks || status=1; \
	exit $$status
