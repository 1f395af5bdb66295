# JABLONEC-THP clock arrival figures

# Procedures shared by the clock-tree and final-report hooks. Arrivals are those of the rising edge at each pin,
# midway between early and late, from signoff's own measure, in ps.
source /opt/signoff/sdc.tcl

# Arrival of clk at one pin, as {corner ps}
proc clock_pin_arrival {pin} {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $times clk]} {
    return {}
  }
  return [dict map {corner time} [dict get $times clk] {expr {$time * 1e12}}]
}

# The tile's own insertion at one corner, in ps, midway between its Liberty view's clock tree paths
# A view written from a placed tile has an ideal clock, with a minimum clock tree path of 0 and a maximum that
# is only the unbuffered clock net: it counts as no insertion.
proc tile_insertion {corner} {
  if {[info exists ::tile_insertion_cache($corner)]} {
    return $::tile_insertion_cache($corner)
  }
  set ::tile_insertion_cache($corner) 0.0
  set channel [open $::env(TILE_VIEWS)/lane_tile_$corner.lib]
  set text [read $channel]
  close $channel
  foreach side {min max} {
    if {![regexp "${side}_clock_tree_path;\\s*cell_rise\\(scalar\\)\\s*.\\s*values\\(\"(\[-0-9.eE\]+)\"" \
        $text -> value]} {
      return 0.0
    }
    set $side $value
  }
  if {$min > 0.0} {
    set ::tile_insertion_cache($corner) [expr {($min + $max) / 2.0}]
  }
  return $::tile_insertion_cache($corner)
}

# Mean arrival at the tiles' registers and at the top's own registers, and the spread of each, as a dict
# A tile's registers count at its clock pin's arrival plus the tile's own insertion.
proc clock_arrival_summary {} {
  set summary {}

  # Bring arrivals up to date
  sta::worst_slack_cmd max

  # Tiles' clock pins, and the west half's (lanes 0 to 7) and the east half's (lanes 8 to 15) apart
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name == lane_tile"] -filter "name == clk"] {
    set half east
    if {[regexp {g_lane\\?\[([0-9]+)\\?\]} [get_full_name $pin] -> lane] && $lane < 8} {
      set half west
    }
    dict for {corner time} [clock_pin_arrival $pin] {
      dict lappend summary pins,$corner $time
      dict lappend summary $half,$corner $time
      dict lappend summary tiles,$corner [expr {$time + [tile_insertion $corner]}]
    }
  }

  # The top's own registers, as signoff counts them for the port budgets
  lassign [::clock_arrival::measure clk] name pins means
  dict for {pin corners} $pins {
    dict for {corner time} $corners {
      dict lappend summary registers,$corner [expr {$time * 1e12}]
    }
  }

  # Registers that capture the lane enable pins
  foreach pin [get_pins -quiet -of_objects [get_cells -quiet *lane_active*] -filter "name == CLK"] {
    dict for {corner time} [clock_pin_arrival $pin] {
      dict lappend summary ports,$corner $time
    }
  }
  return $summary
}

# Mean of a list
proc mean_of {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Print the tiles', the registers' and the port registers' arrivals at each corner
proc report_clock_arrivals {label} {
  set summary [clock_arrival_summary]
  foreach corner {slow fast} {
    if {![dict exists $summary tiles,$corner]} {
      continue
    }
    set tiles [dict get $summary tiles,$corner]
    set registers [dict get $summary registers,$corner]
    set ports [dict get $summary ports,$corner]
    set tile_mean [mean_of $tiles]
    set register_mean [mean_of $registers]
    set pins [dict get $summary pins,$corner]
    puts [format "%s %s: tile clock pins %.1f to %.1f ps (mean %.1f), tile registers at mean %.1f ps" \
      $label $corner [tcl::mathfunc::min {*}$pins] [tcl::mathfunc::max {*}$pins] [mean_of $pins] $tile_mean]
    if {[dict exists $summary west,$corner] && [dict exists $summary east,$corner]} {
      set west [dict get $summary west,$corner]
      set east [dict get $summary east,$corner]
      puts [format "%s %s: tile clock pins west (lanes 0 to 7) %.1f to %.1f ps, east (lanes 8 to 15) %.1f to %.1f ps" \
        $label $corner [tcl::mathfunc::min {*}$west] [tcl::mathfunc::max {*}$west] [tcl::mathfunc::min {*}$east] \
        [tcl::mathfunc::max {*}$east]]
    }
    puts [format "%s %s: top registers %.1f to %.1f ps (mean %.1f, skew %.1f), tiles minus registers %.1f ps" \
      $label $corner [tcl::mathfunc::min {*}$registers] [tcl::mathfunc::max {*}$registers] $register_mean \
      [expr {[tcl::mathfunc::max {*}$registers] - [tcl::mathfunc::min {*}$registers]}] \
      [expr {$tile_mean - $register_mean}]]
    set all_ports [concat $tiles $ports]
    set port_mean [mean_of $all_ports]
    set worst 0.0
    foreach time $all_ports {
      set worst [expr {max($worst, abs($time - $register_mean))}]
    }
    puts [format "%s %s: lane enable registers %.1f to %.1f ps, port registers at most %.1f ps from the registers' mean" \
      $label $corner [tcl::mathfunc::min {*}$ports] [tcl::mathfunc::max {*}$ports] $worst]
  }
  return $summary
}
