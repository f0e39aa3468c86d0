# Trim M5 straps to the core

# Cuts the partition's M5 supply straps back to the core edge in a saved database, as the power grid
# script now builds them, and removes the M5 supply pins that sat at their ends, so that a database
# made before that change can go on to detailed routing.
# Set TRIM_IN and TRIM_OUT to the database files.
read_db $::env(TRIM_IN)
set block [ord::get_db_block]
set core [$block getCoreArea]
set bottom [$core yMin]
set top [$core yMax]

set trimmed 0
foreach name {VDD VSS} {
  set net [$block findNet $name]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] || [[$box getTechLayer] getName] ne "M5" } {
        continue
      }
      if { [$box yMin] >= $bottom && [$box yMax] <= $top } {
        continue
      }
      set layer [$box getTechLayer]
      set x0 [$box xMin]
      set x1 [$box xMax]
      set y0 [expr { max([$box yMin], $bottom) }]
      set y1 [expr { min([$box yMax], $top) }]
      set shape [$box getWireShapeType]
      set direction [$box getDirection]
      odb::dbSBox_destroy $box
      odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 $shape $direction
      incr trimmed
    }
  }
}
puts "trim_straps: $trimmed M5 straps cut back to the core ([expr {$bottom / 1000.0}] to [expr {$top / 1000.0}] um)"

# Remove the supply pin shapes that the old grid made where the M5 straps met the die edge
# Each supply has one pin of many shapes, so the pin is made again from its other shapes.
set removed 0
foreach name {VDD VSS} {
  set bterm [$block findBTerm $name]
  foreach bpin [$bterm getBPins] {
    set kept {}
    foreach box [$bpin getBoxes] {
      if { [[$box getTechLayer] getName] eq "M5" } {
        incr removed
      } else {
        lappend kept [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    set status [$bpin getPlacementStatus]
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $bterm]
    foreach shape $kept {
      odb::dbBox_create $bpin {*}$shape
    }
    $bpin setPlacementStatus $status
  }
}
puts "trim_straps: $removed M5 supply pins removed at the die edge"
write_db $::env(TRIM_OUT)
