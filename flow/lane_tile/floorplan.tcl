# Lane tile core size

# The core holds the synthesized cells, their scan twins, the port buffers and the taps at 58% utilization, with
# the width twice the height. The margin between core and die carries the pins.
set utilization 0.58
set aspect 2.0
set margin 1.08

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set db [ord::get_db]
foreach lib [$db getLibs] {
  set found [$lib findSite $::env(PLACE_SITE)]
  if {$found ne "NULL"} {
    set site $found
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# Sum the netlist's cell area
set cell_area 0.0
set flop_count 0
set scan_growth 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]

  # Add the growth of each flop that the scan swap will replace
  if {[regexp {^DFFHQN(x[0-9]+)_(ASAP7_75t_[A-Z]+)$} [$master getName] -> drive flavor]} {
    set twin [$db findMaster SDFH${drive}_$flavor]
    if {$twin eq "NULL"} {
      set twin [$db findMaster SDFHx4_$flavor]
    }
    set twin_area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
    set scan_growth [expr {$scan_growth + $twin_area - $area}]
    incr flop_count
  }
}

# Add a port buffer for every signal port but the clock, of the kind that buffer_ports inserts
set port_buffer [$db findMaster BUFx2_ASAP7_75t_L]
set buffered_ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL" && [$bterm getName] ne "clk"} {
    incr buffered_ports
  }
}
set port_area [expr {$buffered_ports * double([$port_buffer getWidth]) * [$port_buffer getHeight] / $dbu / $dbu}]

# Solve for the core, then add the taps of its rows and solve again
# The platform's tapcell puts an endcap at each end of a row and a tap every 25 um in alternate rows.
set tap [$db findMaster $::env(TAP_CELL_NAME)]
set tap_area [expr {double([$tap getWidth]) * [$tap getHeight] / $dbu / $dbu}]
set tap_distance 25.0
set placed_area [expr {$cell_area + $scan_growth + $port_area}]
for {set pass 0} {$pass < 2} {incr pass} {
  set height [expr {sqrt($placed_area / $utilization / $aspect)}]
  set width [expr {$aspect * $height}]
  set rows [expr {int(round($height / $row_height))}]
  set taps_per_row [expr {2 + $width / $tap_distance / 2.0}]
  set placed_area [expr {$cell_area + $scan_growth + $port_area + $rows * $taps_per_row * $tap_area}]
}

# Snap to whole rows and sites
set height [expr {$rows * $row_height}]
set width [expr {round($aspect * $height / $site_width) * $site_width}]
puts [format "Tile sizing: the netlist alone asks for %d rows, a core of %.3f x %.3f um" $rows $width $height]

# Keep the frozen core
# The outline is part of the block's interface with the chip, so the core stays at the 223 rows of 2230 sites that
# this sizing gave at RTL freeze (tile run T9). A later netlist that moves the cell area by a percent or so changes
# the utilization instead, which the floorplan check holds to 58 +- 1%.
set rows 223
set height [expr {$rows * $row_height}]
set width [expr {2230 * $site_width}]
set core_x [expr {$margin}]
set core_y [expr {$margin}]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $core_x $core_y [expr {$core_x + $width}] [expr {$core_y + $height}]]
set ::env(DIE_AREA) [format "%.3f %.3f %.3f %.3f" 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]]
unset -nocomplain ::env(CORE_UTILIZATION)

puts [format "Tile sizing: %.1f um2 of cells, %d flops (+%.1f um2 as scan flops), %d port buffers (%.1f um2), %.1f um2 with taps" \
  $cell_area $flop_count $scan_growth $buffered_ports $port_area $placed_area]
puts [format "Tile sizing: core %.3f x %.3f um (%.1f um2), utilization %.1f%%, die %s" \
  $width $height [expr {$width * $height}] [expr {100.0 * $placed_area / ($width * $height)}] $::env(DIE_AREA)]
