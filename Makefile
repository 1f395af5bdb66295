# JABLONEC-THP build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES := 6
export OMP_NUM_THREADS := $(NUM_CORES)

# Threads of the tile's stages from the clock tree to GDS
# make signoff runs these stages alone on the machine's 15 cores, and detailed routing is most of their time (an
# hour or more at six threads, 11.5 GB at its peak in the rebuild of run T9). Fourteen leave one core to make and the
# stamps. Synthesis and placement stay at NUM_CORES, since CI places the tile beside its function checks.
TILE_BACKEND_CORES := 14

# A stamp holds the hash of a stage's input files and settings, and is rewritten only when that hash changes, so a
# stage is redone when its inputs' content changes, not their dates.
define stamp
	@mkdir -p $(dir $@)
	@hash=$$( { sha256sum $(1); echo '$(2)'; } | sha256sum | cut -d' ' -f1 ); \
	if [ ! -f $@ ] || [ "$$(cat $@)" != "$$hash" ]; then echo $$hash > $@; echo "$@: inputs changed"; fi
endef

.PHONY: FORCE
FORCE:

# Lane tile
TILE_BUILD := $(CURDIR)/build/lane_tile
TILE_RESULTS := $(TILE_BUILD)/results/asap7/lane_tile/base
TILE_REPORTS := $(TILE_BUILD)/reports/asap7/lane_tile/base
TILE_CONFIG := $(CURDIR)/flow/lane_tile/config.mk
TILE_RTL = $(shell python3 flow/scripts/rtl_files.py lane_tile rtl)

# Cells kept from the flow
# The platform sets DONT_USE_CELLS itself, so it is given here on make's command line. DFFHQx4 has no scan twin,
# which leaves the flops to DFFHQN. Synthesis maps to LVT alone, and the resizer may also use SLVT and size the
# scan flops that replace them.
KIT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
TILE_SYNTH_DONT_USE := $(KIT_DONT_USE) *_ASAP7_75t_R *_ASAP7_75t_SL
TILE_PLACE_DONT_USE := $(filter-out SDF*,$(KIT_DONT_USE)) *_ASAP7_75t_R

TILE_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(TILE_CONFIG) WORK_HOME=$(TILE_BUILD) \
  NUM_CORES=$(NUM_CORES)

TILE_SYNTH_INPUTS = $(TILE_RTL) $(TILE_CONFIG) constraints/lane_tile_func.sdc flow/scripts/rtl_files.py \
  flow/scripts/synth_counts.py
TILE_PLACE_INPUTS = $(TILE_RESULTS)/1_2_yosys.v $(TILE_CONFIG) \
  $(addprefix flow/lane_tile/,floorplan.tcl pdn.tcl pins.tcl port_buffers.tcl scan_stitch.tcl scan_swap.tcl supply_connect.tcl) \
  flow/scripts/scan.tcl flow/scripts/pin_helpers.tcl flow/scripts/report_placed.tcl constraints/lane_tile_func.sdc
TILE_GATE_INPUTS = $(TILE_RESULTS)/3_place.odb flow/scripts/flow_gate.tcl constraints/lane_tile_func.sdc \
  constraints/lane_tile_shift.sdc scripts/check_floorplan.py

.PHONY: lane_tile-synth lane_tile-place lane_tile-floorplan-check lane_tile-clean

lane_tile-synth: $(TILE_BUILD)/synth.done
lane_tile-place: $(TILE_BUILD)/gate.done

$(TILE_BUILD)/synth.hash: FORCE
	$(call stamp,$(TILE_SYNTH_INPUTS),$(TILE_SYNTH_DONT_USE))

$(TILE_BUILD)/place.hash: $(TILE_BUILD)/synth.done FORCE
	$(call stamp,$(TILE_PLACE_INPUTS),$(TILE_PLACE_DONT_USE))

$(TILE_BUILD)/gate.hash: $(TILE_BUILD)/place.done FORCE
	$(call stamp,$(TILE_GATE_INPUTS),)

# Synthesize
$(TILE_BUILD)/synth.done: $(TILE_BUILD)/synth.hash
	$(TILE_ORFS) DONT_USE_CELLS='$(TILE_SYNTH_DONT_USE)' clean_synth
	$(TILE_ORFS) DONT_USE_CELLS='$(TILE_SYNTH_DONT_USE)' synth
	python3 flow/scripts/synth_counts.py $(TILE_REPORTS)/synth_stat.txt | tee $(TILE_BUILD)/synth_counts.txt
	touch $@

# Floorplan, place, and report placed timing
$(TILE_BUILD)/place.done: $(TILE_BUILD)/place.hash
	$(TILE_ORFS) DONT_USE_CELLS='$(TILE_PLACE_DONT_USE)' do-floorplan do-place
	$(TILE_ORFS) DONT_USE_CELLS='$(TILE_PLACE_DONT_USE)' run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_placed.tcl \
	  RUN_LOG_NAME_STEM=3_6_report_placed
	touch $@

# Hold the placed tile to its constraints, its floorplan and its scan chains
# The two modes are timed side by side, each in its own session with its own log and result file; both must pass.
$(TILE_BUILD)/gate.done: $(TILE_BUILD)/gate.hash
	rm -f $(TILE_BUILD)/gate_*.result
	for mode in func shift; do \
	  $(TILE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/flow_gate.tcl RUN_LOG_NAME_STEM=3_7_gate_$$mode \
	    GATE_SDC=$(CURDIR)/constraints/lane_tile_$$mode.sdc GATE_RESULT=$(TILE_BUILD)/gate_$$mode.result \
	    GATE_TEST_ENABLE=$$( [ $$mode = shift ] && echo scan_en ) > /dev/null & \
	done; wait
	for mode in func shift; do grep -qx PASS $(TILE_BUILD)/gate_$$mode.result || { \
	  echo "lane_tile: flow gate fails in $$mode mode (log 3_7_gate_$$mode.log)"; exit 1; }; done
	python3 scripts/check_floorplan.py lane_tile
	touch $@

lane_tile-floorplan-check:
	python3 scripts/check_floorplan.py lane_tile

lane_tile-clean:
	rm -rf $(TILE_BUILD)

# ============================================================================================================
# Top level: jablonec_thp
# ============================================================================================================

TOP_BUILD := $(CURDIR)/build/jablonec_thp
TOP_RESULTS := $(TOP_BUILD)/results/asap7/jablonec_thp/base
TOP_REPORTS := $(TOP_BUILD)/reports/asap7/jablonec_thp/base
TOP_CONFIG := $(CURDIR)/flow/jablonec_thp/config.mk
TOP_VIEWS := $(TOP_BUILD)/tile_views
TOP_RTL = $(shell python3 flow/scripts/rtl_files.py jablonec_thp rtl)

# Eight threads for every step of the top (four up to run R5)
TOP_CORES := 8

# Cells kept from the flow, as for the tile
TOP_KIT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
TOP_SYNTH_DONT_USE := $(TOP_KIT_DONT_USE) *_ASAP7_75t_R *_ASAP7_75t_SL
TOP_PLACE_DONT_USE := $(TOP_KIT_DONT_USE) *_ASAP7_75t_R

TOP_ORFS = OMP_NUM_THREADS=$(TOP_CORES) $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(TOP_CONFIG) \
  WORK_HOME=$(TOP_BUILD) NUM_CORES=$(TOP_CORES)

# The tile's views come from its routed database and its extracted parasitics, in a session for each corner, run
# with the tile's settings
TOP_VIEW_ORFS = OMP_NUM_THREADS=$(TOP_CORES) $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(TILE_CONFIG) \
  WORK_HOME=$(TOP_VIEWS)/work NUM_CORES=$(TOP_CORES) TILE_ODB=$(TILE_RESULTS)/6_final.odb \
  TILE_SPEF=$(TILE_RESULTS)/6_final.spef \
  VIEW_SDC=$(TOP_VIEWS)/lane_tile_views.sdc VIEW_DIR=$(TOP_VIEWS) RUN_SCRIPT=$(CURDIR)/flow/jablonec_thp/tile_views.tcl

TOP_VIEW_INPUTS = $(TILE_RESULTS)/6_final.odb $(TILE_RESULTS)/6_final.spef constraints/lane_tile_func.sdc \
  flow/jablonec_thp/tile_views.tcl
TOP_SYNTH_INPUTS = $(TOP_RTL) $(TOP_CONFIG) constraints/jablonec_thp_func.sdc flow/scripts/rtl_files.py \
  $(TOP_VIEWS)/lane_tile.lef $(TOP_VIEWS)/lane_tile_slow.lib
TOP_PLACE_INPUTS = $(TOP_RESULTS)/1_2_yosys.v $(TOP_CONFIG) $(wildcard flow/jablonec_thp/*.tcl) \
  flow/scripts/scan.tcl flow/scripts/pin_helpers.tcl constraints/jablonec_thp_func.sdc \
  $(TOP_VIEWS)/lane_tile.lef $(TOP_VIEWS)/lane_tile_slow.lib $(TOP_VIEWS)/lane_tile_fast.lib
TOP_GATE_INPUTS = $(TOP_RESULTS)/3_place.odb flow/scripts/flow_gate.tcl constraints/jablonec_thp_func.sdc \
  constraints/jablonec_thp_shift.sdc scripts/check_floorplan.py

.PHONY: jablonec_thp-tile-views jablonec_thp-synth jablonec_thp-place jablonec_thp-floorplan-check jablonec_thp-clean

jablonec_thp-tile-views: $(TOP_VIEWS)/views.done
jablonec_thp-synth: $(TOP_BUILD)/synth.done
jablonec_thp-place: $(TOP_BUILD)/gate.done

$(TOP_VIEWS)/views.hash: $(TILE_BUILD)/final.done FORCE
	$(call stamp,$(TOP_VIEW_INPUTS),)

$(TOP_BUILD)/synth.hash: $(TOP_VIEWS)/views.done FORCE
	$(call stamp,$(TOP_SYNTH_INPUTS),$(TOP_SYNTH_DONT_USE))

$(TOP_BUILD)/place.hash: $(TOP_BUILD)/synth.done FORCE
	$(call stamp,$(TOP_PLACE_INPUTS),$(TOP_PLACE_DONT_USE))

$(TOP_BUILD)/gate.hash: $(TOP_BUILD)/place.done FORCE
	$(call stamp,$(TOP_GATE_INPUTS),)

# Write the tile's abstract and its slow and fast Liberty from its placed database
# The views' constraints are the tile's own without set_driving_cell, which write_timing_model would count into
# every arc.
$(TOP_VIEWS)/views.done: $(TOP_VIEWS)/views.hash
	test -f $(TILE_RESULTS)/6_final.odb || { echo "jablonec_thp: no routed tile; run make lane_tile-final"; exit 1; }
	grep -v '^[[:space:]]*set_driving_cell' constraints/lane_tile_func.sdc > $(TOP_VIEWS)/lane_tile_views.sdc
	! grep -q set_driving_cell $(TOP_VIEWS)/lane_tile_views.sdc
	rm -f $(TOP_VIEWS)/lane_tile.lef $(TOP_VIEWS)/lane_tile_*.lib
	for corner in slow typical fast; do \
	  $(TOP_VIEW_ORFS) VIEW_CORNER=$$corner RUN_LOG_NAME_STEM=tile_views_$$corner run; \
	done
	test -s $(TOP_VIEWS)/lane_tile.lef && test -s $(TOP_VIEWS)/lane_tile_slow.lib && test -s $(TOP_VIEWS)/lane_tile_fast.lib \
	  && test -s $(TOP_VIEWS)/lane_tile_typical.lib
	touch $@

$(TOP_VIEWS)/lane_tile.lef $(TOP_VIEWS)/lane_tile_slow.lib $(TOP_VIEWS)/lane_tile_fast.lib: $(TOP_VIEWS)/views.done

# Synthesize the top, with the tiles and SRAMs as macros
$(TOP_BUILD)/synth.done: $(TOP_BUILD)/synth.hash
	$(TOP_ORFS) DONT_USE_CELLS='$(TOP_SYNTH_DONT_USE)' clean_synth
	$(TOP_ORFS) DONT_USE_CELLS='$(TOP_SYNTH_DONT_USE)' synth
	touch $@

# Floorplan and place, report placed timing, and draw the placed top
$(TOP_BUILD)/place.done: $(TOP_BUILD)/place.hash
	$(TOP_ORFS) DONT_USE_CELLS='$(TOP_PLACE_DONT_USE)' do-floorplan do-place
	$(TOP_ORFS) DONT_USE_CELLS='$(TOP_PLACE_DONT_USE)' run RUN_SCRIPT=$(CURDIR)/flow/jablonec_thp/placed_timing.tcl \
	  RUN_LOG_NAME_STEM=3_6_placed_timing
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/jablonec_thp/layout_image.tcl RUN_LOG_NAME_STEM=3_7_layout_image \
	  LAYOUT_IMAGE=$(TOP_BUILD)/jablonec_thp_placed.png
	touch $@

# Hold the placed top to its constraints in both modes and to its floorplan
# The two modes are timed side by side, each in its own session with its own log and result file; both must pass.
$(TOP_BUILD)/gate.done: $(TOP_BUILD)/gate.hash
	rm -f $(TOP_BUILD)/gate_*.result
	for mode in func shift; do \
	  $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/flow_gate.tcl RUN_LOG_NAME_STEM=3_8_gate_$$mode \
	    GATE_SDC=$(CURDIR)/constraints/jablonec_thp_$$mode.sdc GATE_RESULT=$(TOP_BUILD)/gate_$$mode.result \
	    GATE_TEST_ENABLE=$$( [ $$mode = shift ] && echo scan_en ) GATE_SCAN_IDLE=$$( [ $$mode = func ] && echo 1 ) \
	    > /dev/null & \
	done; wait
	for mode in func shift; do grep -qx PASS $(TOP_BUILD)/gate_$$mode.result || { \
	  echo "jablonec_thp: flow gate fails in $$mode mode (log 3_8_gate_$$mode.log)"; exit 1; }; done
	python3 scripts/check_floorplan.py jablonec_thp
	touch $@

jablonec_thp-floorplan-check:
	python3 scripts/check_floorplan.py jablonec_thp

jablonec_thp-clean:
	rm -rf $(TOP_BUILD)

# Continuous integration
# The function checks run beside the tile's flow, each on its own cores, and every part must pass.
CI_OUT := build/signoff/ci
TILE_PLACED := $(TILE_RESULTS)/3_place.odb

.PHONY: ci ci-function ci-layout ci-crossing crossing-check

ci:
	rm -rf $(CI_OUT)
	mkdir -p $(CI_OUT)
	$(MAKE) --no-print-directory -j3 ci-function ci-layout ci-crossing
	@echo "ci: every part passed"

# Check the bench on the RTL, its coverage and the mutants
ci-function:
	signoff run signoff/jablonec_thp.toml --only lock,design,bench,coverage,mutants -j 6 --out $(CI_OUT)/function \
	  | tee $(CI_OUT)/function.log
	! grep -q '^SIGNOFF \(FAIL\|ERROR\)' $(CI_OUT)/function.log
	scripts/four_state_reset.sh

# Run the top's bench with the crossing's hold checks bound in
ci-crossing:
	scripts/crossing_check.sh | tee $(CI_OUT)/crossing.log

crossing-check:
	scripts/crossing_check.sh

# Place the tile, hold it to its floorplan, and check its constraints early
# The top's synthesis reads the views of the routed tile, so its early check belongs to make signoff, which
# builds both levels to GDS; CI stays within about 20 minutes.
# The flow's make runs serially (-j1): given a free job slot, it starts placement before the floorplan's database
# is written (a CI run of commit 6004e0a stopped with ORD-0007).
ci-layout:
	$(MAKE) --no-print-directory -S -j1 lane_tile-place
	signoff run signoff/lane_tile.toml --early $(TILE_PLACED) -j 4 --out $(CI_OUT)/lane_tile_early \
	  | tee $(CI_OUT)/lane_tile_early.log
	! grep -q '^SIGNOFF \(FAIL\|ERROR\)' $(CI_OUT)/lane_tile_early.log

# Back-end stages of each level
include mk/lane_tile_backend.mk mk/jablonec_thp_backend.mk mk/own_checks.mk mk/scan.mk mk/analysis.mk mk/signoff.mk

# Hand-off views, after make signoff: make handoff
include mk/handoff.mk
