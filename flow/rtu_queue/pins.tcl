# Queue pin placement

# Lane requests, grants, the forwarded appends and the dispatch stream face the ray store on the
# east edge. Root appends, BIST and reset come from the launch and register region to the south,
# and the scan ports from the die's north edge across the channel to lane 0.

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]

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

# keep pins off the macros
set link_right 0.0
set table_left $die_width
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  switch [[$inst getMaster] getName] {
    fakeram7_256x32 {
      set link_right [expr { max($link_right, [ord::dbu_to_microns [$box xMax]] + 2.0) }]
    }
    fakeregfile_128x64 {
      set table_left [expr { min($table_left, [ord::dbu_to_microns [$box xMin]] - 2.0) }]
    }
  }
}

set north_ports [port_names scan_*]
set south_ports [concat [port_names launch_*] [port_names mbist_*] [port_names clk] [port_names rst]]
set east_ports {}
foreach name [port_names *] {
  if { [lsearch -exact $north_ports $name] < 0 && [lsearch -exact $south_ports $name] < 0 } {
    lappend east_ports $name
  }
}
set_io_pin_constraint -pin_names $east_ports -region right:2-[expr { $die_height - 2.0 }]
set_io_pin_constraint -pin_names $south_ports -region bottom:$link_right-[expr { $die_width - 2.0 }]
set_io_pin_constraint -pin_names $north_ports -region top:$link_right-$table_left

puts "pins: [llength $east_ports] east, [llength $south_ports] south, [llength $north_ports] north"
