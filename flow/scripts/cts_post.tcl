# Clock tree hook after clock_tree_synthesis

# 1. Hang the memory macros' clock pins (taken off in cts_pre.tcl) on the register tree: each joins
#    the leaf net, driven by a clock buffer, whose buffer stands nearest to the macro's clock pin.
set block [ord::get_db_block]

set leaves {}
foreach inst [$block getInsts] {
  if { ![string match "clkbuf_*" [$inst getName]] } {
    continue
  }
  set output [$inst findITerm Y]
  if { $output eq "NULL" || [$output getNet] eq "NULL" } {
    continue
  }
  set net [$output getNet]
  # a leaf drives registers only, no further clock buffer
  set leaf 1
  foreach load [$net getITerms] {
    if { [$load isOutputSignal] } {
      continue
    }
    if { [string match "clkbuf_*" [[$load getInst] getName]] } {
      set leaf 0
      break
    }
  }
  if { $leaf } {
    lappend leaves [list $inst $net]
  }
}
puts "cts_post: [llength $leaves] leaf buffers"

foreach entry $::rtu_macro_clock_pins {
  lassign $entry inst_name pin port
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin]
  lassign [$iterm getAvgXY] found x y
  if { !$found } {
    set x [[$inst getBBox] xMin]
    set y [[$inst getBBox] yMin]
  }
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf buffer net
    # the leaf must come from the clock port that the pin had
    if { [rtu_clock_port $net] ne $port } {
      continue
    }
    lassign [$buffer getLocation] bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if { $best eq "" || $distance < $best_distance } {
      set best $net
      set best_distance $distance
    }
  }
  if { $best eq "" } {
    error "cts_post: no leaf buffer for $inst_name"
  }
  $iterm connect $best
  puts [format "cts_post: %s/%s on %s, %.1f um from its buffer" $inst_name $pin [$best getName] \
    [expr {$best_distance / double([$block getDefUnits])}]]
}

# 2. Repeat long partition clock wires
#    The tree builder joins each partition's clock pin to the nearest buffer of its macro branch,
#    and a pin far from that buffer is clocked late by the wire alone (lane 1's pin lay about 110 um
#    from its buffer and was clocked 32 ps after lane 0). A clock buffer halfway along such a wire
#    brings the partition back in line with the others.
set repeat_distance 50.0
set repeater_master [[ord::get_db] findMaster $::env(CTS_BUF_LIST)]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] || [string match "fake*" [$master getName]] } {
    continue
  }
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  set driver ""
  foreach other [$net getITerms] {
    if { [$other isOutputSignal] } {
      set driver [$other getInst]
    }
  }
  if { $driver eq "" } {
    continue
  }
  lassign [$iterm getAvgXY] found pin_x pin_y
  set driver_box [$driver getBBox]
  set driver_x [expr { ([$driver_box xMin] + [$driver_box xMax]) / 2 }]
  set driver_y [expr { ([$driver_box yMin] + [$driver_box yMax]) / 2 }]
  set distance [expr { (abs($pin_x - $driver_x) + abs($pin_y - $driver_y)) / double([$block getDefUnits]) }]
  if { $distance <= $repeat_distance } {
    continue
  }

  # buffer halfway, on a net of its own to the pin
  set name "clkrep_[$inst getName]"
  set repeater [odb::dbInst_create $block $repeater_master $name]
  set repeated [odb::dbNet_create $block "${name}_clk"]
  $repeated setSigType CLOCK
  $iterm disconnect
  $iterm connect $repeated
  [$repeater findITerm A] connect $net
  [$repeater findITerm Y] connect $repeated
  $repeater setLocation [expr { ($pin_x + $driver_x) / 2 }] [expr { ($pin_y + $driver_y) / 2 }]
  $repeater setPlacementStatus PLACED
  puts [format "cts_post: %s/clk %.1f um from %s, repeated by %s" [$inst getName] $distance \
    [$driver getName] $name]
}

# 3. Source the flow SDC again now that the tree exists, so that the port budgets count from the
#    registers' mean clock arrival (signoff's sdc.tcl adds the reference pin), then repair.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_sdc $::env(RTU_FLOW_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
report_tns
report_wns
report_worst_slack -min

# 4. Move band buffers that drive across a partition
#    A repair buffer in the band between a partition and the die edge whose net runs to the far side
#    of the partition must cross it on M7. One such buffer, in the band over lane 1, got a global
#    route on M3 through the lane, which the router could neither move nor finish. Moved into the
#    channel beyond the partition, the buffer leaves only a direct M7 crossing from the port.
set partition_boxes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] && ![string match "fake*" [$master getName]] } {
    lappend partition_boxes [$inst getBBox]
  }
}
set channel_offset [expr { 2 * [$block getDefUnits] }]
set band_limit [expr { 10 * [$block getDefUnits] }]
set core [$block getCoreArea]
set moved 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] || [$inst isFixed] } {
    continue
  }
  set box [$inst getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  foreach partition $partition_boxes {
    if { $x < [$partition xMin] || $x > [$partition xMax] } {
      continue
    }
    if { $y > [$partition yMax] && [$core yMax] - [$partition yMax] < $band_limit } {
      set beyond_y [expr { [$partition yMin] - $channel_offset }]
      set far_side { $pin_y < [$partition yMin] }
    } elseif { $y < [$partition yMin] && [$partition yMin] - [$core yMin] < $band_limit } {
      set beyond_y [expr { [$partition yMax] + $channel_offset }]
      set far_side { $pin_y > [$partition yMax] }
    } else {
      continue
    }
    set crosses 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net getSigType] in {POWER GROUND} } {
        continue
      }
      foreach other [$net getITerms] {
        lassign [$other getAvgXY] found pin_x pin_y
        if { $found && [expr $far_side] } {
          set crosses 1
        }
      }
    }
    if { $crosses } {
      lassign [$inst getLocation] inst_x inst_y
      $inst setLocation $inst_x $beyond_y
      incr moved
      puts [format "cts_post: %s moved across the partition to y %.3f" [$inst getName] \
        [expr { $beyond_y / double([$block getDefUnits]) }]]
    }
    break
  }
}
if { $moved > 0 } {
  detailed_placement
  check_placement -verbose
}

# 5. Connect the supplies of the hold and repair buffers added above.
global_connect
