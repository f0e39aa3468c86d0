# Bump feed points

# Bumps sit on a 25 um grid with VDD and VSS alternating, so each rail's bumps are 50 um apart along
# the rows and columns. Each 16 um pad covers one pair of M9 straps and feeds its own rail's strap
# at points 2 um apart along the pad, since M9 is too thin for a single point to stand for a pad.

set bump_pitch 25.0
set pad_size 16.0
set point_step 2.0

set block [ord::get_db_block]
set die [$block getDieArea]
set die_bottom [ord::dbu_to_microns [$die yMin]]
set die_top [ord::dbu_to_microns [$die yMax]]

proc strap_centres { net_name } {
  set centres {}
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if { ![$wire isVia] && [[$wire getTechLayer] getName] == "M9" } {
        lappend centres [expr { ([ord::dbu_to_microns [$wire xMin]] + [ord::dbu_to_microns [$wire xMax]]) / 2 }]
      }
    }
  }
  return [lsort -real -unique $centres]
}

# pair each VDD strap with the VSS strap beside it
set vdd_straps [strap_centres VDD]
set vss_straps [strap_centres VSS]
if { [llength $vdd_straps] == 0 || [llength $vdd_straps] != [llength $vss_straps] } {
  error "bumps: M9 straps VDD [llength $vdd_straps], VSS [llength $vss_straps]"
}

# lay the bump rows and collect the feed points
set points [dict create VDD {} VSS {}]
set bumps 0
set first_row [expr { $die_bottom + $bump_pitch / 2 }]
for { set column 0 } { $column < [llength $vdd_straps] } { incr column } {
  set straps [dict create VDD [lindex $vdd_straps $column] VSS [lindex $vss_straps $column]]
  for { set row 0 } { $first_row + $row * $bump_pitch + $pad_size / 2 <= $die_top } { incr row } {
    set y [expr { $first_row + $row * $bump_pitch }]
    set net [expr { ($row + $column) % 2 ? "VSS" : "VDD" }]
    for { set offset [expr { -$pad_size / 2 + $point_step / 2 }] } { $offset < $pad_size / 2 } \
      { set offset [expr { $offset + $point_step }] } {
      dict lappend points $net [format {["M9", %.3f, %.3f]} [dict get $straps $net] [expr { $y + $offset }]]
    }
    incr bumps
  }
}

set source_file $::env(WORK_HOME)/power_sources.toml
set stream [open $source_file w]
puts $stream "# Power feed points of $::env(DESIGN_NAME), written by flow/scripts/bumps.tcl from the M9 straps"
puts $stream "# $bumps bumps on a $bump_pitch um grid, VDD and VSS alternating, $pad_size um pads"
puts $stream "\[power\]"
foreach net {VDD VSS} {
  puts $stream "sources.$net = \[[join [dict get $points $net] {, }]\]"
}
close $stream
puts "bumps: $bumps bumps, [llength [dict get $points VDD]] VDD and [llength [dict get $points VSS]] VSS points in $source_file"
