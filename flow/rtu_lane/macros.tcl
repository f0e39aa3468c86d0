# Lane macro placement

# The lane is drawn as lane 0 (R0, top-left of the die): north is the outer edge with the AXI4 pins,
# south is the inner edge, and the inner corner is south-east.
# Fakeram pins lie on the macro's west edge in R0 and on its east edge in MY.

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]

proc macro_insts { master_name } {
  set insts {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] == $master_name } {
      lappend insts $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $insts]
}

proc place_at { inst x y orientation } {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  puts [format "macros: %s %s %s at (%.3f, %.3f)" [$inst getName] [[$inst getMaster] getName] \
    $orientation $x $y]
}

# node buffers, north edge
# Both halves face one logic column, which holds the half select and the read register.
set node_buffers [macro_insts fakeram7_64x256]
if { [llength $node_buffers] != 2 } {
  error "macros: expected 2 node-buffer macros, found [llength $node_buffers]"
}
set node_width [ord::dbu_to_microns [[[lindex $node_buffers 0] getMaster] getWidth]]
set node_height [ord::dbu_to_microns [[[lindex $node_buffers 0] getMaster] getHeight]]
set node_column 18.0
set node_y [expr { $core_top - $node_height }]
place_at [lindex $node_buffers 0] $core_left $node_y MY
place_at [lindex $node_buffers 1] [expr { $core_left + $node_width + $node_column }] $node_y R0

# slot file, south edge
# Pairs share a logic column: MY, column, R0 and MY, column, R0 and MY, column.
# The first macro's back lies on the core edge, so no short rows are left there.
set slots [macro_insts fakeregfile_64x64]
if { [llength $slots] != 5 } {
  error "macros: expected 5 slot-file macros, found [llength $slots]"
}
set slot_width [ord::dbu_to_microns [[[lindex $slots 0] getMaster] getWidth]]
set slot_column 12.0
set x $core_left
foreach slot $slots orientation {MY R0 MY R0 MY} {
  place_at $slot $x $core_bottom $orientation
  if { $orientation == "MY" } {
    set x [expr { $x + $slot_width + $slot_column }]
  } else {
    set x [expr { $x + $slot_width }]
  }
}
