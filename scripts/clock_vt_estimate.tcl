# Clock tree at a faster Vt, for an estimate before routing

# Run through the flow's run target (RUN_SCRIPT) with IN_ODB, OUT_ODB and GATE_FLAVOR (L or SL). It swaps every
# LVT or RVT tree buffer (clkbuf*, delaybuf*, clkload*) to SLVT and every LVT or RVT clock gate to GATE_FLAVOR,
# as the Vt stage does on the routed tile, and writes the database, so that scripts/clock_tree_report.sh can
# estimate the insertion that a clock-tree database would reach after the Vt stage. Used for experiment E1
# (the run record Lane tile routed to GDS, section Gate root buffers).
source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(IN_ODB)
set block [ord::get_db_block]
set db [ord::get_db]
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(ICG\S+_ASAP7_75t_)(L|R)$} $master_name -> stem]} {
    $inst swapMaster [$db findMaster ${stem}$::env(GATE_FLAVOR)]
    incr swapped
  } elseif {[regexp {^(BUF\S+_ASAP7_75t_)(L|R)$} $master_name -> stem]
            && [regexp {^(clkbuf|delaybuf|clkload)} [$inst getName]]} {
    $inst swapMaster [$db findMaster ${stem}SL]
    incr swapped
  }
}
puts "Clock Vt estimate: $swapped clock cells swapped"
write_db $::env(OUT_ODB)
