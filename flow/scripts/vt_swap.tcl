# Vt ECO, second session: faster threshold voltages on a routed database

# The tile's ECO stage routes every signal net again, which moved setup by some 35 ps, so its repair can't aim
# closely. This stage works on a routed database (VT_INPUT in the results folder) without routing: an ASAP7 cell and its other-Vt twins have
# the same outline, pins and obstructions in the kit's LEFs and differ only in the Vt implant layer, so swapping
# the master leaves every wire valid and needs only a new GDS.
#
# With the parasitics that vt_extract.tcl wrote (VT_SPEF), read for each corner, and the constraints VT_SDC, it first swaps the clock tree (with
# VT_CLOCK_TREE = 1): every buffer that drives a clock net to SLVT and every clock gate to VT_CLOCK_GATE_FLAVOR.
# Then it takes the endpoints whose setup slack at the slow corner is under VT_SETUP_MARGIN, walks each one's worst
# path, and swaps each LVT or RVT cell on it to its SLVT twin, from the endpoint back toward the start point. Such a
# swap is kept only while the whole tile's hold slack at every corner stays at least VT_HOLD_MARGIN (or, if it was
# already lower, does not fall), while setup at the slow corner gets worse nowhere, and while it gains the endpoint
# at least 0.1 ps; otherwise it is undone. The database is written without extraction in this session.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(VT_INPUT) 5_1_grt.sdc
set block [ord::get_db_block]
set setup_margin $::env(VT_SETUP_MARGIN)
set hold_margin $::env(VT_HOLD_MARGIN)
set max_swaps $::env(VT_MAX_SWAPS)

# Parasitics first, then the constraints, as sign-off reads them: the port budgets count from the mean clock
# arrival, which the constraints compute when they are read. Read before the parasitics, that mean came out 7 ps
# early on the tile's run T7, and its slack 7 ps better than sign-off's.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(VT_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(VT_SDC)
set_propagated_clock [all_clocks]
set setup_corner [lindex $::env(CORNERS) 0]

proc worst_hold {} {
  set worst 1e9
  foreach corner $::env(CORNERS) {
    set worst [expr {min($worst, [sta::worst_slack -corner $corner -min])}]
  }
  return $worst
}
proc worst_setup {} {
  return [sta::worst_slack -corner $::setup_corner -max]
}
proc total_setup {} {
  return [sta::total_negative_slack -corner $::setup_corner -max]
}
proc endpoint_setup {pin} {
  return [get_property $pin slack_max]
}

puts "Vt ECO: before"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# The SLVT twin of an LVT or RVT master, or "" for a cell that must keep its master
proc twin_of {inst} {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master] || [regexp {^(clkbuf|clkload|delaybuf|cts)} [$inst getName]]} {
    return ""
  }
  if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $master -> base]} {
    return ""
  }
  set twin ${base}_ASAP7_75t_SL
  if {[[ord::get_db] findMaster $twin] eq "NULL" || [get_lib_cells -quiet */$twin] eq ""} {
    return ""
  }
  return $twin
}

set swaps {}

# Clock tree to a faster Vt
# With VT_CLOCK_TREE = 1, every LVT or RVT buffer that drives a clock net (the tree's buffers and its delay
# buffers) first takes its SLVT twin, and every clock gate its VT_CLOCK_GATE_FLAVOR twin, so that the tree's
# insertion falls while its balance stays. The tree builder's LVT tree with RVT gates took 313.7 ps at the slow
# corner against the plan's 250 ps share (run T7). With the gates swapped from RVT to SLVT as well, the gated
# branches gained more than the ungated ones behind the delay buffers, whose port registers then sat 40 ps after
# the port registers' mean; with the gates at LVT they sit 29 ps after it, and the insertion is 267 ps.
proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}
set clock_swaps 0
if {$::env(VT_CLOCK_TREE)} {
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![drives_clock $inst] || ![regexp {^(.*)_ASAP7_75t_(L|R)$} $master -> base]} {
      continue
    }
    set twin ${base}_ASAP7_75t_[expr {[string match ICG* $master] ? $::env(VT_CLOCK_GATE_FLAVOR) : "SL"}]
    if {$twin eq $master} {
      continue
    }
    if {[[ord::get_db] findMaster $twin] eq "NULL" || [get_lib_cells -quiet */$twin] eq ""} {
      utl::error FLW 912 "Clock cell [$inst getName] ($master) has no SLVT twin."
    }
    replace_cell [$inst getName] $twin
    lappend swaps [list [$inst getName] $master $twin]
    incr clock_swaps
  }
  puts "Vt ECO: $clock_swaps clock tree cells swapped to a faster Vt"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
}

set hold_floor [expr {min($hold_margin, [worst_hold])}]
set stuck {}
while {[llength $swaps] - $clock_swaps < $max_swaps} {
  set ends [find_timing_paths -path_delay max -corner $setup_corner -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $setup_margin -sort_by_slack]
  set progressed 0
  foreach path_end $ends {
    set endpoint [get_full_name [$path_end pin]]
    if {[dict exists $stuck $endpoint]} {
      continue
    }
    # The path's objects do not outlive the next timing update, so take what is needed now
    # Cells of the path, each once, from the endpoint back toward the start point
    set candidates {}
    set seen {}
    set pins [[$path_end path] pins]
    foreach pin $pins {
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {$inst eq "NULL" || $inst eq "" || [dict exists $seen [$inst getName]]} {
        continue
      }
      dict set seen [$inst getName] 1
      set twin [twin_of $inst]
      if {$twin ne ""} {
        lappend candidates [list $inst $twin]
      }
    }
    if {$candidates eq {}} {
      dict set stuck $endpoint 1
      continue
    }
    # Try each candidate; keep the swaps that help and break nothing
    set kept 0
    foreach candidate $candidates {
      lassign $candidate inst twin
      set old [[$inst getMaster] getName]
      set setup_before [worst_setup]
      set tns_before [total_setup]
      set end_before [endpoint_setup [get_pins $endpoint]]
      replace_cell [$inst getName] $twin
      set hold_after [worst_hold]
      set setup_after [worst_setup]
      set tns_after [total_setup]
      set end_after [endpoint_setup [get_pins $endpoint]]
      if {$hold_after < $hold_floor - 1e-3 || $setup_after < $setup_before - 1e-3 || $tns_after < $tns_before - 1e-3
          || $end_after < $end_before + 0.1} {
        replace_cell [$inst getName] $old
        continue
      }
      lappend swaps [list [$inst getName] $old $twin]
      incr kept
      if {$end_after >= $setup_margin} {
        break
      }
    }
    if {$kept == 0} {
      dict set stuck $endpoint 1
    } else {
      set progressed 1
    }
    # Take the endpoints again in order of slack after each path
    break
  }
  if {!$progressed} {
    break
  }
}

set report [open $::env(VT_REPORT) w]
puts $report "# Vt ECO swaps: instance, old master, new master ($clock_swaps clock tree cells, [expr {[llength $swaps] - $clock_swaps}] data path cells, [dict size $stuck] endpoints left with no swap)"
foreach swap $swaps {
  puts $report [join $swap " "]
}
close $report

puts "Vt ECO: [expr {[llength $swaps] - $clock_swaps}] data path cells swapped to SLVT, [dict size $stuck] endpoints under the margin with no swap left"
puts "Vt ECO: after"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

orfs_write_db $::env(VT_OUTPUT)
