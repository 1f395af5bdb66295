# Timing model of the whole block at one corner

# Every HANDOFF_* variable comes from scripts/handoff_timing.py, which runs one corner a session: with several
# corners loaded, the fast model would get the slow clock-to-output.
set corner $::env(HANDOFF_CORNER)
puts "liberty: $corner corner, [llength $::env(HANDOFF_LIBERTY)] Liberty files"

# Read the corner's cells
foreach library $::env(HANDOFF_LIBERTY) {
  read_liberty $library
}

# Link the top with the tile's own netlist
read_verilog $::env(HANDOFF_TILE_NETLIST)
read_verilog $::env(HANDOFF_TOP_NETLIST)
link_design jablonec_thp
set tiles [get_cells -filter "ref_name == lane_tile" *]
puts "liberty: linked [llength $tiles] tile copies"
if {[llength $tiles] != 16} {
  puts "liberty: FAIL expected 16 tile copies"
  exit 1
}

# Read the parasitics of the flat block
puts "liberty: reading $::env(HANDOFF_SPEF)"
read_spef $::env(HANDOFF_SPEF)

# Read the interface constraints
# These are the hand-off constraints of the functional mode without set_driving_cell, which write_timing_model
# would count into every arc. The model leaves out the port delays, loads and derates, and restores them after.
puts "liberty: reading $::env(HANDOFF_SDC)"
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# Find the port paths through an SRAM
# The fakeram Liberty is one typical view, read at every corner. An input whose paths end at an SRAM pin, or an
# output whose paths start at one, has arcs that rest on that view.
set sram_names [lmap cell [get_cells -filter "ref_name =~ fakeram*" *] {get_full_name $cell}]
set clock_names [lmap clock [all_clocks] {get_name $clock}]
set data_inputs [lmap port [all_inputs] {expr {[get_full_name $port] in $clock_names ? [continue] : $port}}]
set typical_ports {}
foreach pin [get_fanout -from $data_inputs -endpoints_only -flat] {
  set name [get_full_name $pin]
  if {[file dirname $name] in $sram_names} {
    lappend typical_ports "inputs to $name"
  }
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
  set name [get_full_name $pin]
  if {[file dirname $name] in $sram_names} {
    lappend typical_ports "outputs from $name"
  }
}
puts "liberty: [llength $sram_names] SRAMs, [llength $typical_ports] port paths through them"

# Write the model
# write_timing_model adds a clock's source latency to the arcs, so none is left set.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name jablonec_thp_$corner -cell_name jablonec_thp $::env(HANDOFF_MODEL)
puts "liberty: wrote $::env(HANDOFF_MODEL)"

# Write the findings for the header
set notes [open $::env(HANDOFF_NOTES) w]
puts $notes "srams [join $sram_names { }]"
foreach line $typical_ports {
  puts $notes "typical $line"
}
close $notes
