# JABLONEC-THP clock trunk

# The core clock enters at the middle of the top region's north edge. A binary tree in the north channel carries it
# to the sixteen tiles' clock pins, branching near the centre of each group of tiles, so that every tile sees the
# same number of buffers and nearly the same wire length; the branch points move off the centres by measured
# distances (see below), so that the tiles see the same delay. The top's own registers hang on a tap net of their own, on which the
# tree builder grows their tree. The SRAMs' clock pins are taken off here and joined to that tree in post_cts.tcl.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set db [ord::get_db]

# Trunk cells and spacing
# Repeaters stand at most 200 um apart, and every buffer is SLVT, to keep the trunk's share of the insertion
# budget near 300 ps. A branch buffer drives two spans, so it is the stronger cell. The spans are resistive, so a
# buffer's input capacitance at a span's far end costs more than its drive gains: on run R12's routed trunk, BUFx16f
# at the root and branches and BUFx12f as repeaters, in place of BUFx24 and BUFx16f, read the tiles' clock pins
# about 20 ps earlier at SS with the same wires, and BUFx24 repeaters 16 ps later (run record Top around tile T11,
# section Experiment E13: smaller trunk buffers).
# ORFS sources this file inside a procedure, so what the procedures below share is global.
set ::clock_repeat_distance 200.0
set ::clock_branch_cell BUFx16f_ASAP7_75t_SL
set ::clock_repeater_cell BUFx12f_ASAP7_75t_SL
set tap_cell BUFx12f_ASAP7_75t_SL
set feed_cell BUFx12_ASAP7_75t_SL

# Find the clock port, the tiles' clock pins and the other sinks
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set leaves {}
set register_pins {}
set ::clock_sram_pins {}
foreach iterm [$clock_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if {[$master getName] eq "lane_tile"} {
    set box [$iterm getBBox]
    lappend leaves [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] $iterm]
  } elseif {[$master isBlock]} {
    lappend ::clock_sram_pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
  } else {
    lappend register_pins $iterm
  }
}
set leaves [lsort -real -index 0 $leaves]
if {[llength $leaves] != 16} {
  utl::error FLW 910 "The clock reaches [llength $leaves] tile clock pins, expected 16."
}

# Take every sink off the port's net
foreach iterm [$clock_net getITerms] {
  $iterm disconnect
}

# Trunk height: the middle of the north channel
set tile_box [[[lindex $leaves 0 1] getInst] getBBox]
set die [$block getDieArea]
set trunk_y [expr {([$tile_box yMax] + [$die yMax]) / 2.0 / $dbu}]
set port_box [[lindex [$clock_port getBPins] 0] getBBox]
set root_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]

set ::clock_trunk_cells {}
set ::clock_trunk_nets [list [$clock_net getName]]

# Place one buffer centred on x, y (um), driven by input_net, and return its output net
proc add_clock_buffer {name cell x y input_net} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set master [[ord::get_db] findMaster $cell]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {round($x * $dbu - [$master getWidth] / 2.0)}] \
    [expr {round($y * $dbu - [$master getHeight] / 2.0)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set output_net [odb::dbNet_create $block "${name}_clock"]
  $output_net setSigType CLOCK
  [$inst findITerm Y] connect $output_net
  lappend ::clock_trunk_cells $name
  lappend ::clock_trunk_nets [$output_net getName]
  return $output_net
}

# Run from from_x to the centre of a group of tiles, with repeaters, and branch there
# A group of two is the last level: its branch buffer drives both tiles' clock pins.
proc add_branch {input_net from_x y leaves name} {
  set xs [lmap leaf $leaves {lindex $leaf 0}]
  set centre [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
  if {[dict exists $::clock_branch_shift $name]} {
    set shift [dict get $::clock_branch_shift $name]
    set centre [expr {$centre + ($from_x < $centre ? -$shift : $shift)}]
  }
  set length [expr {abs($centre - $from_x)}]
  set spans [expr {max(1, int(ceil($length / $::clock_repeat_distance - 1e-6)))}]
  set net $input_net
  for {set span 1} {$span < $spans} {incr span} {
    set x [expr {$from_x + ($centre - $from_x) * $span / $spans}]
    set net [add_clock_buffer "clock_trunk_${name}_repeater_$span" $::clock_repeater_cell $x $y $net]
  }
  if {[llength $leaves] == 2} {
    lappend ::clock_pairs [list $centre $net]
  }
  set net [add_clock_buffer "clock_trunk_${name}_branch" $::clock_branch_cell $centre $y $net]
  if {[llength $leaves] == 2} {
    foreach leaf $leaves {
      [lindex $leaf 1] connect $net
    }
    return
  }
  set half [expr {[llength $leaves] / 2}]
  add_branch $net $centre $y [lrange $leaves 0 [expr {$half - 1}]] ${name}w
  add_branch $net $centre $y [lrange $leaves $half end] ${name}e
}

# Move branch points toward their drivers
# In the routed trunks of runs R4 and R5 and of experiment E3, each span that runs back toward the buffer that
# drives it, beside the span that came out from that buffer, took 2 to 5 ps more than its twin that runs on
# toward the row's end, so lanes 4 to 11, behind such spans at the eight-tile level, reached their pins up to
# 14 ps after the outer lanes (the run record Top routed to GDS, sections Clean rebuild and Trunk balance). Moving a
# branch point toward its driver shortens the span into it and the span that runs back, and lengthens only the
# one that runs on, so the lanes behind the returning span gain on the others. Since the trunk is drawn with no
# span beside another (trunk_wires.tcl), the moves only trim what the loads and the feed leave. TOP_TRUNK_SHIFT
# gives the move in um for each branch by name (w and e at eight tiles, ww, we, ew and ee at four); a branch left
# out stays centred.
set ::clock_branch_shift {w 0 e 0}
if {[info exists ::env(TOP_TRUNK_SHIFT)]} {
  set ::clock_branch_shift $::env(TOP_TRUNK_SHIFT)
}
puts "Clock trunk: branch points moved toward their drivers by $::clock_branch_shift um"

# Build the root and the two halves of the row
set ::clock_pairs {}
set root_net [add_clock_buffer clock_trunk_root $::clock_branch_cell $root_x $trunk_y $clock_net]
add_branch $root_net $root_x $trunk_y [lrange $leaves 0 7] w
add_branch $root_net $root_x $trunk_y [lrange $leaves 8 15] e

# Build the feed of the top's own registers
# It leaves the trunk where the branch buffer of the pair of tiles next to the top region does, so that the
# registers' clock crosses the same wire and buffers as the tiles' clock and tracks it from corner to corner. A
# buffer in the top region drives the tap net, on which the tree builder grows the registers' tree, and
# post_cts.tcl puts delay ahead of it until the registers meet the tiles' registers.
# The feed is a mid-sized SLVT buffer. A BUFx24 there (runs R4 and R5) loaded the branch of lanes 4 to 7 with a
# third BUFx24 input (2.3 fF), and those lanes' clock pins read about 7 ps after lane 0's. A BUFx4 (0.54 fF, run
# R6) drove the 150 um span to the tap with 90 ps of slew at SS and took 71 ps from its input to the first cell
# behind it, so the top's registers came 26 ps after the tiles' registers even with the fewest delay buffers
# that the balance allowed. A BUFx12 (1.2 fF) is set to take about half of that out for about 2 ps on those lanes.
# The feed hangs on the innermost pair of the east half. On the west pair (runs up to R8) it put lanes 6 and 7
# 4.6 ps behind lanes 4 and 5 at the pair's branch input, and with the west half late they set the block's
# insertion (R8, flat timing: 597.6 ps at lane 7); the east half had about 15 ps to spare.
set inner_pair [lindex [lsort -real -index 0 [lmap pair $::clock_pairs {
  if {[lindex $pair 0] < $root_x} continue
  list [expr {[lindex $pair 0] - $root_x}] {*}$pair
}]] 0]
lassign $inner_pair distance feed_x feed_input
set feed_net [add_clock_buffer clock_top_feed $feed_cell $feed_x [expr {$trunk_y - 1.08}] $feed_input]
set tap_y [expr {$trunk_y - 8.0}]
set tap_net [add_clock_buffer clock_top_tap $tap_cell $root_x $tap_y $feed_net]
foreach iterm $register_pins {
  $iterm connect $tap_net
}
set ::clock_trunk_cells [lrange $::clock_trunk_cells 0 end-1]
set ::clock_trunk_nets [lrange $::clock_trunk_nets 0 end-1]
puts [format "Clock trunk: %d buffers, root at (%.2f, %.2f), %d registers and clock gates on the top tap" \
  [llength $::clock_trunk_cells] $root_x $trunk_y [llength $register_pins]]

# Connect the new buffers to the supplies and legalize them
global_connect
detailed_placement
foreach name [concat $::clock_trunk_cells clock_top_tap] {
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "Clock trunk: %s at (%.2f, %.2f)" $name [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}

# Keep the resizer off the trunk
set_dont_touch [get_cells $::clock_trunk_cells]
set_dont_touch [get_nets $::clock_trunk_nets]

# Give the trunk's nets four times the spacing on M6 and double spacing on M7
# A double-width wire is illegal there: the kit's deck forbids an even multiple of the minimum width (M6.W.3,
# M7.W.3), and the LEF allows only 0.032, 0.16, 0.288 um and so on. A 0.16 um rule routed, but needed the
# router's repair of shape and spacing rules, and the extraction rules hold only the minimum width, so sign-off
# would credit it nothing.
# The trunk's wires are drawn before global routing (trunk_wires.tcl), and the rule keeps every other net's wire
# 0.128 um from them. The rule also names the trunk's nets to that script.
create_ndr -name clock_trunk -spacing {M6 *4 M7 *2}
foreach name $::clock_trunk_nets {
  assign_ndr -ndr clock_trunk -net $name
}

# Hand the tree builder its nets
# The top's tap net, the clock gates' outputs behind it and the ring clock get trees. Every other clock net is the
# trunk, which the tree builder leaves as it is.
set tree_nets [list [$tap_net getName] ring_clk]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
set ::env(CTS_ARGS) [list -clk_nets [join $tree_nets] -sink_clustering_enable -apply_ndr none -dont_use_dummy_load \
  -root_buf BUFx12f_ASAP7_75t_SL -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}]
puts "Clock trunk: tree builder nets $tree_nets"
