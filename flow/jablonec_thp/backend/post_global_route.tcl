# JABLONEC-THP global route figures

source $::env(PROJECT_ROOT)/flow/jablonec_thp/backend/clock_arrivals.tcl

# Report the global route's trunk wire on each layer
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[string match clock_trunk_* [$net getName]]} {
    lappend trunk_nets [$net getName]
  }
}
report_wire_length -net $trunk_nets -global_route -summary

# Report clock arrivals and slack on the global route's parasitics
report_clock_arrivals "Global route"
report_tns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end

# Draw the trunk as fixed wire, and report it on each layer
# It is drawn after the repair, so that the repair's parasitics estimate reads the global route's trunk: a net
# that has wires gets no global route, and the estimate would read it as bare pins.
source $::env(PROJECT_ROOT)/flow/jablonec_thp/backend/trunk_wires.tcl
report_wire_length -net $trunk_nets -detailed_route -summary
