# JABLONEC-THP top back-end settings

# Synthesis, floorplan and placement settings stay in config.mk, so that a change here reruns only the stages
# from the clock tree on.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk
BACKEND_DIR := $(FLOW_DIR)/jablonec_thp/backend

# Clock tree
# clock_trunk.tcl builds the trunk to the tiles and hands the tree builder the top's own tap nets through
# CTS_ARGS. post_cts.tcl hangs the SRAMs on the registers' tree, balances it against the tiles, reads the
# constraints again with the tree built and repairs timing, so the stock repair after the tree is skipped.
export PRE_CTS_TCL = $(BACKEND_DIR)/clock_trunk.tcl
export POST_CTS_TCL = $(BACKEND_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# The repair reads the flow constraints: the functional mode's with the scan enable free and the scan ports held to
# shift mode's hold budget, so shift paths get hold repair too.
# Each branch point of the trunk moves toward the buffer that drives it by the distance given here in um for its
# branch (clock_trunk.tcl): w and e are the two eight-tile branches, ww, we, ew and ee the four-tile ones, and a
# negative move goes away from the driver. Up to run R11 the router put each span that runs back toward its driver
# beside the span that came out, which made it 2 to 5 ps slow, and the moves (w 18, e 35, ww 8, we 8, ew 2, ee 8)
# made up for that. The trunk is now drawn with every span on a track of its own (trunk_wires.tcl), and on R11's
# placement its extraction put the tiles' clock pins at 334.9 to 349.4 ps at SS with those moves and at 349.3 to
# 355.9 ps with none. The moves below were fitted to those two readings and read 348.4 to 352.5 ps, with lanes 12
# to 15 the early ones (the run record Top routed to GDS, section Experiment E12).
export TOP_TRUNK_SHIFT ?= w 4 e 8 ww 0 we 2 ew -6 ee 3
# The balance of the top's registers against the tiles' (post_cts.tcl) reads estimated wires, which miss the
# drawn trunk by a fixed amount. On the drawn trunk of experiment E12 the feed's end came 15.7 ps (SS) and
# 16.4 ps (FF) later than estimated and the tiles' clock pins only 4.7 and 5.7 ps later, so the top's registers
# come 11.0 and 10.7 ps later against the tiles than estimated, and the balance aims the estimate that much early.
# The same figures had been read on the routed trunk of run R9, but the router's trunk moved them from one
# routing to the next (R10: 17.7 ps at SS); the drawn trunk does not move.
export TOP_TAP_ESTIMATE_BIAS ?= slow 11 fast 10
export TOP_SDC_FILE = $(PROJECT_ROOT)/constraints/jablonec_thp_flow.sdc
export TILE_VIEWS

# Timing repair margins, in ps
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 10

# Timing repair keeps the long wires' repeaters
# Its buffer removal took repeaters off lane 0's enable wire after the tree and at global route, after the slew
# repair had run, and left 303 um unbuffered into an INVx8: one pin 115 ps over the slew limit (run R2).
export SKIP_BUFFER_REMOVAL = 1

# Slew and load margins of the repair after the tree and at global route
# Repaired to the Liberty limit on estimated wires, a 96-load select net inside the crossing reached 330 ps at FF
# after extraction, against the 320 ps limit (run R3).
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# Global route
# The lane control and scan wires cross half the row in one cycle. Without resistance awareness the router puts
# their 150 um spans between repeaters on M2 and M3, and lane 15's enable then misses by 0.76 ns.
export ENABLE_RESISTANCE_AWARE = 1
export PRE_GLOBAL_ROUTE_TCL = $(BACKEND_DIR)/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(BACKEND_DIR)/post_global_route.tcl

# Final report
# layer_rc.tcl (from config.mk) gives M8 and M9 their resistance. final_timing.tcl reads the extracted
# parasitics once for each corner and reports slack and clock arrivals.
export POST_FINAL_REPORT_TCL = $(BACKEND_DIR)/final_timing.tcl
export SKIP_REPORT_METRICS = 1

# GDS
# The tile's GDS joins the merge once the tile is routed. Until then its cell stays empty in the top's GDS.
TILE_GDS ?= $(PROJECT_ROOT)/build/lane_tile/final.gds
export ADDITIONAL_GDS = $(wildcard $(TILE_GDS))
export GDS_ALLOW_EMPTY = fakeram.*$(if $(wildcard $(TILE_GDS)),,|lane_tile)
