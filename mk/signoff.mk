# Whole sign-off: every level to GDS, signoff, and the project's own checks

# Every part runs even when an earlier one misses, and build/signoff/summary.txt lists each part's verdict. The
# target fails when any part fails outright; signoff's OPEN (every miss listed as pending) counts as a miss that
# is written down, not as a failure.
#
# Once both levels are built, two lanes run side by side: the sign-off runs, the tile's (SIGNOFF_TILE_THREADS) and
# then the top's (SIGNOFF_TOP_THREADS, most of it drc), and the project's scripts one after the other (three threads
# each). The top's run must follow the tile's: its levels check needs the tile's run under build/signoff to have
# passed on the same GDS, and it counts each tile copy with that run's power. Run side by side with the tile's
# (commit e9d5dd1), the top's run found no finished tile run and failed levels and record. Each part writes its
# verdicts to a file of its own, and the summary joins them in a fixed order, so a part that did not finish shows
# as FAIL.
SIGNOFF_SUMMARY := build/signoff/summary.txt
SIGNOFF_TILE_THREADS := 4
# Extra options of a level's sign-off run: after a change that moves its figures, SIGNOFF_ARGS=--record renews that
# level's rows of runs/signoff.csv, to be committed (CI can't record)
SIGNOFF_ARGS :=
SIGNOFF_TOP_THREADS := 8
SIGNOFF_SCRIPT_PARTS := own-checks-lane_tile own-checks-jablonec_thp scan-shift power-report flat-timing
SIGNOFF_VERDICTS := $(foreach part,lane_tile jablonec_thp scripts,build/signoff/verdict-$(part).txt)

.PHONY: signoff signoff-layout signoff-checks signoff-runs signoff-run-lane_tile signoff-run-jablonec_thp signoff-scripts

signoff:
	$(MAKE) --no-print-directory signoff-layout
	$(MAKE) --no-print-directory signoff-checks

# Build both levels to GDS
signoff-layout:
	$(MAKE) --no-print-directory lane_tile-final
	$(MAKE) --no-print-directory jablonec_thp-final

# Judge both levels
signoff-checks:
	@mkdir -p build/signoff
	@rm -f $(SIGNOFF_SUMMARY) $(SIGNOFF_VERDICTS)
	-$(MAKE) --no-print-directory -j2 signoff-runs signoff-scripts
	@for verdicts in $(SIGNOFF_VERDICTS); do \
	  if [ -s $$verdicts ]; then cat $$verdicts; else echo "FAIL $$verdicts missing: its part did not finish"; fi; \
	done > $(SIGNOFF_SUMMARY)
	@echo "Sign-off summary:"; cat $(SIGNOFF_SUMMARY)
	@! grep -qE '^(FAIL|SIGNOFF (FAIL|ERROR))' $(SIGNOFF_SUMMARY)

# The sign-off runs, the tile's first
signoff-runs:
	-$(MAKE) --no-print-directory signoff-run-lane_tile
	-$(MAKE) --no-print-directory signoff-run-jablonec_thp

# One level's sign-off run; the verdict is signoff's last verdict line
signoff-run-lane_tile signoff-run-jablonec_thp: signoff-run-%:
	@mkdir -p build/signoff
	@echo "signoff: $*"
	@signoff run signoff/$*.toml -j $(SIGNOFF_$(if $(filter lane_tile,$*),TILE,TOP)_THREADS) --out build/signoff/$* $(SIGNOFF_ARGS) \
	  > build/signoff/$*.log 2>&1 || true; \
	verdict=$$(grep -o '^SIGNOFF [A-Z]*' build/signoff/$*.log | tail -1 || true); \
	echo "$${verdict:-SIGNOFF ERROR (no verdict line)} signoff $*" > build/signoff/verdict-$*.txt; \
	cat build/signoff/verdict-$*.txt

# The project's scripts, one after the other; the top's own checks read the tile's
signoff-scripts:
	@mkdir -p build/signoff
	@: > build/signoff/verdict-scripts.tmp
	@for part in $(SIGNOFF_SCRIPT_PARTS); do \
	  echo "signoff: $$part"; \
	  if $(MAKE) --no-print-directory $$part \
	    SCAN_TILE=$(CURDIR)/build/lane_tile/final.odb SCAN_TOP=$(CURDIR)/build/jablonec_thp/final.odb \
	    > build/signoff/$$part.log 2>&1; then \
	    echo "PASS $$part" >> build/signoff/verdict-scripts.tmp; \
	  else \
	    echo "FAIL $$part (build/signoff/$$part.log)" >> build/signoff/verdict-scripts.tmp; \
	  fi; \
	done
	@mv build/signoff/verdict-scripts.tmp build/signoff/verdict-scripts.txt
	@cat build/signoff/verdict-scripts.txt
