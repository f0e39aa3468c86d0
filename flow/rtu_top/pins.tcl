# Top-level pin placement

# Launch, finish, the register port and the clocks enter on the west edge of the central strip below
# the queue, the triangle unit's ports on its east edge. Each lane's AXI4 pins sit on the die edge
# beside that lane's own AXI4 pins. Scan and BIST pins take the north edge over the gap between the
# two northern lanes.

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]

proc port_names { pattern } {
  set names {}
  foreach port [get_ports $pattern] {
    set name [get_name $port]
    set type [[[ord::get_db_block] findBTerm $name] getSigType]
    if { $type != "POWER" && $type != "GROUND" } {
      lappend names $name
    }
  }
  return $names
}

proc inst_box { master_name index } {
  set insts {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] == $master_name } {
      lappend insts $inst
    }
  }
  set inst [lindex [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $insts] $index]
  set box [$inst getBBox]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { ord::dbu_to_microns $value }]
}

# strip edges, from the placed partitions
lassign [inst_box rtu_lane 0] lane0_left lane0_bottom lane0_right lane0_top
lassign [inst_box rtu_lane 2] lane2_left lane2_bottom lane2_right lane2_top
lassign [inst_box rtu_queue 0] queue_left queue_bottom queue_right queue_top
set strip_bottom [expr { $lane2_top + 1.0 }]
set strip_top [expr { $lane0_bottom - 1.0 }]

# west edge, below the queue
set west_ports [concat [port_names launch_*] [port_names finish_*] [port_names csr_*] \
  [port_names clk] [port_names csr_clk] [port_names rst_n] [port_names csr_rst_n]]
set_io_pin_constraint -pin_names $west_ports -region left:$strip_bottom-[expr { $queue_bottom - 1.0 }]

# east edge
set east_ports [concat [port_names leaf_*] [port_names hit_*]]
set_io_pin_constraint -pin_names $east_ports -region right:$strip_bottom-$strip_top

# AXI4, beside each lane's own pins
# The span comes from the lane's placed AXI4 pins, so it follows the lane's orientation.
set lanes {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "rtu_lane" } {
    lappend lanes $inst
  }
}
set lanes [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $lanes]
foreach lane {0 1 2 3} {
  set from $die_width
  set to 0.0
  foreach iterm [[lindex $lanes $lane] getITerms] {
    if { [string match axi_* [[$iterm getMTerm] getName]] } {
      set box [$iterm getBBox]
      set from [expr { min($from, [ord::dbu_to_microns [$box xMin]]) }]
      set to [expr { max($to, [ord::dbu_to_microns [$box xMax]]) }]
    }
  }
  set edge [expr { $lane < 2 ? "top" : "bottom" }]
  set_io_pin_constraint -pin_names [port_names axi${lane}_*] -region $edge:$from-$to
  puts [format "pins: axi%d on the %s edge from %.1f to %.1f um" $lane $edge $from $to]
}

# north edge, scan and BIST
# These pins sit over the gap between lanes 0 and 1, so that their wires run down the channel between
# the lanes to the lanes' inner corners, the queue and the strip instead of across a lane, which
# leaves them only M7.
lassign [inst_box rtu_lane 1] lane1_left lane1_bottom lane1_right lane1_top
set test_ports [concat [port_names scan_*] [port_names mbist_*]]
set test_from [expr { $lane0_right - 12.0 }]
set test_to [expr { $lane1_left + 12.0 }]
set_io_pin_constraint -pin_names $test_ports -region top:$test_from-$test_to

puts "pins: [llength $west_ports] west, [llength $east_ports] east, [llength $test_ports] scan and BIST north"
