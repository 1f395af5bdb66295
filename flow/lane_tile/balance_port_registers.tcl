# Lane tile port-register balance

# The tree builder balances the ungated registers against the two levels of clock gates with a chain of delay
# buffers, and overshoots. The port registers behind such a chain then reach past the window around the mean
# arrival of the port registers that the tile's budgets count from. This step shortens each chain whose port
# registers arrive late on average, by the number of its buffers that the excess is worth, and never lengthens one.
# The tree builder also hangs clock gates of port registers behind delay buffers that serve other gates too, such
# as the heads of the first FFE stage and of the prefix's third stage. Such a buffer stays, and a gate whose port
# registers arrive more than 20 ps late on average moves from the buffer's output to its input, when that brings
# them nearer the mean. The specification (section Clocking) aims at 15 ps about the mean.

# Mid arrival of a clock pin
proc port_balance_arrival {pin} {
  set times {}
  foreach property {arrival_min_rise arrival_max_rise} {
    set time [get_property $pin $property]
    if {$time eq "" || abs($time) > 1e20} {
      return ""
    }
    lappend times $time
  }
  return [expr {([lindex $times 0] + [lindex $times 1]) / 2.0}]
}

# Delay buffers from the tree's root down to a register's clock pin
proc port_balance_chain {inst} {
  set chain {}
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    if {[string match delaybuf_* [$driver getName]]} {
      set chain [linsert $chain 0 [$driver getName]]
    }
    set net [[$driver findITerm A] getNet]
  }
  return $chain
}

# Find the port registers
# Walk the netlist from every data port through logic to the first flop, and back from every output to the
# last one. Clock gates end a walk.
set block [ord::get_db_block]
proc port_balance_kind {master_name} {
  if {[regexp {^(S?DFF|SDF|DHL|DLL)} $master_name]} {
    return flop
  }
  if {[string match ICG* $master_name]} {
    return gate
  }
  return logic
}
set port_registers {}
foreach direction {INPUT OUTPUT} {
  set seen {}
  set pending {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq $direction && [$bterm getName] ni {clk scan_en} && [$bterm getNet] ne "NULL"} {
      lappend pending [$bterm getNet]
    }
  }
  while {[llength $pending] > 0} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
      if {$direction eq "INPUT" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set kind [port_balance_kind [[$inst getMaster] getName]]
      if {$kind eq "flop"} {
        if {$direction eq "OUTPUT" || [[$iterm getMTerm] getName] ne "CLK"} {
          dict set port_registers [$inst getName] 1
        }
        continue
      }
      if {$kind eq "gate"} {
        continue
      }
      foreach other [$inst getITerms] {
        set onward [expr {$direction eq "INPUT" ? [$other isOutputSignal] : [$other isInputSignal]}]
        if {$onward && [[$other getMTerm] getSigType] eq "SIGNAL" && [$other getNet] ne "NULL"} {
          lappend pending [$other getNet]
        }
      }
    }
  }
}
puts "Port balance: [dict size $port_registers] port registers"

# Measure their arrivals and group them by delay chain
set total 0.0
set count 0
set groups {}
foreach name [dict keys $port_registers] {
  set arrival [port_balance_arrival [sta::find_pin $name/CLK]]
  if {$arrival eq ""} {
    utl::error FLW 911 "Port balance: $name has no clock arrival."
  }
  set total [expr {$total + $arrival}]
  incr count
  set chain [port_balance_chain [$block findInst $name]]
  if {[llength $chain] > 0} {
    dict lappend groups $chain $arrival
  }
}
if {$count == 0} {
  utl::error FLW 912 "Port balance: no port register found."
}
set mean [expr {$total / $count}]
puts [format "Port balance: mean arrival %.1f ps" $mean]

# Shorten each late chain
set removed {}
dict for {chain arrivals} $groups {
  set group_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set excess [expr {$group_mean - $mean}]
  set first [sta::find_pin [lindex $chain 0]/A]
  set last [sta::find_pin [lindex $chain end]/Y]
  set step [expr {([port_balance_arrival $last] - [port_balance_arrival $first]) / [llength $chain]}]
  set count [expr {min([llength $chain], int(round($excess / $step)))}]
  puts [format "Port balance: %d registers behind %d delay buffers at %+.1f ps, %.1f ps a buffer" \
    [llength $arrivals] [llength $chain] $excess $step]
  if {$excess > 20.0 && $count > 0} {
    lappend removed {*}[lrange $chain end-[expr {$count - 1}] end]
  }
}

# Remove the buffers by name
# remove_buffers with no names would strip every buffer, the tree too.
if {[llength $removed] > 0} {
  puts "Port balance: removing [join $removed {, }]"
  remove_buffers {*}$removed
  estimate_parasitics -placement
} else {
  puts "Port balance: no chain to shorten"
}

# Move late clock gates ahead of their delay buffer
# The arrivals are measured again after the chains above were shortened. A gate counts when its clock input is
# driven by a tree delay buffer and port registers lie below it, through leaf buffers and further gates.
set total 0.0
set gate_arrivals {}
set gate_buffer {}
foreach name [dict keys $port_registers] {
  set arrival [port_balance_arrival [sta::find_pin $name/CLK]]
  if {$arrival eq ""} {
    utl::error FLW 913 "Port balance: $name has no clock arrival after the chains were shortened."
  }
  set total [expr {$total + $arrival}]
  set below [$block findInst $name]
  set net [[$below findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set driver_master [[$driver getMaster] getName]
    if {[string match delaybuf_* [$driver getName]]} {
      if {[string match ICG* [[$below getMaster] getName]]} {
        dict lappend gate_arrivals [$below getName] $arrival
        dict set gate_buffer [$below getName] [$driver getName]
      }
      break
    }
    if {[string match ICG* $driver_master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[string match BUF* $driver_master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
    set below $driver
  }
}
set mean [expr {$total / [dict size $port_registers]}]
puts [format "Port balance: mean arrival %.1f ps after the chains were shortened" $mean]
set moved 0
dict for {gate arrivals} $gate_arrivals {
  set buffer [$block findInst [dict get $gate_buffer $gate]]
  set excess [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $mean}]
  set step [expr {[port_balance_arrival [sta::find_pin [$buffer getName]/Y]] \
    - [port_balance_arrival [sta::find_pin [$buffer getName]/A]]}]
  set move [expr {$excess > 20.0 && abs($excess - $step) < $excess}]
  puts [format "Port balance: gate %s, %d port registers at %+.1f ps, behind %s of %.1f ps%s" $gate \
    [llength $arrivals] $excess [$buffer getName] $step [expr {$move ? ", moved ahead of it" : ""}]]
  if {$move} {
    set clock_pin [[$block findInst $gate] findITerm CLK]
    set input_net [[$buffer findITerm A] getNet]
    $clock_pin disconnect
    $clock_pin connect $input_net
    incr moved
  }
}
if {$moved > 0} {
  estimate_parasitics -placement
}
puts "Port balance: $moved clock gates moved ahead of their delay buffer"
