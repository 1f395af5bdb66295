# Lane tile clock port root level

# Sourced by post_cts.tcl when TILE_COLLAPSE_CLOCK_ROOT is 1, after collapse_gate_roots.tcl. The tree builder
# puts a root buffer (clkbuf_0_clk, a BUFx8) behind the tile's clock pin and a second level (clkbuf_1_*) under
# it, so the lane's clock gate sits two buffers deep; the ungated registers hang on a chain of delay buffers
# that starts at the pin. The top's trunk ends in a BUFx24 beside each pair of tiles, which can drive the second
# level itself. This step connects the root buffer's loads to the clock port's net and removes it, and takes the
# first delay buffer off each chain that starts at the pin, so that both kinds of register lose one stage. The
# port-register balance that follows trims the chains further where their port registers still arrive late.
# Experiment E2 tried one and two levels, and the flow takes one level from run T9 on (the run record Lane tile
# routed to GDS, section Port root level (experiment E2) and run T9).
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]

# Remove a buffer, moving its loads to the net that drives it
proc collapse_clock_root_remove {inst} {
  set block [ord::get_db_block]
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm Y] getNet]
  set moved {}
  foreach iterm [$output_net getITerms] {
    if {[$iterm getInst] ne $inst} {
      lappend moved $iterm
    }
  }
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $input_net
  }
  [$inst findITerm A] disconnect
  [$inst findITerm Y] disconnect
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
  return [llength $moved]
}

# Take off one level a round: the root buffers on the port's net (clkbuf_0_* in the first round, clkbuf_1_* in the
# second) and the first delay buffer of each chain there, as many rounds as TILE_COLLAPSE_CLOCK_ROOT asks
for {set level 0} {$level < $::env(TILE_COLLAPSE_CLOCK_ROOT)} {incr level} {
  set removed {}
  foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]
        && ([string match clkbuf_${level}_* [$inst getName]] || [string match delaybuf_* [$inst getName]])} {
      lappend removed $inst
    }
  }
  if {[llength $removed] == 0} {
    utl::error FLW 921 "No level $level root or delay buffer on the clock port's net."
  }
  foreach inst $removed {
    set name [$inst getName]
    set loads [collapse_clock_root_remove $inst]
    puts "Lane tile clock tree: removed $name, its $loads loads now on the clock port's net"
  }
}
