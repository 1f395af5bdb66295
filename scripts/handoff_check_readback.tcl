# Hand-off netlist, parasitics and constraints read back

# Every CHECK_* variable comes from scripts/handoff_check.py, which reads one netlist a session.
set netlist $::env(CHECK_NETLIST)
set top $::env(CHECK_TOP)
puts "check: readback: $netlist"

# Read the cells
foreach lef $::env(CHECK_LEF) {
  read_lef $lef
}
foreach library $::env(CHECK_LIBERTY) {
  read_liberty $library
}

# Link the netlist
read_verilog $netlist
link_design $top
set block [ord::get_db_block]
set linked [llength [$block getInsts]]

# Count the routed instances
# A netlist without power pins leaves out the cells that have no signal pin.
set routed_db [odb::dbDatabase_create]
odb::read_db $routed_db $::env(CHECK_ROUTED)
set routed 0
foreach instance [[[$routed_db getChip] getBlock] getInsts] {
  set signal_pins 0
  foreach mterm [[$instance getMaster] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signal_pins
    }
  }
  if {$::env(CHECK_POWER_PINS) || $signal_pins > 0} {
    incr routed
  }
}
if {$linked != $routed} {
  puts "check: readback: FAIL $netlist links $linked instances, the routed $top has $routed"
  exit 1
}
puts "check: readback: $netlist links $linked instances, as routed"

# Read the parasitics
if {$::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
  set nets [llength [get_nets *]]
  puts "check: readback: $::env(CHECK_SPEF) read onto $nets nets"
  report_parasitic_annotation
}

# Read the constraints
if {$::env(CHECK_SDC) ne ""} {
  read_sdc $::env(CHECK_SDC)
  set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
  if {$clocks ne {clk ring_clk}} {
    puts "check: readback: FAIL $::env(CHECK_SDC) defines the clocks {$clocks}"
    exit 1
  }
  puts "check: readback: $::env(CHECK_SDC) read, clocks $clocks"
}
puts "check: readback: PASS"
