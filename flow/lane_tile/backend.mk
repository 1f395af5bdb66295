# Lane tile back-end flow settings

# The back end reads the front end's settings unchanged, so that a change here redoes only the clock tree and
# later stages.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Clock tree
# The tree is built from LVT buffers, which the resizer may not touch. Port budgets count from the built tree's
# mean arrival, so timing repair waits until post_cts.tcl has read the constraints again.
export PRE_CTS_TCL = $(FLOW_DIR)/lane_tile/pre_cts.tcl
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/lane_tile/post_cts.tcl
export TILE_TIMING_SDC = $(PROJECT_ROOT)/constraints/lane_tile_func.sdc
# Root buffers under the clock gates (experiment E1, collapse_gate_roots.tcl): 1 takes them out. On since run T9:
# at the clock-tree stage it took the tile's insertion at SS from 270.3 to 243.5 ps (the run record Lane tile
# routed to GDS, section Gate root buffers (experiment E1)).
export TILE_COLLAPSE_GATE_ROOTS ?= 1
# Root levels on the clock port (experiment E2, collapse_clock_root.tcl): the number of levels taken out, each with
# one delay buffer of every chain at the pin. One level took the estimate on to 222.9 ps; two reached 203.5 ps but
# put the clock gates' CLK pins on the port's net, where the tile's own driving cell gave them 84 ps of slew at SS,
# against sign-off's 60 ps at typical. On since run T9, at one level (the run record Lane tile routed to GDS,
# section Port root level (experiment E2) and run T9).
export TILE_COLLAPSE_CLOCK_ROOT ?= 1

# Timing repair margins
# Hold inside a tile reads a few ps worse in flat timing than alone, so repair leaves 15 ps.
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 10

# Reports
export SKIP_REPORT_METRICS = 1
