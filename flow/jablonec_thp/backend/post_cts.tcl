# JABLONEC-THP clock tree balance and timing repair

source $::env(PROJECT_ROOT)/flow/jablonec_thp/backend/clock_arrivals.tcl
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Estimate clock wires as the trunk's M6
# The trunk carries most of the clock's wire. Take M6's 11.9 ohm/um from the platform and the 0.10 fF/um that
# extraction gives a trunk span between repeaters, since the platform's 0.18 fF/um read the tiles' clock pins
# 110 ps late and a wide-wire figure 20 ps early, and the balancing below leans on this estimate. The registers'
# trees are short, so their error is small.
set_wire_rc -clock -resistance 1.19e-2 -capacitance 0.10

# Estimate signal wires as M4
# The platform's signal figure fits short nets on M2 and M3. The lane control and scan wires that cross the row
# run on M4 and above, where it reads them about half again too slow.
set_wire_rc -signal -layer M4
set_propagated_clock [all_clocks]
set ::clock_tree_built 1

# Collect the nets of the registers' tree that drive registers
# Walk down from the tap through buffers only, so that no gated branch is taken.
set leaf_nets {}
set pending [list [[[$block findInst clock_top_tap] findITerm Y] getNet]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[string match BUF* [$master getName]] && [[$iterm getMTerm] getName] eq "A"} {
      set output_net [[[$iterm getInst] findITerm Y] getNet]
      if {$output_net ne "NULL"} {
        lappend pending $output_net
      }
    } elseif {[string match *DFF* [$master getName]] || [string match SDF* [$master getName]]} {
      dict set leaf_nets [$net getName] $net
    }
  }
}

# Hang each SRAM's clock pin on the nearest of them
# The tree builder would put the SRAMs on a macro tree of their own, clocked well before the registers, so they
# join the registers' tree here, at the level of the registers around them.
foreach entry $::clock_sram_pins {
  lassign $entry inst_name pin_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  set pin_box [$iterm getBBox]
  set best ""
  dict for {name net} $leaf_nets {
    set driver [[$net getFirstOutput] getInst]
    set box [$driver getBBox]
    set distance [expr {abs([$box xMin] + [$box xMax] - [$pin_box xMin] - [$pin_box xMax]) / 2.0 +
      abs([$box yMin] + [$box yMax] - [$pin_box yMin] - [$pin_box yMax]) / 2.0}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $net]
    }
  }
  $iterm connect [lindex $best 1]
  puts [format "Clock tree: %s/%s on %s, driver %.1f um away" $inst_name $pin_name \
    [[lindex $best 1] getName] [expr {[lindex $best 0] / double($dbu)}]]
}

# Offset of the tiles' registers' mean arrival from the top's registers' at each corner, less the bias that
# TOP_TAP_ESTIMATE_BIAS gives for it (the routed offset's shortfall against this estimate), and the worse of the two
set ::tap_estimate_bias {slow 0.0 fast 0.0}
if {[info exists ::env(TOP_TAP_ESTIMATE_BIAS)] && $::env(TOP_TAP_ESTIMATE_BIAS) ne ""} {
  set ::tap_estimate_bias $::env(TOP_TAP_ESTIMATE_BIAS)
}
puts "Clock tree: balance aims the estimated offset at $::tap_estimate_bias ps"
proc tap_offsets {} {
  estimate_parasitics -placement
  set summary [clock_arrival_summary]
  set offsets {}
  foreach corner {slow fast} {
    dict set offsets $corner [expr {[mean_of [dict get $summary tiles,$corner]] -
      [mean_of [dict get $summary registers,$corner]] - [dict get $::tap_estimate_bias $corner]}]
  }
  return [list [tcl::mathfunc::max {*}[lmap value [dict values $offsets] {expr {abs($value)}}]] $offsets]
}

# Put one delay buffer ahead of the tap buffer, or take the last one out again
proc add_tap_delay {number} {
  set block [ord::get_db_block]
  set tap [$block findInst clock_top_tap]
  set tap_input [$tap findITerm A]
  set input_net [$tap_input getNet]
  $tap setDoNotTouch 0
  $input_net setDoNotTouch 0
  set master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_SL]
  set inst [odb::dbInst_create $block $master clock_top_delay_$number]
  lassign [$tap getLocation] x y
  $inst setLocation [expr {$x - $number * [$master getWidth]}] $y
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block clock_top_delay_${number}_clock]
  $net setSigType CLOCK
  $tap_input disconnect
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net
  $tap_input connect $net
}

proc remove_tap_delay {number} {
  set block [ord::get_db_block]
  set inst [$block findInst clock_top_delay_$number]
  set input_net [[$inst findITerm A] getNet]
  set net [[$inst findITerm Y] getNet]
  set tap [$block findInst clock_top_tap]
  set tap_input [$tap findITerm A]
  $tap setDoNotTouch 0
  $tap_input disconnect
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  $tap_input connect $input_net
}

# Give a register far from its leaf buffer a sibling of that buffer beside it
# The lane enable registers of lanes 0 and 15 stood 105 and 117 um from their leaf buffers in runs R9 and R10, and
# lane 0's clock pin read 64.1 ps of slew at TT in R10, over sign-off's 60 ps. A buffer of their own in series
# (experiments E9 and E10) made them one buffer late. The sibling is of the leaf buffer's own cell and hangs on
# the leaf buffer's input net, so the register stays at the tree's depth, and the long wire moves to a net that
# drives no register, which the global router keeps on M6 and M7. Sign-off's timing group then read 28.7 ps (the
# run record Top routed to GDS, section Experiment E11).
set near_limit 60.0
set near 0
dict for {name net} $leaf_nets {
  set driver_iterm [$net getFirstOutput]
  set driver [$driver_iterm getInst]
  set parent [[$driver findITerm A] getNet]
  lassign [$driver_iterm getAvgXY] found driver_x driver_y
  set far {}
  foreach iterm [$net getITerms] {
    set master_name [[[$iterm getInst] getMaster] getName]
    if {[$iterm isOutputSignal] || !([string match *DFF* $master_name] || [string match SDF* $master_name])} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set distance [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu)}]
    if {$distance > $near_limit} {
      lappend far [list $iterm $x $y $distance]
    }
  }
  foreach entry $far {
    lassign $entry iterm x y distance
    set inst [odb::dbInst_create $block [$driver getMaster] clock_near_[incr near]]
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    set near_net [odb::dbNet_create $block clock_near_${near}_clock]
    $near_net setSigType CLOCK
    [$inst findITerm A] connect $parent
    [$inst findITerm Y] connect $near_net
    $iterm disconnect
    $iterm connect $near_net
    puts [format "Clock tree: %s/%s on clock_near_%d, a sibling of %s on %s, %.1f um from that buffer" \
      [[$iterm getInst] getName] [[$iterm getMTerm] getName] $near [$driver getName] [$parent getName] $distance]
  }
}
puts "Clock tree: $near registers put on siblings of their leaf buffers"
global_connect
detailed_placement

# Lift the early branches of the registers' trees
# The tree builder balances each tree on its own, so the registers behind the clock gates come late and those on
# short branches early. A delay buffer goes ahead of the registers of every leaf net whose latest register, one
# buffer later, still comes before the block's latest register at both corners. That narrows the spread from
# below, which keeps the port registers, the lane enable registers among them, near the mean.
set lift_cell BUFx4_ASAP7_75t_SL
set lift_delay {slow 20.0 fast 11.0}
for {set round 1} {$round <= 3} {incr round} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set leaf_pins {}
  set leaf_latest {}
  set block_latest {slow 0.0 fast 0.0}
  foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[string match fakeram* $master] || [string match ICG* $master] || $master eq "lane_tile"} {
      continue
    }
    set arrival [clock_pin_arrival $pin]
    if {[dict size $arrival] != 2} {
      continue
    }
    set net [get_full_name [get_nets -of_objects $pin]]
    dict lappend leaf_pins $net $pin
    dict for {corner time} $arrival {
      if {![dict exists $leaf_latest $net $corner] || $time > [dict get $leaf_latest $net $corner]} {
        dict set leaf_latest $net $corner $time
      }
      dict set block_latest $corner [expr {max([dict get $block_latest $corner], $time)}]
    }
  }
  set lifted 0
  dict for {net pins} $leaf_pins {
    set early 1
    foreach corner {slow fast} {
      if {[dict get $leaf_latest $net $corner] + [dict get $lift_delay $corner] >= [dict get $block_latest $corner]} {
        set early 0
      }
    }
    if {$early} {
      insert_buffer -net [get_nets $net] -load_pins $pins -buffer_cell $lift_cell \
        -buffer_name clock_lift_${round}_[incr lifted]
    }
  }
  puts "Clock tree: round $round lifted $lifted leaf nets by one buffer"
  if {$lifted == 0} {
    break
  }
}
global_connect

# Balance the registers' tree against the tiles
# Each delay buffer moves the registers later by about one buffer delay at each corner. Stop at the count that
# leaves the smaller offset at the worse corner. The top's registers are held to the tiles' registers, which
# set the block's insertion, so this adds none.
lassign [tap_offsets] worst offsets
puts [format "Clock tree: tiles' minus top's registers, less the bias, %s ps before balancing" $offsets]
set delays 0
while {$delays < 48} {
  add_tap_delay [expr {$delays + 1}]
  lassign [tap_offsets] next next_offsets
  if {$next >= $worst} {
    remove_tap_delay [expr {$delays + 1}]
    break
  }
  incr delays
  set worst $next
  set offsets $next_offsets
  puts [format "Clock tree: %d delay buffers, tiles' minus top's registers, less the bias, %s ps" $delays $offsets]
}

# Connect the delay buffers' supplies before they are held, since a held cell takes no new connection
global_connect
for {set number 1} {$number <= $delays} {incr number} {
  set_dont_touch [get_cells clock_top_delay_$number]
}
# Estimate again before the report: once the last delay buffer is taken out, the tap's input net keeps no estimate,
# and the report read the top's registers 28 ps early.
estimate_parasitics -placement
report_clock_arrivals "Clock tree"

# Read the constraints again, now that port delays can count from the registers' mean arrival
puts "Clock tree: reading $::env(TOP_SDC_FILE) again"
read_sdc $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min


# Repair setup and hold
# Every PCS input takes a hold buffer or two in the north channel, more than the resizer's default share of new
# buffers allows.
repair_timing_helper -max_buffer_percent 60
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report the repaired tree and slack
report_clock_arrivals "After repair"
report_tns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
