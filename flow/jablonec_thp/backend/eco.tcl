# JABLONEC-THP ECO on the routed database

# Repairs what the routed top still misses, on the parasitics that vt_extract.tcl wrote from the same database
# (ECO_SPEF), each corner read on its own: the slew and load of nets, then setup, then hold with the flow's hold
# margin. The constraints are the flow's (ECO_SDC): the functional mode's with the scan enable free and the scan
# ports held to shift mode's hold budget, so that shift paths get hold repair too. Run R6 met hold in the flow's
# final report by 0.2 ps and missed it in shift mode at FF by 0.4 ps at sign-off, from scan_in[8] to a top scan
# flop's SI, with the flow's repair margin of 10 ps spent by routing.
#
# When nothing misses, the stage writes the database unchanged and routes nothing. Otherwise unchanged cells stay
# where they are, only new and resized cells are legalized, and every signal net is routed again along its global
# route, as the tile's ECO does: the detailed router reroutes every net that has a guide and treats old wires as
# obstacles. The stage reads the routed and filled database and writes its own result, so it can run again from
# the same input.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set block [ord::get_db_block]

# Parasitics first, then the constraints, as sign-off and the Vt stage read them: the port budgets count from the
# mean clock arrival, which the constraints compute when they are read
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

# Report the routed timing before the ECO
proc eco_report {when} {
  puts "ECO: $when"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
eco_report before

# Decide whether anything needs repair
# Setup below 0, hold below the flow's margin, or any slew, load or fanout miss.
set hold_margin $::env(HOLD_SLACK_MARGIN)
set setup_slack [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold_slack [expr {[sta::worst_slack_cmd min] * 1e12}]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] +
  [sta::max_fanout_violation_count]}]
puts [format "ECO: setup %.1f ps, hold %.1f ps (margin %s ps), %d slew, load or fanout misses" \
  $setup_slack $hold_slack $hold_margin $electrical]
if {$setup_slack >= 0.0 && $hold_slack >= $hold_margin && $electrical == 0} {
  puts "ECO: nothing to repair, database written unchanged"
  orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
  exit
}

# Record every net's pins and every cell's master
proc eco_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] {*}[$inst getLocation] [[$inst getMaster] getName]]
  }
  return [lsort $pins]
}
set before_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set before_nets [$net getName] [eco_net_pins $net]
  }
}
set before_insts {}
foreach inst [$block getInsts] {
  dict set before_insts [$inst getName] [[$inst getMaster] getName]
}

# Repair
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0 -verbose
repair_timing -hold -hold_margin $hold_margin -verbose

# Legalize only the new and resized cells
# Every other cell is locked, so that its wires stay valid.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_insts $name] && [dict get $before_insts $name] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Count the nets whose pins changed and the cells added
set changed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [eco_net_pins $net]} {
    incr changed
  }
}
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $before_insts [$inst getName]]} {
    incr added
  }
}
puts "ECO: $changed nets changed, $added cells added"

# Route every signal net again along its global route
# The trunk's fixed wires stay, since the trunk has no global route to follow.
global_route -end_incremental
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL" && [$net getWireType] ne "FIXED"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/maze_eco.log \
  {*}$route_args -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log

# Fill, connect and save
# No extraction follows in this session: the database must keep the router's patches.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
if {![design_is_routed]} {
  utl::error FLW 930 "ECO: the top has unrouted nets."
}
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
puts "ECO: wrote 5_4_eco.odb; the Vt stage extracts and times it"
