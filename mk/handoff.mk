# Hand-off views of the whole block

# Every view is built from the databases that make signoff judged, into build/handoff/, and the project's own
# check reads each one back at the end. The timing models come from the flat block (the analysis views), one
# corner a session. Each session holds about 7 GB and takes HANDOFF_THREADS threads, so the two run one after
# the other unless HANDOFF_PARALLEL_MODELS = 1 (twice the threads and memory).
HANDOFF := $(CURDIR)/build/handoff
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_THREADS := 2
HANDOFF_PARALLEL_MODELS := 0
HANDOFF_TOP_ODB := $(CURDIR)/build/jablonec_thp/final.odb
HANDOFF_TILE_ODB := $(CURDIR)/build/lane_tile/final.odb
HANDOFF_TOP_GDS := $(CURDIR)/build/jablonec_thp/final.gds
HANDOFF_TILE_GDS := $(CURDIR)/build/lane_tile/final.gds
HANDOFF_ANALYSIS := $(CURDIR)/build/analysis/views/routed
HANDOFF_SPEF_CORNERS := SS TT FF
HANDOFF_OPENROAD = openroad -no_init -no_splash -threads 1 -exit

HANDOFF_GDS_INPUTS = $(HANDOFF_TOP_GDS) $(HANDOFF_TILE_GDS) scripts/handoff_gds.py
HANDOFF_LEF_INPUTS = $(HANDOFF_TOP_ODB) scripts/handoff_abstract.tcl
HANDOFF_NETLIST_INPUTS = $(HANDOFF_TOP_ODB) $(HANDOFF_TILE_ODB) scripts/handoff_netlist.tcl
HANDOFF_SPEF_INPUTS = $(HANDOFF_ANALYSIS)/jablonec_thp.spef $(HANDOFF_ANALYSIS)/lane_tile.spef
HANDOFF_SDC_INPUTS = $(HANDOFF_TOP_ODB) $(HANDOFF_ANALYSIS)/jablonec_thp.spef \
  $(TOP_VIEWS)/lane_tile_slow.lib $(TOP_VIEWS)/lane_tile_fast.lib constraints/jablonec_thp_func.sdc \
  constraints/jablonec_thp_shift.sdc scripts/handoff_timing.py scripts/handoff_sdc.tcl scripts/flat_timing.py
HANDOFF_LIBERTY_INPUTS = $(HANDOFF_ANALYSIS)/jablonec_thp.v $(HANDOFF_ANALYSIS)/lane_tile.v \
  $(HANDOFF_ANALYSIS)/flat.spef $(HANDOFF)/sdc/jablonec_thp_func.sdc $(HANDOFF_WORK)/arrivals_func.txt \
  scripts/handoff_timing.py \
  scripts/handoff_liberty.tcl scripts/flat_timing.py

.PHONY: handoff handoff-views handoff-check handoff-check-bad handoff-clean

# Build every view, then read them all back
handoff:
	@test -f $(HANDOFF_TOP_ODB) && test -f $(HANDOFF_TILE_ODB) && test -f $(HANDOFF_TOP_GDS) \
	  && test -f $(HANDOFF_TILE_GDS) || { echo "handoff: FAIL no routed block; run make signoff first"; exit 1; }
	$(MAKE) --no-print-directory -j2 handoff-views
	$(MAKE) --no-print-directory handoff-check

handoff-views: $(HANDOFF)/gds.done $(HANDOFF)/lef.done $(HANDOFF)/netlist.done $(HANDOFF)/spef.done \
  $(HANDOFF)/sdc-func.done $(HANDOFF)/sdc-shift.done $(HANDOFF)/liberty-slow.done $(HANDOFF)/liberty-fast.done

# Reuse the analysis views while they come from the judged databases
# analysis-views records the databases' hashes; make signoff's flat timing leaves views that match, and any
# other views are written again here.
$(HANDOFF)/analysis.done: FORCE
	@mkdir -p $(HANDOFF)
	@recorded=$$(cat $(HANDOFF_ANALYSIS)/sources.sha256 2>/dev/null | cut -d' ' -f1 | tr '\n' ' ' || true); \
	current=$$(sha256sum $(HANDOFF_TILE_ODB) $(HANDOFF_TOP_ODB) | cut -d' ' -f1 | tr '\n' ' '); \
	if [ "$$recorded" = "$$current" ]; then \
	  echo "handoff: analysis views in $(HANDOFF_ANALYSIS) come from the judged databases"; \
	else \
	  echo "handoff: analysis views missing or from other databases; writing them again"; \
	  $(MAKE) --no-print-directory analysis-views ANALYSIS_STAGE=routed; \
	fi
	@test -f $@ && [ "$$(cat $(HANDOFF_ANALYSIS)/sources.sha256)" = "$$(cat $@)" ] || cp $(HANDOFF_ANALYSIS)/sources.sha256 $@

$(HANDOFF)/gds.hash: FORCE
	$(call stamp,$(HANDOFF_GDS_INPUTS),)

$(HANDOFF)/lef.hash: FORCE
	$(call stamp,$(HANDOFF_LEF_INPUTS),)

$(HANDOFF)/netlist.hash: FORCE
	$(call stamp,$(HANDOFF_NETLIST_INPUTS),)

$(HANDOFF)/spef.hash: $(HANDOFF)/analysis.done FORCE
	$(call stamp,$(HANDOFF_SPEF_INPUTS),$(HANDOFF_SPEF_CORNERS))

$(HANDOFF)/sdc-func.hash $(HANDOFF)/sdc-shift.hash: $(HANDOFF)/analysis.done FORCE
	$(call stamp,$(HANDOFF_SDC_INPUTS),)

$(HANDOFF)/liberty-slow.hash $(HANDOFF)/liberty-fast.hash: $(HANDOFF)/sdc-func.done FORCE
	$(call stamp,$(HANDOFF_LIBERTY_INPUTS),$(HANDOFF_THREADS))

# Copy the top's GDS, once the tile's layout is seen in all sixteen copies
$(HANDOFF)/gds.done: $(HANDOFF)/gds.hash
	python3 scripts/handoff_gds.py $(HANDOFF_TOP_GDS) $(HANDOFF_TILE_GDS) $(HANDOFF)/gds/jablonec_thp.gds
	touch $@

# Write the abstract: pins, M8 and M9 power pins, obstructions up to M7
$(HANDOFF)/lef.done: $(HANDOFF)/lef.hash
	mkdir -p $(HANDOFF)/lef $(HANDOFF_WORK)
	rm -f $(HANDOFF)/lef/jablonec_thp.lef
	HANDOFF_ODB=$(HANDOFF_TOP_ODB) HANDOFF_LEF=$(HANDOFF)/lef/jablonec_thp.lef \
	  $(HANDOFF_OPENROAD) scripts/handoff_abstract.tcl | tee $(HANDOFF_WORK)/abstract.log
	test -s $(HANDOFF)/lef/jablonec_thp.lef
	touch $@

# Write each level's netlist, with and without power pins
$(HANDOFF)/netlist.done: $(HANDOFF)/netlist.hash
	mkdir -p $(HANDOFF)/netlist $(HANDOFF_WORK)
	rm -f $(HANDOFF)/netlist/*.v
	for level in lane_tile jablonec_thp; do \
	  HANDOFF_ODB=$(CURDIR)/build/$$level/final.odb HANDOFF_NETLIST=$(HANDOFF)/netlist/$$level.v \
	    HANDOFF_NETLIST_PG=$(HANDOFF)/netlist/$${level}_pg.v \
	    $(HANDOFF_OPENROAD) scripts/handoff_netlist.tcl | tee $(HANDOFF_WORK)/netlist_$$level.log; \
	  test -s $(HANDOFF)/netlist/$$level.v && test -s $(HANDOFF)/netlist/$${level}_pg.v; \
	done
	touch $@

# Copy each level's parasitics under every corner that sign-off reads
# The kit has one set of extraction rules, so one extraction serves SS, TT and FF.
$(HANDOFF)/spef.done: $(HANDOFF)/spef.hash
	mkdir -p $(HANDOFF)/spef
	rm -f $(HANDOFF)/spef/*.spef
	for level in lane_tile jablonec_thp; do \
	  for corner in $(HANDOFF_SPEF_CORNERS); do \
	    cp $(HANDOFF_ANALYSIS)/$$level.spef $(HANDOFF)/spef/$${level}_$$corner.spef; \
	  done; \
	done
	touch $@

# Write each mode's constraints with their reference registers named
$(HANDOFF)/sdc-func.done $(HANDOFF)/sdc-shift.done: $(HANDOFF)/sdc-%.done: $(HANDOFF)/sdc-%.hash
	python3 scripts/handoff_timing.py --work $(HANDOFF_WORK) sdc $* --odb $(HANDOFF_TOP_ODB) \
	  --spef $(HANDOFF_ANALYSIS)/jablonec_thp.spef --output $(HANDOFF)/sdc/jablonec_thp_$*.sdc
	touch $@

# Write the timing model at each corner, one session after the other and after the smaller views, so that the
# hand-off keeps to its threads and memory
$(HANDOFF)/liberty-slow.done $(HANDOFF)/liberty-fast.done: | $(HANDOFF)/gds.done $(HANDOFF)/lef.done $(HANDOFF)/netlist.done \
  $(HANDOFF)/spef.done $(HANDOFF)/sdc-shift.done
ifneq ($(HANDOFF_PARALLEL_MODELS),1)
$(HANDOFF)/liberty-fast.done: | $(HANDOFF)/liberty-slow.done
endif
$(HANDOFF)/liberty-slow.done $(HANDOFF)/liberty-fast.done: $(HANDOFF)/liberty-%.done: $(HANDOFF)/liberty-%.hash
	python3 scripts/handoff_timing.py --work $(HANDOFF_WORK) liberty $* --views $(HANDOFF_ANALYSIS) \
	  --sdc $(HANDOFF)/sdc/jablonec_thp_func.sdc --arrivals $(HANDOFF_WORK)/arrivals_func.txt \
	  --output $(HANDOFF)/liberty/jablonec_thp_$*.lib \
	  --threads $(HANDOFF_THREADS)
	touch $@

# Read every view back
handoff-check:
	python3 scripts/handoff_check.py --handoff $(HANDOFF) --build $(CURDIR)/build

# Read back a copy of the views with known faults, which must fail
# The copy links every view but four: the abstract moves pcs_data[0] by one M3 pitch, the slow model carries a
# line that is no Liberty, the GDS is the tile's, and the tile's TT parasitics are missing. The check must name
# each of them.
HANDOFF_BAD := $(CURDIR)/build/handoff_bad
handoff-check-bad:
	rm -rf $(HANDOFF_BAD)
	mkdir -p $(HANDOFF_BAD)
	cp -as $(HANDOFF)/gds $(HANDOFF)/lef $(HANDOFF)/netlist $(HANDOFF)/liberty $(HANDOFF)/spef $(HANDOFF)/sdc \
	  $(HANDOFF_BAD)/
	rm $(HANDOFF_BAD)/lef/jablonec_thp.lef $(HANDOFF_BAD)/liberty/jablonec_thp_slow.lib \
	  $(HANDOFF_BAD)/gds/jablonec_thp.gds $(HANDOFF_BAD)/spef/lane_tile_TT.spef
	awk '/^  PIN pcs_data\[0\]$$/ {pin = 1} pin && $$1 == "RECT" {$$2 += 0.036; $$4 += 0.036; pin = 0} \
	  {print}' $(HANDOFF)/lef/jablonec_thp.lef > $(HANDOFF_BAD)/lef/jablonec_thp.lef
	sed '0,/^ *pin(/s//    no_such_attribute ;\n&/' $(HANDOFF)/liberty/jablonec_thp_slow.lib \
	  > $(HANDOFF_BAD)/liberty/jablonec_thp_slow.lib
	ln -s $(HANDOFF_TILE_GDS) $(HANDOFF_BAD)/gds/jablonec_thp.gds
	python3 scripts/handoff_check.py --handoff $(HANDOFF_BAD) --build $(CURDIR)/build

handoff-clean:
	rm -rf $(HANDOFF) $(HANDOFF_BAD)
