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
# Records from the ray store and the queue's grants arrive on the south edge. Exits, leaf requests
# and done reports leave on the east edge toward the ray store's controller.
set corner_span 46.0
set east_ports [concat [port_names exit_*] [port_names leaf_*] [port_names done_*]]
set south_ports {}
foreach name [port_names *] {
  if { [lsearch -exact $axi_ports $name] < 0 && [lsearch -exact $east_ports $name] < 0 } {
    lappend south_ports $name
  }
}
set_io_pin_constraint -pin_names $south_ports \
  -region bottom:[expr { $die_width - $corner_span }]-[expr { $die_width - 2.0 }]
set_io_pin_constraint -pin_names $east_ports -region right:2-$corner_span

puts "pins: [llength $axi_ports] north, [llength $south_ports] south, [llength $east_ports] east"
