# Abstract of the routed block

# Read the routed block
read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
puts "abstract: [$block getName] from $::env(HANDOFF_ODB)"

# Turn the M8 and M9 straps into power pins
# The grid's M9 straps are already pins of VDD and VSS, and its M8 straps are only special wires. Each M8 strap
# becomes a pin too, and every strap and via on M8 or M9 leaves the special wires, so that the obstructions end at
# M7 and the top level can reach the straps on both layers. This session never writes the database.
set pin_layers {M8 M9}
set strap_layer [$tech findLayer M8]
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set bterm [$net get1stBTerm]
  if {$bterm eq "NULL"} {
    puts "abstract: FAIL $name has no pin"
    exit 1
  }
  set added 0
  set removed 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } else {
        set layers [list [[$box getTechLayer] getName]]
        if {[lindex $layers 0] eq "M8"} {
          set bpin [odb::dbBPin_create $bterm]
          odb::dbBox_create $bpin $strap_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
          $bpin setPlacementStatus FIRM
          incr added
        }
      }
      set on_pin_layer 0
      foreach layer $layers {
        if {$layer in $pin_layers} {
          set on_pin_layer 1
        }
      }
      if {$on_pin_layer} {
        odb::dbSBox_destroy $box
        incr removed
      }
    }
  }
  puts "abstract: $name: $added M8 straps made pins, $removed shapes on M8 and M9 left out of the obstructions"
  if {$added == 0} {
    puts "abstract: FAIL $name has no M8 strap"
    exit 1
  }
}

# Write the abstract
# Every layer that the block occupies, M1 to M7, is one obstruction over the whole block, as in the tile's
# abstract.
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
puts "abstract: wrote $::env(HANDOFF_LEF)"
