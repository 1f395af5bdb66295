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
# Experiment E1: 1 takes out the tree builder's root buffer under each clock gate (collapse_gate_roots.tcl)
export TILE_COLLAPSE_GATE_ROOTS ?= 0

# Timing repair margins
# Hold inside a tile reads a few ps worse in flat timing than alone, so repair leaves 15 ps.
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 10

# Reports
export SKIP_REPORT_METRICS = 1
