# Hand-off timing model against the port budgets

# Every CHECK_* variable comes from scripts/handoff_check.py, which reads one model a session.
set corner $::env(CHECK_CORNER)
puts "check: liberty: $::env(CHECK_MODEL)"

# Link the model
read_liberty $::env(CHECK_MODEL)
read_verilog $::env(CHECK_WRAPPER)
link_design handoff_wrapper

# Read the clocks
create_clock -name clk -period 903 [get_ports clk]
create_clock -name ring_clk -period 8000 [get_ports ring_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_clock_groups -asynchronous -group clk -group ring_clk
set_propagated_clock [all_clocks]

# Time each budgeted group
# The budgets count from the mean register arrival, which the model's header gives for this corner, so each
# delay is the budget plus that arrival, against the clock at the block's pin.
foreach {group direction clock budget} $::env(CHECK_BUDGETS) {
  set ports [get_ports $group]
  set offset [dict get $::env(CHECK_ARRIVALS) $clock]
  if {$direction eq "input"} {
    set_input_delay -clock $clock -max [expr {$budget + $offset}] $ports
    set_input_delay -clock $clock -min $offset $ports
  } else {
    set_output_delay -clock $clock -max [expr {$budget - $offset}] $ports
    set_output_delay -clock $clock -min [expr {-$offset}] $ports
  }
}
foreach {group direction clock budget} $::env(CHECK_BUDGETS) {
  set ports [get_ports $group]
  set side [expr {$direction eq "input" ? "-from" : "-to"}]
  foreach check {max min} {
    set paths [find_timing_paths $side $ports -path_delay $check -group_path_count [llength $ports] \
                 -endpoint_path_count 1 -unique_paths_to_endpoint]
    set timed [lsort -unique [lmap path $paths {get_full_name [get_property $path [expr {
      $direction eq "input" ? "startpoint" : "endpoint"}]]}]]
    set worst none
    set arrival none
    set port none
    if {[llength $paths]} {
      set path [lindex $paths 0]
      set worst [format %.1f [get_property $path slack]]
      set arrival [format %.1f [get_property [lindex [get_property $path points] end] arrival]]
      set port [get_full_name [get_property $path [expr {$direction eq "input" ? "startpoint" : "endpoint"}]]]
    }
    puts "check: liberty: $corner $group [expr {$check eq "max" ? "setup" : "hold"}]\
      [llength $timed] of [llength $ports] ports timed, worst slack $worst ps at $port, arrival $arrival ps"
  }
}
