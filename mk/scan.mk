# Scan shift simulation

# Each level's database, or a netlist, on make's command line: make scan-shift SCAN_TILE=... SCAN_TOP=...
SCAN_TILE ?= $(CURDIR)/build/lane_tile/results/asap7/lane_tile/base/3_place.odb
SCAN_TOP ?= $(CURDIR)/build/jablonec_thp/results/asap7/jablonec_thp/base/3_place.odb

.PHONY: scan-shift scan-shift-lane_tile scan-shift-jablonec_thp

# Shift through every chain of the tile and of the top
scan-shift:
	scripts/scan_shift.sh --tile $(SCAN_TILE) --top $(SCAN_TOP)

# Shift through the tile's chains alone
scan-shift-lane_tile:
	scripts/scan_shift.sh --tile $(SCAN_TILE) --level lane_tile

# Shift through the top's chains alone
# The top's chains run through the tiles, so the tile's netlist and chains are written and traced again, but the
# tile is not simulated on its own.
scan-shift-jablonec_thp:
	scripts/scan_shift.sh --tile $(SCAN_TILE) --top $(SCAN_TOP) --level jablonec_thp
