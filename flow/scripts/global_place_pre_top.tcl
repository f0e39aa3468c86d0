# Port registers beside their pins

# The shader ports (launch_, finish_, csr_) and the triangle unit's ports (leaf_, hit_) are registered
# at the top. Left free, global placement pulls each port register to the logic that feeds it or reads
# it, in the centre of the strip, and the wire to the pin eats the port's budget (finish_data[16] sat
# 200 um from its pin). Each output bus bit's register is fixed next to its pin during global
# placement, so that the logic behind it spreads toward its own edge; global_place_post_top.tcl
# releases them again.
# The handshake registers (valid, ready, request, acknowledge) stay free, because their logic is deep
# and lies in the centre: launch_ready fixed at the edge missed setup by 88 ps at placement.

set block [ord::get_db_block]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set edge_margin [expr { 1 * [$block getDefUnits] }]
set column_gap [expr { 2 * $site_width }]

proc rtu_is_register { master } {
  return [regexp {^(SDF|DFF)} [$master getName]]
}

proc rtu_is_repeater { master } {
  return [regexp {^(BUF|INV|HB)} [$master getName]]
}

# registers that a port reaches through buffers, inverters and at most two logic gates
proc rtu_port_registers { bterm } {
  set found {}
  set net [$bterm getNet]
  if { $net eq "NULL" } {
    return {}
  }
  if { [$bterm getIoType] eq "INPUT" } {
    set queue [list [list $net 0]]
    set seen {}
    while { [llength $queue] > 0 } {
      set queue [lassign $queue entry]
      lassign $entry net gates
      if { [dict exists $seen [$net getName]] } {
        continue
      }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if { [$master isBlock] } {
          continue
        }
        if { [rtu_is_register $master] } {
          if { [[$iterm getMTerm] getName] eq "D" } {
            lappend found $inst
          }
          continue
        }
        set next_gates [expr { $gates + ([rtu_is_repeater $master] ? 0 : 1) }]
        if { $next_gates > 2 } {
          continue
        }
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
            lappend queue [list [$output getNet] $next_gates]
          }
        }
      }
    }
  } else {
    for { set step 0 } { $step < 8 } { incr step } {
      set driver ""
      foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] } {
          set driver [$iterm getInst]
        }
      }
      if { $driver eq "" || [[$driver getMaster] isBlock] } {
        break
      }
      if { [rtu_is_register [$driver getMaster]] } {
        lappend found $driver
        break
      }
      if { ![rtu_is_repeater [$driver getMaster]] } {
        break
      }
      set inputs {}
      foreach iterm [$driver getITerms] {
        if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
          lappend inputs [$iterm getNet]
        }
      }
      if { [llength $inputs] != 1 } {
        break
      }
      set net [lindex $inputs 0]
    }
  }
  return [lsort -unique $found]
}

# partitions and macros, with a row of room
set ::rtu_block_boxes {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend ::rtu_block_boxes [list [expr { [$box xMin] - $row_height }] [expr { [$box yMin] - $row_height }] \
      [expr { [$box xMax] + $row_height }] [expr { [$box yMax] + $row_height }]]
  }
}

proc rtu_overlaps_block { x0 y0 x1 y1 } {
  foreach box $::rtu_block_boxes {
    lassign $box bx0 by0 bx1 by1
    if { $x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1 } {
      return 1
    }
  }
  return 0
}

# collect each side's port registers with the height of their pin
set sides [dict create west {launch_* finish_* csr_*} east {leaf_* hit_*}]
set ::rtu_port_anchors {}
dict for {side patterns} $sides {
  set registers [dict create]
  set ports 0

  # Only output registers are fixed. With the input registers of launch_data fixed as well, 416
  # registers stood in columns on the 48 um of west edge below the queue, and the global route
  # overflowed there by 412.
  set bterms [lsort -command {apply {{a b} {
    expr { ([$a getIoType] eq "OUTPUT" ? 0 : 1) - ([$b getIoType] eq "OUTPUT" ? 0 : 1) }
  }}} [$block getBTerms]]
  foreach bterm $bterms {
    set name [$bterm getName]
    set matched 0
    foreach pattern $patterns {
      set matched [expr { $matched || [string match $pattern $name] }]
    }
    if { !$matched || ![string match {*\[*\]} $name] || [$bterm getIoType] ne "OUTPUT" } {
      continue
    }
    set pins [$bterm getBPins]
    if { [llength $pins] == 0 } {
      continue
    }
    set box [[lindex $pins 0] getBBox]
    set pin_y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    incr ports
    set found [rtu_port_registers $bterm]
    if { [llength $found] > 4 } {
      continue
    }
    foreach inst $found {
      if { ![dict exists $registers $inst] } {
        dict set registers $inst $pin_y
      }
    }
  }

  # fill columns from the edge inward, each register on the free row nearest its pin
  set occupied [dict create]
  set order [lsort -integer -index 1 [lmap {inst pin_y} $registers { list $inst $pin_y }]]
  foreach entry $order {
    lassign $entry inst pin_y
    set width [[$inst getMaster] getWidth]
    set column_pitch [expr { 2 * $width + $column_gap }]
    set target_row [expr { int(round(double($pin_y - [$core yMin]) / $row_height - 0.5)) }]
    set best ""
    for { set column 0 } { $column < 12 } { incr column } {
      if { $side eq "west" } {
        set x [expr { [$core xMin] + $edge_margin + $column * $column_pitch }]
      } else {
        set x [expr { [$core xMax] - $edge_margin - $column * $column_pitch - $width }]
      }
      set x [expr { [$core xMin] + ($x - [$core xMin]) / $site_width * $site_width }]
      for { set shift 0 } { $shift <= 24 } { incr shift } {
        foreach row [list [expr { $target_row - $shift }] [expr { $target_row + $shift }]] {
          set cost [expr { $column * $column_pitch + $shift * $row_height }]
          if { [dict exists $occupied $column,$row] || ($best ne "" && $cost >= [lindex $best 0]) } {
            continue
          }
          set y [expr { [$core yMin] + $row * $row_height }]
          if { [rtu_overlaps_block $x $y [expr { $x + $width }] [expr { $y + $row_height }]] } {
            continue
          }
          set best [list $cost $column $row $x $y]
        }
      }
    }
    if { $best eq "" } {
      error "global_place_pre_top: no room for [$inst getName] beside its pin"
    }
    lassign $best cost column row x y
    dict set occupied $column,$row 1
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend ::rtu_port_anchors [$inst getName]
  }
  puts "global_place_pre_top: $side, [dict size $registers] registers of $ports ports fixed beside their pins"
}
