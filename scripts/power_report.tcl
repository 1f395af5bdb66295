# Standard-cell power of the whole block at three loads

# Every POWER_* variable comes from scripts/power_report.py.
set out_dir $::env(POWER_OUT)
set started [clock seconds]
puts "power: [llength $::env(POWER_LIBERTY)] Liberty files at $::env(POWER_CORNER)"

# Read the corner's cells and the SRAMs
foreach library $::env(POWER_LIBERTY) {
  read_liberty $library
}

# Link the top with the tile's own netlist
# The tile's Liberty is not read, so every copy links to the tile's gates and takes its own lane's activity.
read_verilog $::env(POWER_TILE_NETLIST)
read_verilog $::env(POWER_TOP_NETLIST)
link_design jablonec_thp
set tiles [get_cells -filter "ref_name == lane_tile" *]
set srams [get_cells -filter "ref_name =~ fakeram*" *]
puts "power: linked [llength $tiles] tile copies and [llength $srams] SRAMs"
if {[llength $tiles] != 16 || [llength $srams] != 3} {
  puts "power: FAIL expected 16 tile copies and 3 SRAMs"
  exit 1
}

# Read the functional constraints for the clocks and the held scan enable
set ::clock_tree_built [expr {$::env(POWER_CLOCKS) eq "propagated"}]
read_sdc $::env(POWER_SDC)

# Read the parasitics of the flat block, in which every net across a tile's edge is one network
read_spef $::env(POWER_SPEF)
puts "power: parasitics read after [expr {([clock seconds] - $started) / 60}] minutes"

# Find the delays and slews, which need no activity
sta::find_delays
puts "power: delays found after [expr {([clock seconds] - $started) / 60}] minutes"

# Wait for the activity of the three loads
# The session ends with the report that started it, which writes the file only once every load is recorded.
while {![file exists $::env(POWER_READY)]} {
  if {![file exists /proc/$::env(POWER_PARENT)]} {
    puts "power: FAIL the report that started this session has ended"
    exit 1
  }
  after 10000
}
puts "power: activity recorded after [expr {([clock seconds] - $started) / 60}] minutes"

# Take the report's own threads for the loads
sta::set_thread_count $::env(POWER_THREADS)

foreach load {full eight idle} {

  # Annotate the load's activity
  puts "power: $load load from $::env(POWER_SAIF_DIR)/$load.saif"
  read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF_DIR)/$load.saif
  report_activity_annotation > $out_dir/${load}_annotation.rpt
  if {$load eq "full"} {
    report_activity_annotation -report_unannotated > $out_dir/${load}_unannotated.rpt
  }

  # Report the whole block, each tile and each SRAM
  report_power -digits 6 > $out_dir/${load}_power.rpt
  report_power -digits 6 -format json > $out_dir/${load}_power.json
  report_power -digits 6 -format json -instances [concat $tiles $srams] > $out_dir/${load}_instances.json
  puts "power: $load load reported after [expr {([clock seconds] - $started) / 60}] minutes"
}
puts "power: reports written to $out_dir"
