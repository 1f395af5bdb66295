# JABLONEC-THP clock trunk wires

# Each trunk net is drawn here as fixed wire after global routing: one M6 track along the north channel (its
# spine), an M5 column from the spine to every pin, and at each buffer pin a short climb from the detailed
# router's own access point on M1 through M2, M3 and M4, clear of the supply vias and of the other nets' climbs.
# The detailed router neither rips up nor reroutes a fixed net, and the ECO stage keeps it, so the same placement
# always gets the same trunk.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]
foreach name {M1 M2 M3 M4 M5 M6} {
  set layer($name) [$tech findLayer $name]
}
foreach name {VIA12 VIA23 VIA34 VIA45 VIA56} {
  set via($name) [$tech findVia $name]
}

# Collect the trunk's nets
# They are the nets that clock_trunk.tcl gave the trunk's rule: the port's net, the spans, the tile drops and
# the feed of the top's registers.
set trunk_nets {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} {
    lappend trunk_nets $net
  }
}
if {[llength $trunk_nets] < 24} {
  utl::error FLW 940 "Only [llength $trunk_nets] nets carry the trunk's rule clock_trunk."
}
puts "Trunk wires: [llength $trunk_nets] nets"

# Find the buffer pins' access points
pin_access

# Return the track of a layer nearest to a coordinate, in dbu
proc nearest_track {layer_name coordinate} {
  set block [ord::get_db_block]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
  if {[[$grid getTechLayer] getDirection] eq "HORIZONTAL"} {
    lassign [$grid getGridPatternY 0] origin count step
  } else {
    lassign [$grid getGridPatternX 0] origin count step
  }
  return [expr {$origin + round(double($coordinate - $origin) / $step) * $step}]
}

# Collect the supply straps on M5 and M6, as {x_min x_max y_min y_max}
# ORFS sources this file inside a procedure, so what the procedures below share is global.
set ::trunk_straps(M5) {}
set ::trunk_straps(M6) {}
foreach supply {VDD VSS} {
  foreach swire [[$block findNet $supply] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set name [[$box getTechLayer] getName]
      if {[info exists ::trunk_straps($name)]} {
        lappend ::trunk_straps($name) [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
      }
    }
  }
}

# Return whether an M5 column at x from y_low to y_high keeps clear of the straps and of the columns taken
# A column keeps 0.2 um from a strap's edge, which also keeps it off the supply vias that climb to the strap, and
# 0.1 um from another column.
set ::trunk_columns {}
proc column_is_clear {x y_low y_high {own ""}} {
  set dbu [[ord::get_db_block] getDefUnits]
  foreach strap $::trunk_straps(M5) {
    lassign $strap x_min x_max strap_low strap_high
    if {$strap_high >= $y_low && $strap_low <= $y_high && $x > $x_min - 0.2 * $dbu && $x < $x_max + 0.2 * $dbu} {
      return 0
    }
  }
  foreach column $::trunk_columns {
    lassign $column column_x column_low column_high
    if {$column_x ne $own && $column_high >= $y_low && $column_low <= $y_high && abs($x - $column_x) < 0.1 * $dbu} {
      return 0
    }
  }
  return 1
}

# Describe each pin: its kind, where its wire starts, and for a buffer pin the side it climbs toward
# A tile's clock pin and the block's clock port lie on M5, so their columns stand on the pin itself. An A pin
# climbs toward the buffer's left and a Y pin toward its right, so the two columns of one buffer stand apart.
set pins {}
foreach net $trunk_nets {
  set name [$net getName]
  dict set pins $name {}
  foreach bterm [$net getBTerms] {
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    dict lappend pins $name [list fixed [expr {([$box xMin] + [$box xMax]) / 2}] \
      [expr {([$box yMin] + [$box yMax]) / 2}] 0]
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      set box [$iterm getBBox]
      dict lappend pins $name [list fixed [expr {([$box xMin] + [$box xMax]) / 2}] \
        [expr {([$box yMin] + [$box yMax]) / 2}] 0]
      continue
    }
    set points [$iterm getPrefAccessPoints]
    if {[llength $points] == 0} {
      utl::error FLW 941 "[$inst getName]/[[$iterm getMTerm] getName] has no access point."
    }
    lassign [[lindex $points 0] getPoint] point_x point_y
    lassign [$inst getLocation] inst_x inst_y
    dict lappend pins $name [list cell [expr {$inst_x + $point_x}] [expr {$inst_y + $point_y}] \
      [expr {[$iterm isOutputSignal] ? 1 : -1}]]

    # Hold the buffer where its wire lands
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
      $inst setPlacementStatus FIRM
    }
  }
}

# Fold each net's span about the root, so that a west net and its east twin share one entry
# The east half's nets carry the west twin's name with e and w exchanged along the branch path.
set root_box [[$block findInst clock_trunk_root] getBBox]
set root_x [expr {([$root_box xMin] + [$root_box xMax]) / 2}]
set trunk_y [expr {([$root_box yMin] + [$root_box yMax]) / 2}]
set spans {}
dict for {name entries} $pins {
  set key $name
  if {[regexp {^clock_trunk_(e[we]*)_(.*)$} $name -> path rest]} {
    set key clock_trunk_[string map {e w w e} $path]_$rest
  }
  foreach entry $entries {
    set x [lindex $entry 1]
    set folded [expr {min($x, 2 * $root_x - $x)}]
    if {![dict exists $spans $key]} {
      dict set spans $key [list $folded $folded]
    }
    lassign [dict get $spans $key] low high
    dict set spans $key [list [expr {min($low, $folded)}] [expr {max($high, $folded)}]]
  }
  dict set key_of $name $key
}

# Give overlapping spans different colours, lowest first
set margin [expr {round(2.0 * $dbu)}]
set colour {}
set order [lsort -real -index 0 [lmap key [lsort [dict keys $spans]] {list [lindex [dict get $spans $key] 0] $key}]]
foreach entry $order {
  set key [lindex $entry 1]
  lassign [dict get $spans $key] low high
  set taken {}
  dict for {other other_colour} $colour {
    lassign [dict get $spans $other] other_low other_high
    if {$other_low <= $high + $margin && $other_high >= $low - $margin} {
      lappend taken $other_colour
    }
  }
  set next 0
  while {$next in $taken} {
    incr next
  }
  dict set colour $key $next
}
set colours [expr {[tcl::mathfunc::max {*}[dict values $colour]] + 1}]
dict for {key index} $colour {
  puts [format "Trunk wires: %-36s colour %d, folded span %.1f to %.1f um" $key $index \
    {*}[lmap value [dict get $spans $key] {expr {$value / double($dbu)}}]]
}

# Spread the colours over the channel's free M6 tracks
# The band lies between the M6 supply straps below and above the trunk's buffer row, kept the trunk rule's
# 0.128 um from them. Spans that overlap along the row then run about 0.9 um apart: the coupling between an
# incoming span and the returning span beside it made such spans 2 to 8 ps slow in runs R5 to R9.
set band_low -1
set band_high -1
foreach strap $::trunk_straps(M6) {
  lassign $strap x_min x_max y_min y_max
  if {$y_max <= $trunk_y && ($band_low < 0 || $y_max > $band_low)} {
    set band_low $y_max
  }
  if {$y_min >= $trunk_y && ($band_high < 0 || $y_min < $band_high)} {
    set band_high $y_min
  }
}
set pitch [$layer(M6) getPitch]
set clearance [expr {round(0.128 * $dbu) + [$layer(M6) getWidth] / 2}]
set first_track [nearest_track M6 [expr {$band_low + $clearance + $pitch / 2}]]
set last_track [nearest_track M6 [expr {$band_high - $clearance - $pitch / 2}]]
set track_count [expr {($last_track - $first_track) / $pitch + 1}]
if {$track_count < 2 * $colours} {
  utl::error FLW 942 "The channel holds $track_count free M6 tracks for $colours spans side by side."
}
for {set index 0} {$index < $colours} {incr index} {
  set track_of($index) [expr {$first_track + int(($index + 0.5) * $track_count / $colours) * $pitch}]
}
puts [format "Trunk wires: %d spans side by side at most, on M6 tracks from %.3f to %.3f um" $colours \
  [expr {$track_of(0) / double($dbu)}] [expr {$track_of([expr {$colours - 1}]) / double($dbu)}]]

# Stand the fixed pins' columns first, since they can't move
dict for {name entries} $pins {
  set spine [set track_of([dict get $colour [dict get $key_of $name]])]
  foreach entry $entries {
    lassign $entry kind x y
    if {$kind eq "fixed"} {
      lappend ::trunk_columns [list $x [expr {min($y, $spine)}] [expr {max($y, $spine)}]]
    }
  }
}

# The climbs drawn so far, as {net layer x0 y0 x1 y1} centre lines
set ::trunk_climbs {}

# Collect the supply vias' pads on M2, M3 and M4 around the trunk's row and the feed, as {x_min y_min x_max y_max}
# The grid joins its M5 straps to the M1 and M2 rails by a stack of vias under the strap at every rail of the
# strap's net. The rails' own M1 to M2 vias are left out: an access point keeps its spacing to the rails already.
foreach name {M2 M3 M4} {
  set ::trunk_supply_pads($name) {}
}
set row_low [expr {round($trunk_y - 12.0 * $dbu)}]
set row_high [expr {round($trunk_y + 12.0 * $dbu)}]
foreach supply {VDD VSS} {
  foreach swire [[$block findNet $supply] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] || [$box yMax] < $row_low || [$box yMin] > $row_high} {
        continue
      }
      set box_via [$box getTechVia]
      if {$box_via eq "NULL"} {
        set box_via [$box getBlockVia]
      }
      if {[[$box_via getBottomLayer] getName] eq "M1"} {
        continue
      }
      foreach name [list [[$box_via getBottomLayer] getName] [[$box_via getTopLayer] getName]] {
        if {[info exists ::trunk_supply_pads($name)]} {
          lappend ::trunk_supply_pads($name) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
}

# Return whether a climb's piece on a layer keeps clear of the supply vias' pads and of other nets' climbs
# A piece keeps 0.04 um on M3 and M4, and M2's 0.018 um spacing on M2, from a supply via's pad (run record Top
# around tile T11, section Experiment E13: smaller trunk buffers: a BUFx16f root's output climbed on M3 beside such
# a pad). A piece on M3 or M4 keeps 0.1 um along its layer and one track across it from another net's piece on the
# same layer, which is more than the spacing and end-of-line keep-out rules ask (in E13, two abutting buffers'
# climbs faced each other on one M4 track); an M2 landing keeps 0.05 um, since two abutting buffers' access points
# may stand 0.054 um apart.
proc climb_is_clear {net layer_name x0 y0 x1 y1} {
  set dbu [[ord::get_db_block] getDefUnits]
  set tech [ord::get_db_tech]
  set layer [$tech findLayer $layer_name]
  set half [expr {[$layer getWidth] / 2}]
  set keep [expr {round(($layer_name eq "M2" ? 0.018 : 0.04) * $dbu)}]
  set low_x [expr {min($x0, $x1) - $half}]
  set high_x [expr {max($x0, $x1) + $half}]
  set low_y [expr {min($y0, $y1) - $half}]
  set high_y [expr {max($y0, $y1) + $half}]
  foreach pad $::trunk_supply_pads($layer_name) {
    lassign $pad pad_x0 pad_y0 pad_x1 pad_y1
    if {$pad_x1 + $keep > $low_x && $pad_x0 - $keep < $high_x && $pad_y1 + $keep > $low_y
        && $pad_y0 - $keep < $high_y} {
      return 0
    }
  }
  set low_x [expr {min($x0, $x1)}]
  set high_x [expr {max($x0, $x1)}]
  set low_y [expr {min($y0, $y1)}]
  set high_y [expr {max($y0, $y1)}]
  set along [expr {round(($layer_name eq "M2" ? 0.05 : 0.1) * $dbu)}]
  set across [expr {[$layer getPitch] + [$layer getWidth]}]
  foreach climb $::trunk_climbs {
    lassign $climb other other_layer other_x0 other_y0 other_x1 other_y1
    if {$other eq $net || $other_layer ne $layer_name} {
      continue
    }
    set other_low_x [expr {min($other_x0, $other_x1)}]
    set other_high_x [expr {max($other_x0, $other_x1)}]
    set other_low_y [expr {min($other_y0, $other_y1)}]
    set other_high_y [expr {max($other_y0, $other_y1)}]
    if {[$layer getDirection] eq "HORIZONTAL"} {
      set near [expr {$other_high_x > $low_x - $along && $other_low_x < $high_x + $along
        && $other_high_y > $low_y - $across && $other_low_y < $high_y + $across}]
    } else {
      set near [expr {$other_high_y > $low_y - $along && $other_low_y < $high_y + $along
        && $other_high_x > $low_x - $across && $other_low_x < $high_x + $across}]
    }
    if {$near} {
      return 0
    }
  }
  return 1
}

# Choose a buffer pin's climb from its access point at (x, y) toward side, and return {m3_x m4_y column_x}
# The M3 track is the access point's own unless that stands beside a supply via or another net's climb; then the
# M2 landing runs on toward side to the first clear track. The M4 track is the nearest to the access
# point that leaves M3's least area and M5's from the spine, and the column the first clear M5 track beyond M4's
# least area; each is taken only where its piece keeps clear of the supply vias and of the other climbs, and the
# column also of the straps and the other columns.
proc choose_climb {net x y side spine} {
  set tech [ord::get_db_tech]
  set m3_pitch [[$tech findLayer M3] getPitch]
  set m4_pitch [[$tech findLayer M4] getPitch]
  set m5_pitch [[$tech findLayer M5] getPitch]
  for {set m3_step 0} {$m3_step < 16} {incr m3_step} {
    if {$m3_step == 0} {
      set m3_x $x
    } else {
      set m3_x [nearest_track M3 [expr {$x + $side * $m3_step * $m3_pitch}]]
    }
    set m2_low [expr {min($x - $side * 18, $m3_x)}]
    set m2_high [expr {max($x - $side * 18, $m3_x)}]
    if {![climb_is_clear $net M2 $m2_low $y $m2_high $y]} {
      continue
    }
    set candidates {}
    foreach step {0 1 -1 2 -2 3 -3 4 -4} {
      set candidate [expr {[nearest_track M4 $y] + $step * $m4_pitch}]
      if {abs($candidate - $y) >= 12 && abs($candidate - $spine) >= 60} {
        lappend candidates [list [expr {abs($candidate - $y)}] $candidate]
      }
    }
    foreach candidate [lsort -integer -index 0 $candidates] {
      set m4_y [lindex $candidate 1]
      if {![climb_is_clear $net M3 $m3_x $y $m3_x $m4_y]} {
        continue
      }
      for {set step 0} {$step < 20} {incr step} {
        set column_x [nearest_track M5 [expr {$m3_x + $side * (60 + $step * $m5_pitch)}]]
        if {abs($column_x - $m3_x) >= 48
            && [column_is_clear $column_x [expr {min($m4_y, $spine)}] [expr {max($m4_y, $spine)}]]
            && [climb_is_clear $net M4 $m3_x $m4_y $column_x $m4_y]} {
          return [list $m3_x $m4_y $column_x]
        }
      }
    }
  }
  utl::error FLW 943 "No clear climb from the access point at ($x, $y) of net $net."
}

# Add one straight wire, or one via at a point on its lower layer
# Each wire and each via is a path of its own, as the detailed router writes them, since the router reads a path
# that turns at a via as pieces.
proc add_segment {encoder layer x0 y0 x1 y1} {
  $encoder newPath $layer FIXED
  $encoder addPoint $x0 $y0
  $encoder addPoint $x1 $y1
}
proc add_via {encoder via x y} {
  $encoder newPath [$via getBottomLayer] FIXED
  $encoder addPoint $x $y
  $encoder addTechVia $via
}

# Draw each net
set encoder [odb::dbWireEncoder]
dict for {name entries} $pins {
  set net [$block findNet $name]
  set spine [set track_of([dict get $colour [dict get $key_of $name]])]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set wire [odb::dbWire_create $net]
  $encoder begin $wire
  set columns {}
  foreach entry $entries {
    lassign $entry kind x y side

    # Drop a fixed pin's column from the spine onto the pin
    # Where a supply strap on M5 stands too near the pin, the column stands on the nearest clear track and
    # reaches the pin by an M6 jog below the strap's end.
    if {$kind eq "fixed"} {
      if {[column_is_clear $x [expr {min($y, $spine)}] [expr {max($y, $spine)}] $x]} {
        add_via $encoder $via(VIA56) $x $spine
        add_segment $encoder $layer(M5) $x $spine $x $y
        lappend columns $x
        continue
      }
      set jog_y [nearest_track M6 [expr {$y + round(0.45 * $dbu)}]]
      set column_x ""
      for {set step 1} {$step < 40 && $column_x eq ""} {incr step} {
        foreach direction {-1 1} {
          set candidate [nearest_track M5 [expr {$x + $direction * $step * [$layer(M5) getPitch]}]]
          if {$column_x eq "" && abs($candidate - $x) >= 96 && [column_is_clear $candidate $jog_y $spine]} {
            set column_x $candidate
          }
        }
      }
      if {$column_x eq ""} {
        utl::error FLW 944 "No clear M5 track near the pin at ($x, $y) of net $name."
      }
      lappend ::trunk_columns [list $column_x [expr {min($jog_y, $spine)}] [expr {max($jog_y, $spine)}]]
      add_segment $encoder $layer(M5) $x $y $x $jog_y
      add_via $encoder $via(VIA56) $x $jog_y
      add_segment $encoder $layer(M6) $x $jog_y $column_x $jog_y
      add_via $encoder $via(VIA56) $column_x $jog_y
      add_segment $encoder $layer(M5) $column_x $jog_y $column_x $spine
      add_via $encoder $via(VIA56) $column_x $spine
      lappend columns $column_x
      puts [format "Trunk wires: %s reaches its pin at %.3f um from a column at %.3f um" $name \
        [expr {$x / double($dbu)}] [expr {$column_x / double($dbu)}]]
      continue
    }

    # Choose the climb: its M3 track, its M4 track and its M5 column
    lassign [choose_climb $name $x $y $side $spine] m3_x m4_y column_x
    lappend ::trunk_columns [list $column_x [expr {min($m4_y, $spine)}] [expr {max($m4_y, $spine)}]]
    lappend columns $column_x
    if {$m3_x != $x} {
      puts [format "Trunk wires: %s climbs at %.3f um, %.3f um from its access point" $name \
        [expr {$m3_x / double($dbu)}] [expr {($m3_x - $x) / double($dbu)}]]
    }

    # Climb from the access point to the spine
    # The M2 landing runs 18 nm into the cell for M2's least area, and on to the M3 track where the access point
    # stands beside a supply via or another net's climb.
    add_via $encoder $via(VIA12) $x $y
    set m2_low [expr {min($x - $side * 18, $m3_x)}]
    set m2_high [expr {max($x - $side * 18, $m3_x)}]
    add_segment $encoder $layer(M2) $m2_low $y $m2_high $y
    add_via $encoder $via(VIA23) $m3_x $y
    add_segment $encoder $layer(M3) $m3_x $y $m3_x $m4_y
    add_via $encoder $via(VIA34) $m3_x $m4_y
    add_segment $encoder $layer(M4) $m3_x $m4_y $column_x $m4_y
    add_via $encoder $via(VIA45) $column_x $m4_y
    add_segment $encoder $layer(M5) $column_x $m4_y $column_x $spine
    add_via $encoder $via(VIA56) $column_x $spine
    lappend ::trunk_climbs [list $name M2 $m2_low $y $m2_high $y] [list $name M3 $m3_x $y $m3_x $m4_y] \
      [list $name M4 $m3_x $m4_y $column_x $m4_y]
  }

  # Run the spine between the outermost columns
  add_segment $encoder $layer(M6) [tcl::mathfunc::min {*}$columns] $spine [tcl::mathfunc::max {*}$columns] $spine
  $encoder end
  $net setWireType FIXED
  puts [format "Trunk wires: %-36s M6 track %.3f um, %d pins, spine %.1f um" $name [expr {$spine / double($dbu)}] \
    [llength $entries] [expr {([tcl::mathfunc::max {*}$columns] - [tcl::mathfunc::min {*}$columns]) / double($dbu)}]]
}
