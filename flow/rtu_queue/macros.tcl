# Queue macro placement

# The queue takes the west end of the central strip, with its lane and ray-store ports on the east edge.
# Fakeram pins lie on the macro's west edge in R0 and on its east edge in MY.

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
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

# link banks, west edge
# Their pins face east into the append and pop logic, their backs lie on the core edge.
set links [macro_insts fakeram7_256x32]
if { [llength $links] != 2 } {
  error "macros: expected 2 link-bank macros, found [llength $links]"
}
set link_height [ord::dbu_to_microns [[[lindex $links 0] getMaster] getHeight]]
place_at [lindex $links 0] $core_left $core_bottom MY
place_at [lindex $links 1] $core_left [expr { $core_top - $link_height }] MY

# head/tail table, north edge
# It faces west, toward the link banks, so that the append and pop pipelines lie between the three.
set tables [macro_insts fakeregfile_128x64]
if { [llength $tables] != 1 } {
  error "macros: expected 1 head/tail table macro, found [llength $tables]"
}
set table [lindex $tables 0]
set table_height [ord::dbu_to_microns [[$table getMaster] getHeight]]
set table_x [expr { $core_left + 0.55 * ($core_right - $core_left) }]
place_at $table $table_x [expr { $core_top - $table_height }] R0
