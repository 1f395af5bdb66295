# JABLONEC-THP top, flow constraints

# The functional constraints with the scan enable left free and the scan ports held to the shift mode's hold
# budget. Held at 0 by case analysis, the enable keeps every scan flop on its functional input, and the functional
# constraints drop the scan ports' hold checks, so the resizer would not repair the shift paths' hold: run R2 missed
# it by 3.3 ps at the fast corner from scan_in[8]. Sign-off times each mode by that mode's own constraints; this file
# serves the flow's repair from the clock tree on.
source [file join [file dirname [info script]] jablonec_thp_func.sdc]
# The allowance for the tile's views, which only the flow reads (see that file)
source [file join [file dirname [info script]] jablonec_thp_views.sdc]
unset_case_analysis [get_ports scan_en]

# Shift mode's hold budget at the scan ports: 0 from the mean arrival, as in the shift constraints
unset_path_exceptions -hold -from $scan_inputs
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[9]}]
# A minimum delay alone leaves an input with no late arrival, so no path from it was timed for setup, and the
# functional bound of one core period never reached the repair: flat timing of runs R6 and R7 found scan_in[1]'s
# route to lane 0 as placement had buffered it (754 and 758 ps). An unclocked maximum delay of 0 times those
# paths from 0, as the functional constraints do. Given against the clock instead, with the mean arrival's
# reference pin, the bound counted that pin's latency (557 ps at SS) despite -ignore_clock_latency; given against
# the clock without it, it set a minimum arrival of 0 too and broke the shift-mode hold budget above (both tried
# on R7's routed top).
set_input_delay -max 0 -add_delay $scan_inputs
if {[llength [get_cells -quiet -hierarchical -filter "ref_name =~ SDFH*"]] > 0} {
  unset_path_exceptions -hold -to $scan_outputs
  set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]
  set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[9]}]
}

# Scan inputs into the tiles
# The functional bound of one core period from a scan input runs, read flat, to the first scan flop inside the
# tile, through the tile's scan input buffers: in lane 0, 971.8 ps at the flop's SI against 890.1 required, of
# which 753.9 ps to the top's last buffer ahead of the tile's pin and 218 ps after it (flat timing on run R6 with
# run T9). The tile's view sees little of the tile's share, since its setup arc at scan_in counts those buffers
# against the tile's own clock tree (2.5 to 14.9 ps at SS). Here the top's share is bound at the tiles' scan_in
# pins: 660 ps less the view's setup arc leaves the top's wire at most 657 ps, and 657 + 218 ps leaves 15 ps of
# the 890 ps required at the flop. In run R7 this bound had no effect, since the scan inputs had no late arrival
# (see the maximum delay above).
set tile_scan_inputs [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == lane_tile" *] -filter "direction == input && name =~ scan_in*"]
if {[llength $tile_scan_inputs] > 0} {
  set_max_delay 660 -ignore_clock_latency -from $scan_inputs -to $tile_scan_inputs
}
