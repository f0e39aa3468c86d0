# Top hook before the detailed route's fill step

# Cut the M7 supply straps back to the core edge
# The straps ran on to the die edge, where the pin placer had put M7 signal pins between and beside
# them, and the detailed route left 21 spacing and short markers there (axi*_rdata, axi*_arid and
# axi3_rvalid against VDD and VSS). Nothing joins the straps outside the core: the first M6 and M8
# straps lie inside it. The flow writes the fill step's database before its POST hook, so the cut
# has to come before the fill.
set block [ord::get_db_block]
set core [$block getCoreArea]
set bottom [$core yMin]
set top [$core yMax]

set trimmed 0
foreach name {VDD VSS} {
  set net [$block findNet $name]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] || [[$box getTechLayer] getName] ne "M7" } {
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
puts "fillcell_pre_top: $trimmed M7 straps cut back to the core"

# Cut the M7 supply pin shapes at the strap ends back to the core as well
# Each supply has one pin of many shapes, so the pin is made again from its shapes.
set cut 0
foreach name {VDD VSS} {
  set bterm [$block findBTerm $name]
  foreach bpin [$bterm getBPins] {
    set kept {}
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set shape [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if { [$layer getName] eq "M7" && ([$box yMin] < $bottom || [$box yMax] > $top) } {
        incr cut
        set y0 [expr { max([$box yMin], $bottom) }]
        set y1 [expr { min([$box yMax], $top) }]
        if { $y1 <= $y0 } {
          continue
        }
        set shape [list $layer [$box xMin] $y0 [$box xMax] $y1]
      }
      lappend kept $shape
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
puts "fillcell_pre_top: $cut M7 supply pin shapes cut back to the core"

# Check that no supply shape on M7 is left outside the core
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] && [[$box getTechLayer] getName] eq "M7" && ([$box yMin] < $bottom || [$box yMax] > $top) } {
        error "fillcell_pre_top: $name keeps an M7 shape outside the core"
      }
    }
  }
  foreach bpin [[$block findBTerm $name] getBPins] {
    foreach box [$bpin getBoxes] {
      if { [[$box getTechLayer] getName] eq "M7" && ([$box yMin] < $bottom || [$box yMax] > $top) } {
        error "fillcell_pre_top: $name has an M7 pin shape outside the core"
      }
    }
  }
}
