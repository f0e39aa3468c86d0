# Lane pin placement

# AXI4 takes the outer (north) edge. Every other port sits at the inner (south-east) corner, where
# the lane meets the ray store and the queue's buses.

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]

# signal ports only, the supply pins are the grid's M6 straps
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

# outer edge
# The pins start past the node-buffer pair, so that none lies over a macro.
set axi_left 0.0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "fakeram7_64x256" } {
    set axi_left [expr { max($axi_left, [ord::dbu_to_microns [[$inst getBBox] xMax]] + 2.0) }]
  }
}
set axi_ports [port_names axi_*]
set_io_pin_constraint -pin_names $axi_ports -region top:$axi_left-[expr { $die_width - 2.0 }]

# inner corner
# Every other port takes the east end of the south edge. The east edge stays free, because at the
# top it faces the narrow channel between the two lanes of a row, which cannot carry the exit, leaf
# and done buses of both lanes.
set corner_span 62.0
set corner_ports {}
foreach name [port_names *] {
  if { [lsearch -exact $axi_ports $name] < 0 } {
    lappend corner_ports $name
  }
}
set_io_pin_constraint -pin_names $corner_ports \
  -region bottom:[expr { $die_width - $corner_span }]-[expr { $die_width - 2.0 }]

puts "pins: [llength $axi_ports] north, [llength $corner_ports] at the south-east corner"
