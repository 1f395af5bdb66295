# JABLONEC-THP top: an allowance for the lane tile's timing views in the flow

# Read by the flow's constraints (jablonec_thp_flow.sdc) after the functional ones, from the clock tree on, where
# the tiles are their Liberty views. Sign-off times the views as given, against the specification's uncertainty
# alone, and flat timing, which links the tiles' own netlists, judges the whole block; neither reads this file.
#
# The tile's views come from write_timing_model, which leaves set_timing_derate out: a slow view written from the
# routed tile of run T9 with the 5% derate and one written with none came out byte for byte the same. The view's
# setup and hold arcs at the tile's inputs therefore hold the tile's input path and its clock tree underated, so
# the top times a check at a tile pin against the tile's share without its 5% on each side. The clock-to-output
# arcs take the top's own cell derate, as flat timing does, and need nothing here.
#
# Measured on run R7 with T9, the top against flat timing of the same layout:
# - setup at SS, pcs_valid into lane 14's u_stage_1: +13.3 ps at the top, -13.9 ps flat, 27.2 ps apart (5% of the
#   tile's 344 ps input path and 145 ps clock path is 24 ps; the rest is the flat mean arrival, over every
#   register of the block, lying 7 ps later than the top's, over the top's registers);
# - hold at FF, pcs_data[1450] into lane 7's u_stage_1: +21.8 ps at the top, +5.1 ps flat, 16.7 ps apart.
# In the flow the tiles' clock pins therefore carry the clock's uncertainty plus an allowance for the view: 33 ps
# for setup (27.2 and 6 ps of margin) and 17 ps for hold (16.7, rounded up). A pin's uncertainty replaces the clock's at
# the checks there, so each figure below is the clock's own (27 and 8 ps) plus the allowance.
set view_tiles {}
foreach tile [get_cells -quiet -filter "ref_name == lane_tile" *] {
  if {![get_property $tile is_hierarchical]} {
    lappend view_tiles $tile
  }
}
if {[llength $view_tiles] > 0} {
  set view_tile_clocks [get_pins -of_objects $view_tiles -filter "name == clk"]
  set_clock_uncertainty -setup 60 $view_tile_clocks
  set_clock_uncertainty -hold 25 $view_tile_clocks
}
