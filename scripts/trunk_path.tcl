# Clock trunk, stage by stage, from the block's clock pin to one tile's clock pin

# Run through the flow's run target with the top's configuration:
#   make -C $FLOW_HOME DESIGN_CONFIG=flow/jablonec_thp/config.mk WORK_HOME=/tmp/trunk run \
#     RUN_SCRIPT=$PWD/scripts/trunk_path.tcl TILE_VIEWS=build/jablonec_thp/tile_views \
#     CLOCK_ODB=build/jablonec_thp/final.odb CLOCK_SDC=$PWD/constraints/jablonec_thp_func.sdc \
#     CLOCK_SPEF=build/jablonec_thp/results/asap7/jablonec_thp/base/6_final.spef 'TARGET=g_lane[0].u_tile/clk'
# At the slow corner it follows the trunk from the port, at each net taking the trunk buffer (clock_trunk_*) nearest
# in x to the target tile, and prints the late rising arrival and slew at each buffer's input and output and at the tile's pin. It
# stops with an error when no buffer leads on, or after 40 stages.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $::env(CLOCK_ODB)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(CLOCK_SPEF)
set block [ord::get_db_block]

proc plain {name} {
  return [string map {\\ ""} $name]
}
proc show {pin} {
  set object [get_pins $pin]
  puts [format "trunk: %-48s arrival %7.1f ps, slew %6.1f ps" [plain $pin] \
    [get_property $object arrival_max_rise] [get_property $object slew_max_rise]]
}

set target $::env(TARGET)
set target_inst ""
foreach inst [$block getInsts] {
  if {[plain [$inst getName]] eq [lindex [split $target /] 0]} {
    set target_inst $inst
  }
}
if {$target_inst eq ""} {
  utl::error FLW 930 "No instance for $target."
}
set target_box [$target_inst getBBox]
set target_x [expr {([$target_box xMin] + [$target_box xMax]) / 2}]

set net [[$block findBTerm clk] getNet]
set reached 0
for {set stage 0} {$stage < 40 && !$reached} {incr stage} {
  set best ""
  set best_distance 1e18
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {"[plain [$inst getName]]/[[$iterm getMTerm] getName]" eq $target} {
      show "[$inst getName]/[[$iterm getMTerm] getName]"
      set reached 1
      break
    }
    if {![string match clock_trunk_* [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $target_x)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $inst
    }
  }
  if {$reached} {
    break
  }
  if {$best eq ""} {
    utl::error FLW 931 "No trunk buffer leads on from net [$net getName]."
  }
  set box [$best getBBox]
  puts [format "trunk: %s (%s) at x %.1f um" [$best getName] [[$best getMaster] getName] \
    [expr {[$box xMin] / double([$block getDefUnits])}]]
  show "[$best getName]/A"
  show "[$best getName]/Y"
  set net [[$best findITerm Y] getNet]
}
if {!$reached} {
  utl::error FLW 932 "The trunk did not reach $target in 40 stages."
}
