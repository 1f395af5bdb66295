# Vt ECO, first session: parasitics of the routed database

# Extracts the routed wires of VT_INPUT (a database in the results folder) into VT_SPEF for vt_swap.tcl, with the cut resistances of the platform's
# setRC.tcl set on the technology's cut layers first, since the technology LEF leaves them out and extraction
# otherwise counts every via as free. The session writes no database: extraction drops the router's patches, so a
# database written after it would lose them (the tile's run T6).
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(VT_INPUT) 5_1_grt.sdc

# Cut resistances from the platform's setRC.tcl, in kohm there and ohm on the technology's layers
set tech [ord::get_db_tech]
set channel [open $::env(PLATFORM_DIR)/setRC.tcl]
set cuts 0
foreach line [split [read $channel] "\n"] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kohm]} {
    set layer [$tech findLayer $via]
    if {$layer eq "NULL"} {
      utl::error FLW 910 "setRC.tcl names a cut layer $via that the technology does not have."
    }
    $layer setResistance [expr {$kohm * 1000.0}]
    incr cuts
  }
}
close $channel
if {$cuts < 8} {
  utl::error FLW 911 "setRC.tcl gave resistances for $cuts cut layers, expected V1 to V8."
}
puts "Vt ECO: cut resistances of $cuts layers from setRC.tcl"

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(VT_SPEF)
puts "Vt ECO: parasitics written"
