# JABLONEC-THP lane control registers

# Each lane's lane_active register captures its lane_enable pin on the top region's north edge and drives a
# single-cycle wire of up to 1.1 mm to its tile, and the tiles' reset register does the same for every tile.
# Global placement pulls these registers out along the row toward their tiles, which leaves the pin's wire to
# cross the row in the other cycle and stretches the registers' clock tree over the row. Put each of them, with
# the gates that feed it alone and the gates that it alone feeds, at the north edge of the core, where the
# split of the wire between the input and the output cycle is chosen below.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]

# Gates that only this register's path uses
# Walk back from D and forward from QN over nets with one load, up to a register, a port's net or a macro.
proc lane_cone {register} {
  set cone {}
  set pending [list [$register findITerm D]]
  while {[llength $pending]} {
    set iterm [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] || [llength [$net getITerms]] != 2} {
      continue
    }
    set driver [[$net getFirstOutput] getInst]
    if {[[$driver getMaster] isBlock] || [$driver findITerm CLK] ne "NULL" || [lsearch $cone $driver] >= 0} {
      continue
    }
    lappend cone $driver
    foreach input [$driver getITerms] {
      if {[$input isInputSignal]} {
        lappend pending $input
      }
    }
  }
  set net [[$register findITerm QN] getNet]
  while {$net ne "NULL" && ![llength [$net getBTerms]] && [llength [$net getITerms]] == 2} {
    set load ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set load [$iterm getInst]
      }
    }
    if {$load eq "" || [[$load getMaster] isBlock] || [$load findITerm CLK] ne "NULL"} {
      break
    }
    lappend cone $load
    set net [[$load getFirstOutput] getNet]
  }
  return $cone
}

# Find the register that drives the tiles' resets
# Synthesis merges the tile reset registers, whose inputs are all the core reset, into one flop, so walk back
# from a tile's rst_n pin through its buffers and inverters to that flop.
proc tile_reset_register {block} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "lane_tile"} {
      continue
    }
    set net [[$inst findITerm rst_n] getNet]
    for {set hops 0} {$hops < 32 && $net ne "NULL"} {incr hops} {
      set driver [[$net getFirstOutput] getInst]
      if {[$driver findITerm CLK] ne "NULL"} {
        return $driver
      }
      set inputs {}
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} {
          lappend inputs $iterm
        }
      }
      if {[llength $inputs] != 1} {
        break
      }
      set net [[lindex $inputs 0] getNet]
    }
  }
  utl::error FLW 921 "No register drives the tiles' rst_n pins."
}

# Buffers and inverters that drive a tile pin, back to the first cell with more than one input
# The register's output net also feeds the top's own logic, so lane_cone stops at it; the cells behind it that
# drive only the tile pin would stay where global placement put them, near the register's old place, and the wire
# would run there and back (run R3's first placement: lane 15's enable missed by 496 ps after the tree).
proc tile_pin_chain {tile_pin} {
  set chain {}
  set net [$tile_pin getNet]
  while {$net ne "NULL" && ![llength [$net getBTerms]] && [llength [$net getITerms]] == 2} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isBlock] || [$inst findITerm CLK] ne "NULL"} {
      break
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      break
    }
    lappend chain $inst
    set net [[lindex $inputs 0] getNet]
  }
  return $chain
}

# The tile pin that a lane_active register drives
proc lane_tile_pin {block lane} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "lane_tile" && [regexp "g_lane\\\\?\\\[$lane\\\\?\\\]" [$inst getName]]} {
      return [$inst findITerm lane_enable]
    }
  }
  utl::error FLW 922 "No tile of lane $lane has a lane_enable pin."
}

# Move the registers and their cones
# Each lane_active register stands two rows below the core's top edge, and the tiles' reset register in the middle
# of the top region, under the clock pin. A register whose wire to its tile is at most lane_wire_reach long stands
# under its lane_enable pin. One further out moves toward its tile by the excess, up to lane_shift_limit, so that
# its input path carries part of the wire. Under their pins, lane 15's register missed its output cycle by 156 ps
# with 1,030 um to its tile (run R2). Moved by the excess over 750 um, lanes 0 and 15 (270 um) had 224 and 203 ps
# left in the output cycle and -26 and +49 ps in the input cycle, and lanes 1 and 14 (138 um) 173 and 188 ps
# against 95 and 126 ps (run R3). A reach of 900 um moves lanes 0 and 15 about 120 um and leaves the others under
# their pins, which splits those margins more evenly at about 0.78 ps a um.
set lane_wire_reach 900.0
set lane_shift_limit 300.0
set row_height 0.27
set top_y [expr {[$core yMax] / double($dbu) - 2 * $row_height}]
set moved {}
foreach inst [$block getInsts] {
  if {[regexp {lane_active\\?\[([0-9]+)\\?\]} [$inst getName] -> lane] && [$inst findITerm CLK] ne "NULL"} {
    set pin_box [[lindex [[$block findBTerm "lane_enable\[$lane\]"] getBPins] 0] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
    set tile_pin [lane_tile_pin $block $lane]
    lassign [$tile_pin getAvgXY] found tile_x tile_y
    if {!$found} {
      utl::error FLW 923 "The tile of lane $lane has no placed lane_enable pin."
    }
    set tile_x [expr {$tile_x / double($dbu)}]
    set tile_y [expr {$tile_y / double($dbu)}]
    set wire [expr {abs($tile_x - $pin_x) + abs($tile_y - $pin_y)}]
    set shift [expr {min($lane_shift_limit, max(0.0, $wire - $lane_wire_reach))}]
    set x [expr {$pin_x + ($tile_x > $pin_x ? $shift : -$shift)}]
    set chain [tile_pin_chain $tile_pin]
    puts [format "Lane registers: lane %d's register %.0f um toward its tile (wire %.0f um), with %d cells that drive the tile pin" \
      $lane $shift $wire [llength $chain]]
    lappend moved [list $inst $x $top_y $chain]
  }
}
set reset_register [tile_reset_register $block]
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
lappend moved [list $reset_register [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}] \
  [expr {$top_y - 4 * $row_height}]]
foreach entry $moved {
  lassign $entry inst x y chain
  # Stack the cells in name order. Sorting the odb handles themselves orders them by memory address, which
  # changed between two builds of the same placement in different folders (the stacks came out in other rows).
  set cells [dict create]
  foreach cell [concat [list $inst] [lane_cone $inst] $chain] {
    dict set cells [$cell getName] $cell
  }
  foreach name [lsort [dict keys $cells]] {
    set cell [dict get $cells $name]
    $cell setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $cell setPlacementStatus PLACED
    set y [expr {$y - $row_height}]
  }
}
if {[llength $moved] != 17} {
  utl::error FLW 920 "Moved [llength $moved] lane control registers, expected 17."
}
puts "Lane registers: 16 lane_active registers placed, [[lindex $moved end 0] getName] under the clock pin"
