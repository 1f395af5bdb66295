# Lane tile timing repair after the clock tree

# Read the constraints again
# The port delays count from the mean clock arrival at the registers, which exists only once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(TILE_TIMING_SDC)
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Report the tree before repair
puts "Lane tile clock tree: [llength [get_cells -hierarchical -filter {ref_name =~ BUF*} *clkbuf*]] tree buffers"
report_clock_skew -setup
report_clock_skew -hold

# Take out the root buffer under each clock gate, when asked (see the script)
if {$::env(TILE_COLLAPSE_GATE_ROOTS)} {
  source $::env(PROJECT_ROOT)/flow/lane_tile/collapse_gate_roots.tcl
  estimate_parasitics -placement
}

# Take out the root levels on the clock port, when asked (see the script)
if {$::env(TILE_COLLAPSE_CLOCK_ROOT)} {
  source $::env(PROJECT_ROOT)/flow/lane_tile/collapse_clock_root.tcl
  estimate_parasitics -placement
}

# Swap the tree's root buffer to SLVT
# The plan gives the tile's root buffer the fastest flavour, so that the insertion up to the first branch is short.
set block [ord::get_db_block]
foreach iterm [[$block findNet clk] getITerms] {
  set inst [$iterm getInst]
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(BUF\S+_ASAP7_75t_)L$} $master_name -> stem]} {
    puts "Lane tile clock tree: root buffer [$inst getName] $master_name -> ${stem}SL"
    $inst swapMaster [[ord::get_db] findMaster ${stem}SL]
  }
}
estimate_parasitics -placement

# Balance the port registers
source $::env(PROJECT_ROOT)/flow/lane_tile/balance_port_registers.tcl

# Repair setup and hold
set_dont_use $::env(DONT_USE_CELLS)
repair_timing_helper

# Legalize the repair
detailed_placement
check_placement -verbose
global_connect

# Report repaired timing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
