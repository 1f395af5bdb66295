# JABLONEC-THP power grid

# Rails on M1 and M2 feed the cells in the channels and the top region, and straps climb from M5 to M9. M8 and M9
# carry only power and hold the block's supply pins. The tiles' supply pins are their vertical M5 straps: the top's
# horizontal M6 straps cross them and drop vias onto them, and the M7 straps join M6 to M8. The SRAMs' supply pins
# are horizontal M4 bars across their width, which the M5 straps cross.

# Supply nets of every cell and macro
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDDPE$}
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDDCE$}
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS$} -ground
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSSE$}
global_connect

set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# Rails and straps
# M5 and M6 keep the tile's own pitch of 5.4 um, so that every tile strap meets an M6 strap about every 5.4 um
# of its height. M7 and M8 are wide and sparser, since they only gather current; M9 runs the row's length in
# the vertical direction, where the die is shortest, and holds the pins.
define_pdn_grid -name {top} -voltage_domains {CORE} -pins {M9}
add_pdn_stripe -grid {top} -layer {M1} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {top} -layer {M2} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {top} -layer {M5} -width {0.12} -spacing {0.072} -pitch {5.4} -offset {0.300}
add_pdn_stripe -grid {top} -layer {M6} -width {0.288} -spacing {0.096} -pitch {5.4} -offset {0.513}
add_pdn_stripe -grid {top} -layer {M7} -width {0.544} -spacing {0.096} -pitch {10.8} -offset {2.0}
add_pdn_stripe -grid {top} -layer {M8} -width {1.6} -spacing {0.4} -pitch {10.8} -offset {3.0}
add_pdn_stripe -grid {top} -layer {M9} -width {1.6} -spacing {0.4} -pitch {21.6} -offset {5.0}

# Vias between them
# The kit's deck wants 45 nm between V6 cuts and more between V8 cuts than pdngen's arrays leave, so those two
# connections take a wider cut pitch.
add_pdn_connect -grid {top} -layers {M1 M2}
add_pdn_connect -grid {top} -layers {M2 M5}
add_pdn_connect -grid {top} -layers {M5 M6}
add_pdn_connect -grid {top} -layers {M6 M7} -cut_pitch {0.078}
add_pdn_connect -grid {top} -layers {M7 M8}
add_pdn_connect -grid {top} -layers {M8 M9} -cut_pitch {0.114}

# Keep-out of the top's straps around a macro
# Half the rows' keep-out, so that the top's M5 straps reach past the first row beside a macro. At the rows' full
# keep-out the straps ended one row short, pdngen trimmed them to their last via, and the rail of the row next to
# each tile's long edge had no via over the tile's whole width: run R2 read its worst drop there (3.02%, over a
# tile's north edge).
set macro_grid_halo [expr {$::env(MACRO_ROWS_HALO_X) / 2.0}]

# Tiles
# The tile's M5 straps are its supply pins: join them to the M6 straps that cross the tile.
define_pdn_grid -name {tiles} -voltage_domains {CORE} -macro -cells {lane_tile} \
  -halo [lrepeat 4 $macro_grid_halo]
add_pdn_connect -grid {tiles} -layers {M5 M6}

# SRAMs
# The M5 straps cross the SRAMs' M4 supply bars.
define_pdn_grid -name {srams} -voltage_domains {CORE} -macro -cells {fakeram7_128x64 fakeram_256x64} \
  -halo [lrepeat 4 $macro_grid_halo]
add_pdn_connect -grid {srams} -layers {M4 M5}
