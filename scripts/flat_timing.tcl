# Flat timing of the whole block

# Every FLAT_* variable comes from scripts/flat_timing.py, which runs one mode and one corner a session.
set report_dir $::env(FLAT_REPORT_DIR)
puts "flat: mode $::env(FLAT_MODE), corner $::env(FLAT_CORNER), [llength $::env(FLAT_LIBERTY)] Liberty files"

# Read the corner's cells
foreach library $::env(FLAT_LIBERTY) {
  read_liberty $library
}

# Link the top with the tile's own netlist
# The tile's Liberty is not read, so every copy links to the tile's gates.
read_verilog $::env(FLAT_TILE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design jablonec_thp
set tiles [get_cells -filter "ref_name == lane_tile" *]
set leaf_count [expr {[llength [get_cells -hierarchical *]] - [llength $tiles]}]
puts "flat: linked [llength $tiles] tile copies, $leaf_count leaf instances"
if {[llength $tiles] != 16} {
  puts "flat: FAIL expected 16 tile copies"
  exit 1
}

# Read the parasitics of the flat block
# scripts/flat_parasitics.py joins the top's and the 16 tile copies' into one file, so that every net across a
# tile's edge is one network.
puts "flat: reading $::env(FLAT_SPEF)"
read_spef $::env(FLAT_SPEF)

# Read the mode's constraints
# A routed layout has its clock tree, so the constraints propagate the clocks and count the port delays from the
# mean arrival at the registers, as at sign-off. A placed one keeps ideal clocks.
set ::clock_tree_built [expr {$::env(FLAT_CLOCKS) eq "propagated"}]
puts "flat: reading $::env(FLAT_SDC) with clock_tree_built $::clock_tree_built"
read_sdc $::env(FLAT_SDC)

# Read the parasitics again
# A load that the constraints set after the parasitics were read is timed wrongly until they are read again.
read_spef $::env(FLAT_SPEF)

# Report parasitics that are missing
report_parasitic_annotation -report_unannotated > $report_dir/parasitic_annotation.rpt
puts "flat: parasitic annotation"
report_parasitic_annotation

# Report the constraints that leave paths untimed
check_setup -verbose > $report_dir/check_setup.rpt

# Report the worst paths
puts "flat: timing"
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1 \
  > $report_dir/setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew capacitance fanout} -digits 1 \
  > $report_dir/hold_paths.rpt
# The worst paths from the block's inputs as well, so that each report holds a path of each clock's port budget
# (the integration notes read the clock arrival that the budgets count from off those paths), even when the
# block's worst paths are inside the tiles
report_checks -path_delay max -from [all_inputs] -group_path_count 3 -fields {slew capacitance fanout} -digits 1 \
  >> $report_dir/setup_paths.rpt
report_checks -path_delay min -from [all_inputs] -group_path_count 3 -fields {slew capacitance fanout} -digits 1 \
  >> $report_dir/hold_paths.rpt
report_check_types -violators -max_slew -max_capacitance -max_fanout > $report_dir/electrical.rpt
report_clock_latency -include_internal_latency > $report_dir/clock_latency.rpt

# Worst setup and hold slack of the paths from each input bus of the block, in input_slack.rpt
# Each line gives the bus and the worst slack of its paths at this corner for setup (max) and hold (min), or "none"
# for a side with no timed path from it. This is how a run record reads the margins of one port group, such as
# pcs_valid against pcs_data, flat.
set input_buses {}
foreach port [all_inputs] {
  regsub {\[[0-9]+\]$} [get_full_name $port] "" bus
  dict lappend input_buses $bus $port
}
set listing [open $report_dir/input_slack.rpt w]
puts $listing "# bus setup_slack_ps hold_slack_ps"
foreach bus [lsort [dict keys $input_buses]] {
  set row $bus
  foreach side {max min} {
    set worst ""
    foreach path [find_timing_paths -from [dict get $input_buses $bus] -path_delay $side -group_path_count 1] {
      set slack [get_property $path slack]
      if {[string is double -strict $slack] && ($worst eq "" || $slack < $worst)} {
        set worst $slack
      }
    }
    if {$worst eq ""} {
      append row " none"
    } else {
      append row [format " %.1f" $worst]
    }
  }
  puts $listing $row
}
close $listing

# Count the endpoints that miss, and list them with their slack, and their count by the instance that holds them
# (a tile copy, or "top" for the top's own cells and ports), in side_failing_endpoints.rpt
proc missing_endpoints {side} {
  set count 0
  set by_holder {}
  set listing [open $::report_dir/${side}_failing_endpoints.rpt w]
  foreach path [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 \
                  -slack_max -0.0000001] {
    incr count
    set pin [get_full_name [get_property $path endpoint]]
    set holder top
    if {[regexp {^([^/]+)/.*/} $pin -> first] && [get_cells -quiet $first] ne ""
        && [get_property [get_cells $first] ref_name] eq "lane_tile"} {
      set holder $first
    }
    dict incr by_holder $holder
    puts $listing [format "%8.1f %s" [get_property $path slack] $pin]
  }
  puts $listing "# failing endpoints by holder"
  dict for {holder number} $by_holder {
    puts $listing [format "# %6d %s" $number $holder]
  }
  close $listing
  return $count
}

# Clock insertion and skew at every register, from the clock's port, read flat
# For each clock, the late arrival at every edge-triggered register's clock pin counts from the block's clock pin
# (the port's driving cell included) to the flop: its largest is the insertion, and the spread of the late arrivals
# the skew, as in the project's clock tree report; the spread from the earliest early arrival to the latest late
# one is written beside it as the skew with the derates. clock_insertion.rpt lists the least and most late arrival
# of each tile copy and of the top's own registers.
proc clock_insertion {clock figures} {
  set pins [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins]
  set name [get_full_name $clock]
  if {[llength $pins] == 0} {
    puts "flat: FAIL no register clock pins found for $name"
    exit 1
  }
  set late_most -1e30
  set late_least 1e30
  set early_least 1e30
  set latest ""
  set holders {}
  set unclocked {}
  foreach pin $pins {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    # An unclocked pin reads -inf or inf, which Tcl takes as a double: only a finite arrival counts
    if {![string is double -strict $late] || ![string is double -strict $early]
        || [string match -nocase *inf* $late] || [string match -nocase *inf* $early]} {
      lappend unclocked [get_full_name $pin]
      continue
    }
    set holder top
    regexp {^([^/]+)/.*/} [get_full_name $pin] -> holder
    if {![dict exists $holders $holder]} {
      dict set holders $holder [list 0 1e30 -1e30]
    }
    lassign [dict get $holders $holder] count least most
    dict set holders $holder [list [incr count] [expr {min($least, $late)}] [expr {max($most, $late)}]]
    if {$late > $late_most} {
      set late_most $late
      set latest [get_full_name $pin]
    }
    set late_least [expr {min($late_least, $late)}]
    set early_least [expr {min($early_least, $early)}]
  }
  if {[llength $unclocked] > 0} {
    set listing [open $::report_dir/unclocked_registers.rpt a]
    puts $listing "clock $name: [llength $unclocked] register clock pins without a clock arrival"
    puts $listing [join $unclocked "\n"]
    close $listing
    puts "flat: FAIL clock $name: [llength $unclocked] of [llength $pins] register clock pins have no clock arrival,\
      among them [join [lrange $unclocked 0 4] {, }]; all in unclocked_registers.rpt"
    exit 1
  }
  set listing [open $::report_dir/clock_insertion.rpt a]
  puts $listing "clock $name: [llength $pins] register clock pins, insertion [format %.1f $late_most] ps at $latest"
  puts $listing [format "%-20s %8s %10s %10s" holder registers least most]
  foreach holder [lsort -dictionary [dict keys $holders]] {
    lassign [dict get $holders $holder] count least most
    puts $listing [format "%-20s %8d %10.1f %10.1f" $holder $count $least $most]
  }
  close $listing
  puts $figures "${name}_registers [llength $pins]"
  puts $figures "${name}_insertion_ps [format %.1f $late_most]"
  puts $figures "${name}_least_ps [format %.1f $late_least]"
  puts $figures "${name}_skew_ps [format %.1f [expr {$late_most - $late_least}]]"
  puts $figures "${name}_skew_derated_ps [format %.1f [expr {$late_most - $early_least}]]"
}

# Write the figures in ps, one a line
file delete $report_dir/clock_insertion.rpt $report_dir/unclocked_registers.rpt
set figures [open $::env(FLAT_FIGURES) w]
foreach clock [all_clocks] {
  clock_insertion $clock $figures
}
puts $figures "setup_wns_ps [format %.1f [worst_slack -max]]"
puts $figures "setup_tns_ps [format %.1f [total_negative_slack -max]]"
puts $figures "setup_failing_endpoints [missing_endpoints max]"
puts $figures "hold_wns_ps [format %.1f [worst_slack -min]]"
puts $figures "hold_tns_ps [format %.1f [total_negative_slack -min]]"
puts $figures "hold_failing_endpoints [missing_endpoints min]"
puts $figures "leaf_instances $leaf_count"
close $figures
puts "flat: figures written to $::env(FLAT_FIGURES)"
