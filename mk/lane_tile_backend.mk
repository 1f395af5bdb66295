# Lane tile back end: clock tree, routing and GDS

TILE_BACKEND_CONFIG := $(CURDIR)/flow/lane_tile/backend.mk
TILE_BACK_ORFS = OMP_NUM_THREADS=$(TILE_BACKEND_CORES) $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(TILE_BACKEND_CONFIG) WORK_HOME=$(TILE_BUILD) NUM_CORES=$(TILE_BACKEND_CORES) \
  DONT_USE_CELLS='$(TILE_PLACE_DONT_USE)'

TILE_CTS_INPUTS = $(TILE_RESULTS)/3_place.odb $(TILE_CONFIG) $(TILE_BACKEND_CONFIG) flow/lane_tile/pre_cts.tcl \
  flow/lane_tile/post_cts.tcl flow/lane_tile/balance_port_registers.tcl flow/lane_tile/collapse_gate_roots.tcl \
  flow/lane_tile/collapse_clock_root.tcl   constraints/lane_tile_func.sdc
TILE_ROUTE_INPUTS = $(TILE_RESULTS)/4_cts.odb $(TILE_CONFIG) $(TILE_BACKEND_CONFIG)
TILE_ECO_INPUTS = $(TILE_RESULTS)/5_3_fillcell.odb $(TILE_CONFIG) $(TILE_BACKEND_CONFIG) flow/scripts/vt_extract.tcl \
  flow/lane_tile/eco.tcl constraints/lane_tile_func.sdc constraints/lane_tile_flow.sdc
TILE_VT_INPUTS = $(TILE_RESULTS)/5_4_eco.odb $(TILE_CONFIG) $(TILE_BACKEND_CONFIG) flow/scripts/vt_extract.tcl \
  flow/scripts/vt_swap.tcl constraints/lane_tile_func.sdc constraints/lane_tile_flow.sdc
TILE_FINAL_INPUTS = $(TILE_RESULTS)/5_route.odb $(TILE_CONFIG) $(TILE_BACKEND_CONFIG) scripts/layout_picture.py

.PHONY: lane_tile-cts lane_tile-route lane_tile-eco lane_tile-vt lane_tile-final

lane_tile-cts: $(TILE_BUILD)/cts.done
lane_tile-route: $(TILE_BUILD)/route.done
lane_tile-eco: $(TILE_BUILD)/eco.done
lane_tile-vt: $(TILE_BUILD)/vt.done
lane_tile-final: $(TILE_BUILD)/final.done

# Runs repeat exactly only at a fixed thread count, so the count is a setting of the stages that it drives
$(TILE_BUILD)/cts.hash: $(TILE_BUILD)/gate.done FORCE
	$(call stamp,$(TILE_CTS_INPUTS),$(TILE_PLACE_DONT_USE) collapse=$(TILE_COLLAPSE_GATE_ROOTS) root=$(TILE_COLLAPSE_CLOCK_ROOT) threads=$(TILE_BACKEND_CORES))

$(TILE_BUILD)/route.hash: $(TILE_BUILD)/cts.done FORCE
	$(call stamp,$(TILE_ROUTE_INPUTS),threads=$(TILE_BACKEND_CORES))

$(TILE_BUILD)/eco.hash: $(TILE_BUILD)/route.done FORCE
	$(call stamp,$(TILE_ECO_INPUTS),$(TILE_PLACE_DONT_USE) route=$(TILE_ECO_ROUTE))

$(TILE_BUILD)/vt.hash: $(TILE_BUILD)/eco.done FORCE
	$(call stamp,$(TILE_VT_INPUTS),$(TILE_VT_SETTINGS))

$(TILE_BUILD)/final.hash: $(TILE_BUILD)/vt.done FORCE
	$(call stamp,$(TILE_FINAL_INPUTS),)

# Build the clock tree and repair timing against the built tree
$(TILE_BUILD)/cts.done: $(TILE_BUILD)/cts.hash
	$(TILE_BACK_ORFS) clean_cts
	$(TILE_BACK_ORFS) do-cts
	touch $@

# Route globally, repair antennas, route in detail and fill
$(TILE_BUILD)/route.done: $(TILE_BUILD)/route.hash
	$(TILE_BACK_ORFS) clean_route
	$(TILE_BACK_ORFS) do-route
	touch $@

# Repair the routed tile by ECO, from the filled database that routing wrote, into the database that the Vt
# stage reads. Two sessions: extraction (vt_extract.tcl), then the repair and the routing of the nets it touched
# (eco.tcl), since extraction drops the router's patches from the wires that the repair keeps. The ECO's
# constraints leave the scan enable free, so that it buffers the enable's net and repairs the shift paths.
#
# TILE_ECO_ROUTE = all routes every signal net again after the repair. TILE_ECO_ROUTE = incremental routes only the
# nets that the repair touched, and routes every net again when that fails. On the tile of record (run T11) the
# incremental route stops with DRT-1231 (a scan flop's SI pin without an access point) about 17 minutes in, and the
# stage then routes every net from the same inputs, so the default goes there directly and gives the same database
# without the failed attempt (run record Lane tile with pcs_valid out of the target select).
TILE_ECO_ROUTE := all
TILE_ECO_FILES = VT_INPUT=5_3_fillcell.odb VT_SPEF=$(TILE_RESULTS)/5_4_eco_before.spef \
  ECO_SPEF=$(TILE_RESULTS)/5_4_eco_before.spef ECO_SDC=$(CURDIR)/constraints/lane_tile_flow.sdc
$(TILE_BUILD)/eco.done: $(TILE_BUILD)/eco.hash
	case "$(TILE_ECO_ROUTE)" in all|incremental) ;; *) echo "eco: TILE_ECO_ROUTE is all or incremental"; exit 1;; esac
	rm -f $(TILE_RESULTS)/5_4_eco.odb $(TILE_RESULTS)/5_4_eco_before.spef
	$(TILE_BACK_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/vt_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract \
	  $(TILE_ECO_FILES)
	test -s $(TILE_RESULTS)/5_4_eco_before.spef
	if [ "$(TILE_ECO_ROUTE)" = incremental ]; then \
	  $(TILE_BACK_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/lane_tile/eco.tcl RUN_LOG_NAME_STEM=5_4_eco $(TILE_ECO_FILES) || { \
	    echo "eco: the incremental route failed (log 5_4_eco.log), so every signal net is routed again"; \
	    rm -f $(TILE_RESULTS)/5_4_eco.odb; }; \
	fi
	test -s $(TILE_RESULTS)/5_4_eco.odb || \
	  $(TILE_BACK_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/lane_tile/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_all $(TILE_ECO_FILES) \
	    ECO_ROUTE_ALL=1
	test -s $(TILE_RESULTS)/5_4_eco.odb
	touch $@

# Swap the cells of the paths that still miss setup to SLVT on the routed database, which needs no routing, into
# the database that the final stage reads. Two sessions: extraction, then the swaps with no extraction, since
# extraction drops the router's patches from a database written after it.
TILE_VT_SETTINGS = VT_SETUP_MARGIN=15 VT_HOLD_MARGIN=10 VT_MAX_SWAPS=400 VT_CLOCK_TREE=1 VT_CLOCK_GATE_FLAVOR=L
TILE_VT_FILES = VT_INPUT=5_4_eco.odb VT_SPEF=$(TILE_RESULTS)/5_5_vt_before.spef VT_OUTPUT=$(TILE_RESULTS)/5_5_vt.odb \
  VT_REPORT=$(TILE_REPORTS)/5_5_vt_swaps.txt VT_SDC=$(CURDIR)/constraints/lane_tile_flow.sdc
$(TILE_BUILD)/vt.done: $(TILE_BUILD)/vt.hash
	rm -f $(TILE_RESULTS)/5_5_vt.odb $(TILE_RESULTS)/5_5_vt_before.spef
	$(TILE_BACK_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/vt_extract.tcl RUN_LOG_NAME_STEM=5_5_vt_extract $(TILE_VT_FILES)
	test -s $(TILE_RESULTS)/5_5_vt_before.spef
	$(TILE_BACK_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/vt_swap.tcl RUN_LOG_NAME_STEM=5_5_vt_swap \
	  $(TILE_VT_FILES) $(TILE_VT_SETTINGS)
	test -s $(TILE_RESULTS)/5_5_vt.odb
	cp $(TILE_RESULTS)/5_5_vt.odb $(TILE_RESULTS)/5_route.odb
	touch $@

# Fill, report, stream the GDS, and name the results that sign-off reads
$(TILE_BUILD)/final.done: $(TILE_BUILD)/final.hash
	rm -f $(TILE_RESULTS)/6_* $(TILE_BUILD)/final.odb $(TILE_BUILD)/final.gds $(TILE_BUILD)/synth.v
	$(TILE_BACK_ORFS) do-finish
	$(TILE_BACK_ORFS) do-gds
	ln -sf $(TILE_RESULTS)/6_final.odb $(TILE_BUILD)/final.odb
	ln -sf $(TILE_RESULTS)/6_final.gds $(TILE_BUILD)/final.gds
	ln -sf $(TILE_RESULTS)/1_2_yosys.v $(TILE_BUILD)/synth.v
	python3 scripts/layout_picture.py $(TILE_RESULTS)/6_final.odb $(TILE_BUILD)/lane_tile_routed.png
	touch $@
