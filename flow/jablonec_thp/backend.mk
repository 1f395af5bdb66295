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
# branch (clock_trunk.tcl): w and e are the two eight-tile branches, ww, we, ew and ee the four-tile ones. In the
# routed trunk every span that runs back toward its driver, beside the span that came out, took 2 to 5 ps more
# than its twin, so the lanes behind such spans reached their pins late. Experiments E3 (no move) and E4 (w 15,
# e 40) on the same placement: lanes 8 to 11 moved from 380.4-381.5 ps to 355.3-358.7 ps and lanes 4 to 7 from
# 369.5-374.8 to 357.6-362.9, and the latest pin from 381.5 to 367.6 ps, now at lanes 2 and 3, whose four-tile
# branch sends them back toward its driver (3.3 ps after lanes 0 and 1), as do lanes 4-5, 10-11 and 12-13 in
# theirs. Moving the four-tile branches by 8 um was set to take that back (the run record Top routed to GDS,
# section Trunk balance). In run R6 that left lanes 0 to 7 at 364.0 to 365.6 ps at SS, lanes 8, 9 and 12 to 15 at
# 360.9 to 362.7, and lanes 10 and 11 at 352.6: the 8 um at ew turned lanes 10 and 11 from 3.3 ps late to 8.5 ps
# early, about 1.5 ps a um, so ew moves 2 um; the east half as a whole was 3 ps early at about 0.6 ps a um, so e
# moves 35 um; and the larger feed below loads the branch of lanes 4 to 7 by 0.7 fF more, which w at 18 um is set
# to take back.
export TOP_TRUNK_SHIFT ?= w 18 e 35 ww 8 we 8 ew 2 ee 8
# The balance of the top's registers against the tiles' (post_cts.tcl) reads estimated wires. Routed, the top's
# registers came later against the tiles' registers than the estimate gave, by 19.8 ps at SS and 18.2 ps at FF
# (run R6: estimate -6.2 and +5.7 ps, routed -26.0 and -12.5 ps, tiles' minus top's registers). The balance aims
# the estimate this much early at each corner.
# With the trunk's M6 spacing at four times the minimum and the feed on the east pair (experiment E7), the routed
# offset fell short of the estimate by 10.9 ps at SS and 9.7 ps at FF (estimate 17.7 and 19.3 ps, routed 6.8 and
# 9.6 ps), and the top's registers came out that much early against the tiles' registers.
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
