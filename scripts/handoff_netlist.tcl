# Netlists of one routed level

# Read the routed level
read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]
puts "netlist: [$block getName] from $::env(HANDOFF_ODB), [llength [$block getInsts]] instances"

# Find the cells without a signal pin
# Taps, fill and decap have no function and no timing view, so the netlist without power pins leaves them out, as
# the flow's own final netlist does. The one with power pins keeps every cell.
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {$signal_pins == 0} {
      lappend physical [$master getName]
    }
  }
}
puts "netlist: [llength $physical] masters without a signal pin left out of the netlist without power pins"

# Write both netlists
write_verilog -remove_cells $physical $::env(HANDOFF_NETLIST)
write_verilog -include_pwr_gnd $::env(HANDOFF_NETLIST_PG)
puts "netlist: wrote $::env(HANDOFF_NETLIST) and $::env(HANDOFF_NETLIST_PG)"
