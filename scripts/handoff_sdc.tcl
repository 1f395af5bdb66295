# Interface constraints of one mode

# Every HANDOFF_* variable comes from scripts/handoff_timing.py. The session reads the routed top as sign-off
# reads it, the tiles by their views and the parasitics at both corners.
set mode $::env(HANDOFF_MODE)
set source_sdc $::env(HANDOFF_SOURCE_SDC)
puts "sdc: $mode mode from $source_sdc"

# Read both corners
define_corners slow fast
foreach corner {slow fast} {
  foreach library $::env(HANDOFF_LIBERTY_[string toupper $corner]) {
    read_liberty -corner $corner $library
  }
}

# Read the routed top and its parasitics
read_db $::env(HANDOFF_ODB)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(HANDOFF_SPEF)
}

# Read the mode's constraints with the tree built
set ::clock_tree_built 1
read_sdc $source_sdc

# Find each clock's reference register
# at_mean_arrival names the register nearest the mean arrival at both corners at once. Sign-off reads one corner
# a session and takes the register nearest that corner's mean, which can be another one a few ps away.
set references {}
set figures {}
set arrivals [open $::env(HANDOFF_ARRIVALS) w]
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  set words [at_mean_arrival $clock]
  if {[llength $words] != 4 || [lindex $words 2] ne "-reference_pin"} {
    puts "sdc: FAIL $clock has no reference register: $words"
    exit 1
  }
  set name [get_full_name [lindex $words 3]]
  # Escape the bus brackets, which a pattern would read as a character class
  dict set references $clock [string map {[ \\[ ] \\]} $name]
  set means {}
  foreach corner {slow fast} {
    set mean [mean_clock_arrival $clock $corner]
    lappend means [format "%.1f ps at %s" $mean $corner]
    puts $arrivals [format "%s %s %.1f" $clock $corner $mean]
  }
  lappend figures "$clock: $name, mean register arrival [join $means {, }]"
  puts "sdc: $clock counts from $name ([join $means {, }])"
}
close $arrivals

# Write the constraints with the registers named
# The helper's source line goes, and each call of at_mean_arrival becomes the words that it returned.
set input [open $source_sdc]
set lines [split [string trimright [read $input] "\n"] "\n"]
close $input
set output [open $::env(HANDOFF_OUTPUT).partial w]
puts $output "[lindex $lines 0]: hand-off constraints"
puts $output ""
puts $output "# Written by scripts/handoff_sdc.tcl from [file tail $source_sdc] on the routed block."
puts $output "# Port budgets count from the register nearest the mean clock arrival of the top's registers:"
foreach line $figures {
  puts $output "# - $line"
}
set replaced 0
set dropped 0
foreach line [lrange $lines 1 end] {
  if {[regexp {^source .*/sdc\.tcl$} $line]} {
    incr dropped
    continue
  }
  while {[regexp {\[at_mean_arrival (\w+)\]} $line match clock]} {
    if {![dict exists $references $clock]} {
      puts "sdc: FAIL $source_sdc counts from $clock, which is no clock of the mode"
      exit 1
    }
    set words "\[list -clock $clock -reference_pin \[get_pins {[dict get $references $clock]}\]\]"
    set line [string map [list $match $words] $line]
    incr replaced
  }
  puts $output $line
}
close $output

# Refuse constraints that still need the helper
set output [open $::env(HANDOFF_OUTPUT).partial]
set text [read $output]
close $output
if {$dropped != 1 || $replaced == 0 || [regexp {at_mean_arrival|mean_clock_arrival|/opt/signoff} $text]} {
  puts "sdc: FAIL $source_sdc: $dropped helper source lines, $replaced calls replaced, or the helper is still named"
  exit 1
}
file rename -force $::env(HANDOFF_OUTPUT).partial $::env(HANDOFF_OUTPUT)
puts "sdc: wrote $::env(HANDOFF_OUTPUT), $replaced reference registers named"
