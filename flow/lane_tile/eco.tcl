# Lane tile ECO on the routed database

# Repairs what the routed tile still misses, on the parasitics that vt_extract.tcl wrote from the same database
# (ECO_SPEF), each corner read on its own: the slew and load of nets that the flow left unbuffered, then setup and
# hold. The constraints are the flow's (ECO_SDC), with the scan enable free. Unchanged cells stay where they are,
# and only the nets that the repair touched are routed again. Reads the routed and filled database and writes the
# stage's result beside it, so the stage can run again from the same input. The Vt stage extracts and times the
# result.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set block [ord::get_db_block]

# Read the parasitics, then the constraints
# Sign-off reads them in this order. The port budgets count from the mean clock arrival, which the constraints
# compute when they are read, and read before the parasitics that mean came out 7 ps early (the run record Lane
# tile routed to GDS, section Vt ECO (T8)).
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

# Report the routed timing before the ECO
puts "ECO: before"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Record every net's pins and every cell's place
# A cell's other-Vt twins share its outline, pins and obstructions in the kit's LEFs, so a Vt swap alone leaves
# the wires to its pins valid and counts as no change.
proc eco_footprint {inst} {
  return [regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] {}]
}
proc eco_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] {*}[$inst getLocation] [eco_footprint $inst]]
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
  dict set before_insts [$inst getName] [eco_footprint $inst]
}

# Repair
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)
# The setup margin is wider than the flow's. It was set when the stage routed every net again, which moved setup
# by 35 ps; with only the touched nets routed again the repair's worst endpoint moved by 0.9 ps (the run record
# Tile ECO stage, incremental routing), and the margin was kept.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 30 -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# Legalize only the new and resized cells
# Every other cell is locked, Vt swaps too, so that its wires stay valid.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_insts $name] && [dict get $before_insts $name] eq [eco_footprint $inst]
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

# Remove the wires of the nets whose pins changed
# A net whose pins moved, changed cell or were split off keeps wires that end on the old pins. The detailed
# router keeps every net that still has its wires and routes only those without. The global router removes the
# wires of every net on a cell whose master changed, Vt swaps included, so those nets are routed again too.
set changed 0
set added_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $before_nets $name]} {
    incr added_nets
  } elseif {[dict get $before_nets $name] ne [eco_net_pins $net]} {
    incr changed
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# Remove every signal net's wires when the whole tile is to be routed again
# In tile run T11 the router stopped with DRT-1231 (a scan flop's SI pin without an access point) when it kept the
# wires of the unchanged nets. The make rule therefore sets ECO_ROUTE_ALL=1 by default (TILE_ECO_ROUTE = all), and
# after a failed incremental route when TILE_ECO_ROUTE = incremental.
if {[env_var_equals ECO_ROUTE_ALL 1]} {
  puts "ECO: every signal net is routed again"
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
set added_cells 0
foreach inst [$block getInsts] {
  if {![dict exists $before_insts [$inst getName]]} {
    incr added_cells
  }
}
puts "ECO: $changed nets changed, $added_nets nets and $added_cells cells added"

# Route the changed and new nets globally
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_4_eco_congestion.rpt

# Record the wires that stay
proc eco_wire {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  return [list [$wire count] [$wire length] [drt::route_layer_lengths $wire]]
}
set kept {}
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    incr unrouted
  } else {
    dict set kept [$net getName] [eco_wire $net]
  }
}
puts "ECO: $unrouted nets to route, [dict size $kept] nets keep their wires"

# Route in detail with the flow's settings
set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
lappend route_args -verbose 1 -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze_eco.log
log_cmd detailed_route {*}$route_args

# Repair antennas as the flow's routing does
if {!$::env(SKIP_ANTENNA_REPAIR_POST_DRT) && [env_var_exists_and_non_empty MAX_REPAIR_ANTENNAS_ITER_DRT]} {
  set iterations 1
  if {[repair_antennas]} {
    log_cmd detailed_route {*}$route_args
  }
  while {[check_antennas] && $iterations < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    repair_antennas
    log_cmd detailed_route {*}$route_args
    incr iterations
  }
}

# Count the nets that the router changed
set rerouted 0
dict for {name wire} $kept {
  if {[eco_wire [$block findNet $name]] ne $wire} {
    incr rerouted
  }
}
set violations [detailed_route_num_drvs]
puts "ECO: $unrouted nets routed, $rerouted routed nets rerouted, $violations routing violations left"
if {$violations > 0} {
  utl::error FLW 921 "ECO: detailed routing left $violations violations (5_4_eco_drc.rpt)."
}
if {[check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log]} {
  utl::error FLW 922 "ECO: antenna violations left (5_4_eco_antennas.log)."
}

# Fill, connect and save
# No extraction follows in this session: the database must keep the router's patches.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
if {![design_is_routed]} {
  utl::error FLW 920 "ECO: the tile has unrouted nets."
}
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
puts "ECO: wrote 5_4_eco.odb; the Vt stage extracts and times it"
