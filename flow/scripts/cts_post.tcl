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

# 2. Feed the partitions' clock pins (taken off in cts_pre.tcl)
#    Each partition gets a branch of its own from the clock pin's first repeater, timed so that its
#    flops, at its own insertion delay behind its clock pin, line up with the top's registers: the pin's
#    target arrival is the registers' mean arrival less the partition's insertion delay from its view.
#    A branch takes one buffer in the middle of every 120 um or less, and delay buffers are added next
#    to the pin until the pin is within half a buffer of its target. Arrivals are the late ones at the
#    slow corner, against the slow view's insertion delay. Branches taken from the root of the register
#    tree instead reached the lanes 15 to 37 ps late, since the root lies 100 to 150 ps behind the clock
#    pin, and hold repair then added 4,869 buffers.
if { [llength $::rtu_partition_clock_pins] > 0 } {
  set repeater_master [[ord::get_db] findMaster $::env(CTS_BUF_LIST)]
  set units [$block getDefUnits]
  set branch_step 120.0

  # the partition's insertion delay, the mean of the view's clock tree paths at the slow corner
  proc rtu_insertion_delay { master_name } {
    foreach path $::env(SLOW_LIB_FILES) {
      if { [file tail $path] ne "${master_name}_slow.lib" } {
        continue
      }
      set stream [open $path]
      set text [read $stream]
      close $stream
      set values [regexp -all -inline \
        {timing_type : (?:min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)} $text]
      set delays [lmap {match value} $values { set value }]
      if { [llength $delays] == 0 } {
        error "cts_post: no clock tree path in $path"
      }
      return [expr { [tcl::mathop::+ {*}$delays] / [llength $delays] }]
    }
    error "cts_post: no slow view of $master_name in SLOW_LIB_FILES"
  }

  # the tap: the output of the first repeater behind the clock port, which the builder puts next to
  # the pin, or else the port's own net
  proc rtu_tap { port_name } {
    set bterm [[ord::get_db_block] findBTerm $port_name]
    set net [$bterm getNet]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set location [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
    set loads {}
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        lappend loads $iterm
      }
    }
    if { [llength $loads] == 1 } {
      set inst [[lindex $loads 0] getInst]
      if { [regexp {^BUF} [[$inst getMaster] getName]] } {
        return [list [[$inst findITerm Y] getNet] {*}[$inst getLocation]]
      }
    }
    return [list $net {*}$location]
  }

  proc rtu_add_buffer { block master name input output x y } {
    set inst [odb::dbInst_create $block $master $name]
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    $inst setLocation [expr { int($x) }] [expr { int($y) }]
    $inst setPlacementStatus PLACED
    return $inst
  }

  # build each branch
  set branches {}
  foreach entry $::rtu_partition_clock_pins {
    lassign $entry inst_name pin port
    set inst [$block findInst $inst_name]
    set iterm [$inst findITerm $pin]
    lassign [$iterm getAvgXY] found pin_x pin_y
    lassign [rtu_tap $port] tap_net tap_x tap_y
    set distance [expr { (abs($pin_x - $tap_x) + abs($pin_y - $tap_y)) / double($units) }]
    set count [expr { max(1, int(ceil($distance / $branch_step))) }]
    set net $tap_net
    for { set index 1 } { $index <= $count } { incr index } {
      set fraction [expr { ($index - 0.5) / $count }]
      set x [expr { $tap_x + $fraction * ($pin_x - $tap_x) }]
      set y [expr { $tap_y + $fraction * ($pin_y - $tap_y) }]
      set name "clkfeed_${inst_name}_$index"
      set output [odb::dbNet_create $block "${name}_clk"]
      $output setSigType CLOCK
      rtu_add_buffer $block $repeater_master $name $net $output $x $y
      set net $output
    }
    $iterm connect $net
    dict set branches $inst_name [list $iterm $net $count [rtu_insertion_delay [[$inst getMaster] getName]]]
  }

  # the top's registers on the partitions' clock, with their late arrival at the slow corner
  set clocks {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      if { [get_full_name $source] eq $port } {
        lappend clocks $clock
      }
    }
  }
  set registers {}
  foreach pin [all_registers -clock $clocks -clock_pins] {
    if { [regexp {^(SDF|DFF)} [[[$pin instance] cell] name]] } {
      lappend registers $pin
    }
  }
  proc rtu_mean_arrival { pins } {
    set total 0.0
    foreach pin $pins {
      set total [expr { $total + [get_property $pin arrival_max_rise] }]
    }
    return [expr { $total / [llength $pins] }]
  }

  # pad each branch next to its pin up to its target
  set_propagated_clock [all_clocks]
  set open_branches [dict keys $branches]
  for { set round 0 } { $round < 12 && [llength $open_branches] > 0 } { incr round } {
    estimate_parasitics -placement
    set register_mean [rtu_mean_arrival $registers]
    set still_open {}
    foreach inst_name $open_branches {
      lassign [dict get $branches $inst_name] iterm net count insertion
      set arrival [rtu_mean_arrival [get_pins $inst_name/clk]]
      set target [expr { $register_mean - $insertion }]
      puts [format "cts_post: %s/clk %.1f ps, target %.1f ps (registers %.1f ps, insertion %.1f ps), %d buffers" \
        $inst_name $arrival $target $register_mean $insertion $count]
      if { $arrival >= $target - 15.0 } {
        continue
      }
      lassign [$iterm getAvgXY] found pin_x pin_y
      incr count
      set name "clkfeed_${inst_name}_$count"
      set output [odb::dbNet_create $block "${name}_clk"]
      $output setSigType CLOCK
      $iterm disconnect
      rtu_add_buffer $block $repeater_master $name $net $output $pin_x $pin_y
      $iterm connect $output
      dict set branches $inst_name [list $iterm $output $count $insertion]
      lappend still_open $inst_name
    }
    set open_branches $still_open
  }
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
