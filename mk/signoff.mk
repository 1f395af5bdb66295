# Whole sign-off: every level to GDS, signoff, and the project's own checks

# make signoff runs each part as soon as what it reads is built, in this order, with these threads (never more
# than 15 at once):
#
#   tile flow to GDS alone, from its clock tree on TILE_BACKEND_CORES (14)
#   then side by side: the top's views and flow (TOP_CORES, 8), the tile's sign-off run (4), and the tile's own
#   checks and then its scan shift (2)
#   then side by side: the top's sign-off run (9); the analysis views and then the power report (3); the top's own
#   checks, its scan shift and then flat timing (3)
#
# The top's sign-off run follows the tile's: its levels check needs the tile's run under build/signoff to have
# passed on the same GDS, and it counts each tile copy with that run's power. Run side by side with the tile's
# (commit e9d5dd1), the top's run found no finished tile run and failed levels and record. Power and flat timing
# read the same analysis views, which are written once before either starts.
#
# Every part runs even when an earlier one misses, and writes its own verdict (scripts/signoff_part.sh); the
# summary joins them in a fixed order, so a part that did not run or did not finish shows as FAIL. The target
# fails when any part fails outright; signoff's OPEN (every miss listed as pending) counts as a miss that is
# written down, not as a failure. A stopped run resumes with the same command: the flow goes on from its last
# finished stage, and a part that passed in the last run on the same inputs keeps its verdict.
SIGNOFF_DIR := build/signoff
SIGNOFF_SUMMARY := $(SIGNOFF_DIR)/summary.txt
SIGNOFF_TILE_THREADS := 4
SIGNOFF_TOP_THREADS := 9
# Own checks and scan shift use two threads each, their scripts' own counts
SIGNOFF_SCRIPT_THREADS := 2
# Extra options of a level's sign-off run: after a change that moves its figures, SIGNOFF_ARGS=--record renews that
# level's rows of runs/signoff.csv, to be committed (CI can't record)
SIGNOFF_ARGS :=
# The release bars: with no row in signoff/pending, both levels' sign-off runs are release runs (signoff's
# --release: nothing may be open, and the tile's extra bench does not count for coverage and mutants), so that the
# run that closes the block is also its release run. SIGNOFF_RELEASE = no runs them at the ordinary bars.
SIGNOFF_PENDING_ROWS := $(shell grep -cvE '^[[:space:]]*(\#|$$)' signoff/pending 2>/dev/null || true)
SIGNOFF_RELEASE := $(if $(filter-out 0,$(or $(SIGNOFF_PENDING_ROWS),0)),no,yes)
SIGNOFF_RUN_ARGS = $(if $(filter yes,$(SIGNOFF_RELEASE)),--release) $(SIGNOFF_ARGS)
# Parts that run at once: one in each of the three lanes above (the tile's sign-off run takes the top's lane's
# place when the top's flow ends first)
SIGNOFF_JOBS := 3

# Parts in the summary's order
SIGNOFF_PARTS := signoff-lane_tile signoff-jablonec_thp own-checks-lane_tile own-checks-jablonec_thp \
  scan-shift-lane_tile scan-shift-jablonec_thp power-report flat-timing

# A part's command line, and the databases whose content it reads
SIGNOFF_PART = scripts/signoff_part.sh
SIGNOFF_PART_MAKE = make --no-print-directory -S -j1
SIGNOFF_TILE_DATABASES := build/lane_tile/final.odb build/lane_tile/final.gds
SIGNOFF_TOP_DATABASES := $(SIGNOFF_TILE_DATABASES) build/jablonec_thp/final.odb build/jablonec_thp/final.gds \
  $(TOP_VIEWS)/lane_tile.lef $(TOP_VIEWS)/lane_tile_slow.lib $(TOP_VIEWS)/lane_tile_typical.lib \
  $(TOP_VIEWS)/lane_tile_fast.lib

.PHONY: signoff signoff-layout signoff-parts signoff-run-lane_tile signoff-run-jablonec_thp \
  signoff-layout-lane_tile signoff-layout-jablonec_thp signoff-analysis-views $(addprefix signoff-part-,$(SIGNOFF_PARTS))

signoff:
	@mkdir -p $(SIGNOFF_DIR)/kept
	@for file in $(SIGNOFF_DIR)/verdict-*; do if [ -e $$file ]; then mv $$file $(SIGNOFF_DIR)/kept/; fi; done
	@rm -f $(SIGNOFF_SUMMARY)
	-$(MAKE) --no-print-directory -k -j$(SIGNOFF_JOBS) signoff-parts
	@for part in $(SIGNOFF_PARTS); do \
	  verdict=$(SIGNOFF_DIR)/verdict-$$part.txt; \
	  if [ -s $$verdict ]; then cat $$verdict; else echo "FAIL $$part: no verdict, the part did not run or finish"; fi; \
	done > $(SIGNOFF_SUMMARY)
	@echo "Sign-off summary:"; cat $(SIGNOFF_SUMMARY)
	@! grep -qE '^(FAIL|SIGNOFF (FAIL|ERROR))' $(SIGNOFF_SUMMARY)

signoff-parts: $(addprefix signoff-part-,$(SIGNOFF_PARTS))

# Build both levels to GDS, one after the other
signoff-layout:
	$(MAKE) --no-print-directory -S -j1 lane_tile-final
	$(MAKE) --no-print-directory -S -j1 jablonec_thp-final

# Build the tile to GDS, alone on the machine
# Each flow runs in a serial make of its own (-j1), since the flow's own targets must not run side by side.
signoff-layout-lane_tile:
	@echo "signoff: the tile's flow, $(TILE_BACKEND_CORES) threads from its clock tree"
	$(MAKE) --no-print-directory -S -j1 lane_tile-final

# Build the top's views and flow to GDS, beside the tile's checks
signoff-layout-jablonec_thp: signoff-layout-lane_tile
	@echo "signoff: the top's views and flow, $(TOP_CORES) threads"
	$(MAKE) --no-print-directory -S -j1 jablonec_thp-final

# Run the tile's sign-off run and its scripts as soon as the tile is built
signoff-part-signoff-lane_tile: signoff-layout-lane_tile
	$(SIGNOFF_PART) signoff-lane_tile $(SIGNOFF_TILE_THREADS) '$(SIGNOFF_TILE_DATABASES)' \
	  signoff run signoff/lane_tile.toml -j $(SIGNOFF_TILE_THREADS) --out $(SIGNOFF_DIR)/lane_tile $(SIGNOFF_RUN_ARGS)

signoff-part-own-checks-lane_tile: signoff-layout-lane_tile
	$(SIGNOFF_PART) own-checks-lane_tile $(SIGNOFF_SCRIPT_THREADS) '$(SIGNOFF_TILE_DATABASES)' \
	  $(SIGNOFF_PART_MAKE) own-checks-lane_tile

signoff-part-scan-shift-lane_tile: signoff-part-own-checks-lane_tile
	$(SIGNOFF_PART) scan-shift-lane_tile $(SIGNOFF_SCRIPT_THREADS) '$(SIGNOFF_TILE_DATABASES)' \
	  $(SIGNOFF_PART_MAKE) scan-shift-lane_tile SCAN_TILE=$(CURDIR)/build/lane_tile/final.odb

# Run the top's sign-off run once the top is built and the tile's run has ended
signoff-part-signoff-jablonec_thp: signoff-layout-jablonec_thp signoff-part-signoff-lane_tile
	$(SIGNOFF_PART) signoff-jablonec_thp $(SIGNOFF_TOP_THREADS) '$(SIGNOFF_TOP_DATABASES)' \
	  signoff run signoff/jablonec_thp.toml -j $(SIGNOFF_TOP_THREADS) --out $(SIGNOFF_DIR)/jablonec_thp $(SIGNOFF_RUN_ARGS)

# Write the analysis views once for the power report and flat timing
# Views that fail are removed, so that neither part reads those of an earlier build.
signoff-analysis-views: signoff-layout-jablonec_thp
	@echo "signoff: analysis views, log in $(SIGNOFF_DIR)/analysis-views.log"
	$(SIGNOFF_PART_MAKE) analysis-views > $(SIGNOFF_DIR)/analysis-views.log 2>&1 || rm -rf $(ANALYSIS_VIEWS)

signoff-part-power-report: signoff-analysis-views
	$(SIGNOFF_PART) power-report $(ANALYSIS_THREADS) '$(SIGNOFF_TOP_DATABASES)' \
	  $(SIGNOFF_PART_MAKE) power-report-run

# Run the top's own checks, its scan shift and flat timing one after the other
# The top's own checks read the tile's results, and both scan shifts write the tile's netlist under build/scan.
signoff-part-own-checks-jablonec_thp: signoff-layout-jablonec_thp signoff-part-scan-shift-lane_tile
	$(SIGNOFF_PART) own-checks-jablonec_thp $(SIGNOFF_SCRIPT_THREADS) '$(SIGNOFF_TOP_DATABASES)' \
	  $(SIGNOFF_PART_MAKE) own-checks-jablonec_thp

signoff-part-scan-shift-jablonec_thp: signoff-part-own-checks-jablonec_thp
	$(SIGNOFF_PART) scan-shift-jablonec_thp $(SIGNOFF_SCRIPT_THREADS) '$(SIGNOFF_TOP_DATABASES)' \
	  $(SIGNOFF_PART_MAKE) scan-shift-jablonec_thp SCAN_TILE=$(CURDIR)/build/lane_tile/final.odb \
	  SCAN_TOP=$(CURDIR)/build/jablonec_thp/final.odb

signoff-part-flat-timing: signoff-part-scan-shift-jablonec_thp signoff-analysis-views
	$(SIGNOFF_PART) flat-timing $(ANALYSIS_THREADS) '$(SIGNOFF_TOP_DATABASES)' \
	  $(SIGNOFF_PART_MAKE) flat-timing-run

# One level's sign-off run alone, into build/signoff; the verdict is signoff's last verdict line
signoff-run-lane_tile signoff-run-jablonec_thp: signoff-run-%:
	@mkdir -p $(SIGNOFF_DIR)
	@rm -f $(SIGNOFF_DIR)/verdict-signoff-$*.inputs
	@echo "signoff: $*"
	@signoff run signoff/$*.toml -j $(SIGNOFF_$(if $(filter lane_tile,$*),TILE,TOP)_THREADS) --out $(SIGNOFF_DIR)/$* \
	  $(SIGNOFF_ARGS) > $(SIGNOFF_DIR)/signoff-$*.log 2>&1 || true; \
	verdict=$$(grep -o '^SIGNOFF [A-Z]*' $(SIGNOFF_DIR)/signoff-$*.log | tail -1 || true); \
	echo "$${verdict:-SIGNOFF ERROR (no verdict line)} signoff $*" > $(SIGNOFF_DIR)/verdict-signoff-$*.txt; \
	cat $(SIGNOFF_DIR)/verdict-signoff-$*.txt
