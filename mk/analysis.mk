# Whole-block analysis: standard-cell power and flat timing

# ANALYSIS_STAGE = routed reads the final databases; placed reads the placed ones, with estimated parasitics and
# ideal clocks, and never passes.
ANALYSIS_STAGE ?= routed
ANALYSIS_THREADS := 3
ANALYSIS_BUILD := $(CURDIR)/build/analysis
ANALYSIS_VIEWS := $(ANALYSIS_BUILD)/views/$(ANALYSIS_STAGE)
ANALYSIS_PLATFORM := $(FLOW_HOME)/platforms/asap7

ifeq ($(ANALYSIS_STAGE),routed)
ANALYSIS_TILE_ODB := $(TILE_RESULTS)/6_final.odb
ANALYSIS_TOP_ODB := $(TOP_RESULTS)/6_final.odb
else
ANALYSIS_TILE_ODB := $(TILE_RESULTS)/3_place.odb
ANALYSIS_TOP_ODB := $(TOP_RESULTS)/3_place.odb
endif

# Typical Liberty of the flow's three flavors, for the estimate's pin loads
ANALYSIS_TT_LIBERTY := $(foreach flavor,LVT RVT SLVT,\
  $(ANALYSIS_PLATFORM)/lib/NLDM/asap7sc7p5t_AO_$(flavor)_TT_nldm_211120.lib.gz \
  $(ANALYSIS_PLATFORM)/lib/NLDM/asap7sc7p5t_INVBUF_$(flavor)_TT_nldm_220122.lib.gz \
  $(ANALYSIS_PLATFORM)/lib/NLDM/asap7sc7p5t_OA_$(flavor)_TT_nldm_211120.lib.gz \
  $(ANALYSIS_PLATFORM)/lib/NLDM/asap7sc7p5t_SIMPLE_$(flavor)_TT_nldm_211120.lib.gz \
  $(ANALYSIS_PLATFORM)/lib/NLDM/asap7sc7p5t_SEQ_$(flavor)_TT_nldm_220123.lib)
ANALYSIS_MACRO_LIBERTY := $(ANALYSIS_PLATFORM)/lib/NLDM/fakeram7_128x64.lib \
  $(ANALYSIS_PLATFORM)/lib/NLDM/fakeram_256x64.lib $(TOP_VIEWS)/lane_tile_typical.lib

ANALYSIS_VIEW_RUN = OMP_NUM_THREADS=1 VIEW_STAGE=$(ANALYSIS_STAGE) PLATFORM_DIR=$(ANALYSIS_PLATFORM) \
  openroad -no_init -no_splash -threads 1 -exit $(CURDIR)/scripts/analysis_views.tcl

.PHONY: analysis-views power-report power-report-run flat-timing flat-timing-run flat-timing-func-slow \
  flat-timing-func-fast flat-timing-shift-slow flat-timing-shift-fast analysis-clean

analysis-views: $(ANALYSIS_VIEWS)/views.done

ANALYSIS_VIEWS_INPUTS = $(ANALYSIS_TILE_ODB) $(ANALYSIS_TOP_ODB) $(TOP_VIEWS)/lane_tile_typical.lib \
  scripts/analysis_views.tcl scripts/flat_parasitics.py

# Write each level's netlist and parasitics from its database, once for each pair of databases, and record the
# databases' content in sources.sha256, so that the hand-off views reuse these views only while they are unchanged
# The views are removed first, so that a failed write leaves none for the scripts to read.
$(ANALYSIS_VIEWS)/views.hash: FORCE
	@test -f $(ANALYSIS_TILE_ODB) || { echo "analysis: FAIL no $(ANALYSIS_STAGE) tile: $(ANALYSIS_TILE_ODB) missing"; exit 1; }
	@test -f $(ANALYSIS_TOP_ODB) || { echo "analysis: FAIL no $(ANALYSIS_STAGE) top: $(ANALYSIS_TOP_ODB) missing"; exit 1; }
	$(call stamp,$(ANALYSIS_VIEWS_INPUTS),$(ANALYSIS_TT_LIBERTY))

$(ANALYSIS_VIEWS)/views.done: $(ANALYSIS_VIEWS)/views.hash
	rm -f $@ $(ANALYSIS_VIEWS)/*.v $(ANALYSIS_VIEWS)/*.spef $(ANALYSIS_VIEWS)/*.log $(ANALYSIS_VIEWS)/sources.sha256
	VIEW_ODB=$(ANALYSIS_TILE_ODB) VIEW_LIBERTY='$(ANALYSIS_TT_LIBERTY)' VIEW_SPEF=$(ANALYSIS_VIEWS)/lane_tile.spef \
	  VIEW_NETLIST=$(ANALYSIS_VIEWS)/lane_tile.v $(ANALYSIS_VIEW_RUN) | tee $(ANALYSIS_VIEWS)/lane_tile.log
	VIEW_ODB=$(ANALYSIS_TOP_ODB) VIEW_LIBERTY='$(ANALYSIS_TT_LIBERTY) $(ANALYSIS_MACRO_LIBERTY)' \
	  VIEW_SPEF=$(ANALYSIS_VIEWS)/jablonec_thp.spef VIEW_NETLIST=$(ANALYSIS_VIEWS)/jablonec_thp.v \
	  $(ANALYSIS_VIEW_RUN) | tee $(ANALYSIS_VIEWS)/jablonec_thp.log
	test -s $(ANALYSIS_VIEWS)/lane_tile.spef && test -s $(ANALYSIS_VIEWS)/jablonec_thp.spef
	test -s $(ANALYSIS_VIEWS)/lane_tile.v && test -s $(ANALYSIS_VIEWS)/jablonec_thp.v
	python3 scripts/flat_parasitics.py $(ANALYSIS_VIEWS)/jablonec_thp.spef $(ANALYSIS_VIEWS)/lane_tile.spef \
	  $(ANALYSIS_VIEWS)/jablonec_thp.v $(ANALYSIS_VIEWS)/flat.spef
	sha256sum $(ANALYSIS_TILE_ODB) $(ANALYSIS_TOP_ODB) > $(ANALYSIS_VIEWS)/sources.sha256
	touch $@

# Simulate the bench's workload on the netlists and report power at the three loads
# The -run targets read the views as they stand, for make signoff, which writes them first.
POWER_REPORT = python3 scripts/power_report.py --stage $(ANALYSIS_STAGE) --threads $(ANALYSIS_THREADS)

power-report: analysis-views
	$(POWER_REPORT)

power-report-run:
	$(POWER_REPORT)

# Time the whole block flat, one mode and corner a session
flat-timing-func-slow flat-timing-func-fast flat-timing-shift-slow flat-timing-shift-fast: analysis-views
	python3 scripts/flat_timing.py $(word 3,$(subst -, ,$@)) $(word 4,$(subst -, ,$@)) --stage $(ANALYSIS_STAGE) \
	  --threads $(ANALYSIS_THREADS)

# Run every session, and fail when any fails
FLAT_TIMING = status=0; \
  for session in func-slow func-fast shift-slow shift-fast; do \
    python3 scripts/flat_timing.py $${session%-*} $${session\#*-} --stage $(ANALYSIS_STAGE) \
      --threads $(ANALYSIS_THREADS) || status=1; \
  done; \
  cat $(ANALYSIS_BUILD)/flat/$(ANALYSIS_STAGE)/*/summary.txt; \
  exit $$status

flat-timing: analysis-views
	$(FLAT_TIMING)

flat-timing-run:
	$(FLAT_TIMING)

analysis-clean:
	rm -rf $(ANALYSIS_BUILD)
