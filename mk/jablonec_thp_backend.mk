# JABLONEC-THP top back end: clock trunk, clock tree, routing and GDS

TOP_BACKEND_CONFIG := $(CURDIR)/flow/jablonec_thp/backend.mk
TOP_BACKEND_HOOKS := flow/jablonec_thp/backend
TOP_TILE_GDS := build/lane_tile/final.gds
TOP_BACK_ORFS = OMP_NUM_THREADS=$(TOP_CORES) $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(TOP_BACKEND_CONFIG) WORK_HOME=$(TOP_BUILD) NUM_CORES=$(TOP_CORES) \
  DONT_USE_CELLS='$(TOP_PLACE_DONT_USE)'

# Inputs of each stage: the database it starts from, the settings and its own hooks
TOP_CTS_INPUTS = $(TOP_RESULTS)/3_place.odb $(TOP_RESULTS)/3_place.sdc $(TOP_CONFIG) $(TOP_BACKEND_CONFIG) \
  $(TOP_BACKEND_HOOKS)/clock_trunk.tcl $(TOP_BACKEND_HOOKS)/post_cts.tcl $(TOP_BACKEND_HOOKS)/clock_arrivals.tcl \
  constraints/jablonec_thp_func.sdc constraints/jablonec_thp_flow.sdc \
  constraints/jablonec_thp_views.sdc
TOP_GRT_INPUTS = $(TOP_RESULTS)/4_cts.odb $(TOP_RESULTS)/4_cts.sdc $(TOP_CONFIG) $(TOP_BACKEND_CONFIG) \
  $(TOP_BACKEND_HOOKS)/pre_global_route.tcl $(TOP_BACKEND_HOOKS)/trunk_wires.tcl \
  $(TOP_BACKEND_HOOKS)/post_global_route.tcl $(TOP_BACKEND_HOOKS)/clock_arrivals.tcl
TOP_ROUTE_INPUTS = $(TOP_RESULTS)/5_1_grt.odb $(TOP_RESULTS)/5_1_grt.sdc $(TOP_CONFIG) $(TOP_BACKEND_CONFIG)
TOP_ECO_INPUTS = $(TOP_RESULTS)/5_3_fillcell.odb $(TOP_CONFIG) $(TOP_BACKEND_CONFIG) flow/scripts/vt_extract.tcl \
  $(TOP_BACKEND_HOOKS)/eco.tcl constraints/jablonec_thp_func.sdc constraints/jablonec_thp_flow.sdc \
  constraints/jablonec_thp_views.sdc constraints/jablonec_thp_eco.sdc
TOP_VT_INPUTS = $(TOP_RESULTS)/5_4_eco.odb $(TOP_CONFIG) $(TOP_BACKEND_CONFIG) flow/scripts/vt_extract.tcl \
  flow/scripts/vt_swap.tcl constraints/jablonec_thp_func.sdc constraints/jablonec_thp_flow.sdc \
  constraints/jablonec_thp_views.sdc constraints/jablonec_thp_eco.sdc
TOP_FINAL_INPUTS = $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route.sdc $(TOP_CONFIG) $(TOP_BACKEND_CONFIG) \
  $(TOP_BACKEND_HOOKS)/final_timing.tcl $(TOP_BACKEND_HOOKS)/clock_arrivals.tcl flow/jablonec_thp/layer_rc.tcl \
  scripts/layout_picture.py $(wildcard $(TOP_TILE_GDS))

.PHONY: jablonec_thp-cts jablonec_thp-grt jablonec_thp-route jablonec_thp-eco jablonec_thp-vt jablonec_thp-final

jablonec_thp-cts: $(TOP_BUILD)/cts.done
jablonec_thp-grt: $(TOP_BUILD)/grt.done
jablonec_thp-route: $(TOP_BUILD)/route.done
jablonec_thp-eco: $(TOP_BUILD)/eco.done
jablonec_thp-vt: $(TOP_BUILD)/vt.done
jablonec_thp-final: $(TOP_BUILD)/final.done

$(TOP_BUILD)/cts.hash: $(TOP_BUILD)/gate.done FORCE
	$(call stamp,$(TOP_CTS_INPUTS),$(TOP_PLACE_DONT_USE) shift=$(TOP_TRUNK_SHIFT) bias=$(TOP_TAP_ESTIMATE_BIAS))

$(TOP_BUILD)/grt.hash: $(TOP_BUILD)/cts.done FORCE
	$(call stamp,$(TOP_GRT_INPUTS),$(TOP_PLACE_DONT_USE))

$(TOP_BUILD)/route.hash: $(TOP_BUILD)/grt.done FORCE
	$(call stamp,$(TOP_ROUTE_INPUTS),$(TOP_PLACE_DONT_USE))

$(TOP_BUILD)/eco.hash: $(TOP_BUILD)/route.done FORCE
	$(call stamp,$(TOP_ECO_INPUTS),$(TOP_PLACE_DONT_USE))

$(TOP_BUILD)/vt.hash: $(TOP_BUILD)/eco.done FORCE
	$(call stamp,$(TOP_VT_INPUTS),$(TOP_PLACE_DONT_USE) $(TOP_VT_SETTINGS))

$(TOP_BUILD)/final.hash: $(TOP_BUILD)/vt.done FORCE
	$(call stamp,$(TOP_FINAL_INPUTS),$(TOP_PLACE_DONT_USE))

# Build the trunk and the registers' trees, balance them, and repair timing against the built tree
$(TOP_BUILD)/cts.done: $(TOP_BUILD)/cts.hash
	$(TOP_BACK_ORFS) clean_cts
	$(TOP_BACK_ORFS) do-cts
	touch $@

# Route globally and repair timing on the global route's parasitics
# The stage stops on overflow, so detailed routing starts only from a global route without it.
$(TOP_BUILD)/grt.done: $(TOP_BUILD)/grt.hash
	$(TOP_BACK_ORFS) clean_route
	$(TOP_BACK_ORFS) do-5_1_grt
	touch $@

# Route in detail, repair antennas and place the filler cells
$(TOP_BUILD)/route.done: $(TOP_BUILD)/route.hash
	rm -f $(TOP_RESULTS)/5_2_route.odb $(TOP_RESULTS)/5_3_fillcell.odb $(TOP_RESULTS)/5_route.*
	$(TOP_BACK_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

# Repair the routed top by ECO, from the filled database that routing wrote, into the database that the Vt stage
# reads: extraction in a session of its own (vt_extract.tcl), then the repair and, only where something was
# repaired, a new detailed route (eco.tcl).
TOP_ECO_FILES = VT_INPUT=5_3_fillcell.odb VT_SPEF=$(TOP_RESULTS)/5_4_eco_before.spef \
  ECO_SPEF=$(TOP_RESULTS)/5_4_eco_before.spef ECO_SDC=$(CURDIR)/constraints/jablonec_thp_eco.sdc
$(TOP_BUILD)/eco.done: $(TOP_BUILD)/eco.hash
	rm -f $(TOP_RESULTS)/5_4_eco.odb $(TOP_RESULTS)/5_4_eco_before.spef
	$(TOP_BACK_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/vt_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract $(TOP_ECO_FILES)
	test -s $(TOP_RESULTS)/5_4_eco_before.spef
	$(TOP_BACK_ORFS) run RUN_SCRIPT=$(CURDIR)/$(TOP_BACKEND_HOOKS)/eco.tcl RUN_LOG_NAME_STEM=5_4_eco $(TOP_ECO_FILES)
	test -s $(TOP_RESULTS)/5_4_eco.odb
	touch $@

# Swap the cells of the paths that still miss setup to SLVT on the routed and repaired database, with no routing,
# into the database that the final stage reads, as the tile's Vt stage does. The top's clock tree is SLVT already.
TOP_VT_SETTINGS = VT_SETUP_MARGIN=15 VT_HOLD_MARGIN=10 VT_MAX_SWAPS=400 VT_CLOCK_TREE=0 VT_CLOCK_GATE_FLAVOR=L
TOP_VT_FILES = VT_INPUT=5_4_eco.odb VT_SPEF=$(TOP_RESULTS)/5_5_vt_before.spef VT_OUTPUT=$(TOP_RESULTS)/5_5_vt.odb \
  VT_REPORT=$(TOP_REPORTS)/5_5_vt_swaps.txt VT_SDC=$(CURDIR)/constraints/jablonec_thp_eco.sdc
$(TOP_BUILD)/vt.done: $(TOP_BUILD)/vt.hash
	rm -f $(TOP_RESULTS)/5_5_vt.odb $(TOP_RESULTS)/5_5_vt_before.spef
	$(TOP_BACK_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/vt_extract.tcl RUN_LOG_NAME_STEM=5_5_vt_extract $(TOP_VT_FILES)
	test -s $(TOP_RESULTS)/5_5_vt_before.spef
	$(TOP_BACK_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/vt_swap.tcl RUN_LOG_NAME_STEM=5_5_vt_swap \
	  $(TOP_VT_FILES) $(TOP_VT_SETTINGS)
	test -s $(TOP_RESULTS)/5_5_vt.odb
	cp $(TOP_RESULTS)/5_5_vt.odb $(TOP_RESULTS)/5_route.odb
	touch $@

# Fill the metal density, extract and report, stream the GDS, draw the routed top, and name the results that
# sign-off reads
$(TOP_BUILD)/final.done: $(TOP_BUILD)/final.hash
	rm -f $(TOP_RESULTS)/6_* $(TOP_BUILD)/final.odb $(TOP_BUILD)/final.gds $(TOP_BUILD)/synth.v
	$(TOP_BACK_ORFS) do-finish
	$(TOP_BACK_ORFS) do-gds
	cp $(TOP_RESULTS)/6_final.odb $(TOP_BUILD)/final.odb
	cp $(TOP_RESULTS)/6_final.gds $(TOP_BUILD)/final.gds
	cp $(TOP_RESULTS)/1_2_yosys.v $(TOP_BUILD)/synth.v
	python3 scripts/layout_picture.py $(TOP_RESULTS)/6_final.odb $(TOP_BUILD)/jablonec_thp_routed.png \
	  --lef $(TOP_VIEWS)/lane_tile.lef --width 2400
	touch $@
