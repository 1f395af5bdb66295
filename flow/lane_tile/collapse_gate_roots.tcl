# Lane tile gate root buffers

# Sourced by post_cts.tcl when TILE_COLLAPSE_GATE_ROOTS is 1. The tree builder gives every gated net a tree of its
# own that starts with a root buffer (clkbuf_0_NET), so an ICGx1 drives one buffer, which drives the net's
# branch buffers: at SS on the tile of run T8 the gate took 24 to 39 ps and its root buffer 29 to 30 ps, on each
# of the two gate levels. This step connects the root buffer's loads to the gate's output, removes the buffer and
# gives the gate the SLVT cell that can drive them (ICGx4 for more than six loads, else ICGx3). The port-register
# balance that follows then shortens the delay-buffer chains of the ungated registers.
#
# Experiment E1 ran it at the clock-tree stage only: the estimated insertion after swapping the tree to SLVT fell
# from 270.3 ps to 243.5 ps (the run record Lane tile routed to GDS, section Gate root buffers (experiment E1)).
# Run T9 is the first routed tile with it.
set block [ord::get_db_block]
set db [ord::get_db]
set collapsed 0
foreach gate [$block getInsts] {
  set master_name [[$gate getMaster] getName]
  if {![string match ICG* $master_name]} {
    continue
  }
  set gated_net [[$gate findITerm GCLK] getNet]
  if {$gated_net eq "NULL"} {
    continue
  }
  set loads {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm getInst] ne $gate} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    continue
  }
  set root [[lindex $loads 0] getInst]
  if {![string match clkbuf_0_* [$root getName]]} {
    continue
  }
  set root_net [[$root findITerm Y] getNet]
  set moved {}
  foreach iterm [$root_net getITerms] {
    if {[$iterm getInst] ne $root} {
      lappend moved $iterm
    }
  }
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $gated_net
  }
  [$root findITerm A] disconnect
  [$root findITerm Y] disconnect
  odb::dbInst_destroy $root
  odb::dbNet_destroy $root_net
  set size [expr {[llength $moved] > 6 ? "x4" : "x3"}]
  set master [$db findMaster ICG${size}_ASAP7_75t_SL]
  if {$master eq "NULL"} {
    utl::error FLW 920 "ICG${size}_ASAP7_75t_SL is not in the libraries."
  }
  $gate swapMaster $master
  incr collapsed
}
puts "Lane tile clock tree: $collapsed gate root buffers removed, their gates sized up to SLVT"
