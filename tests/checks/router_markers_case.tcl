# One case of the router marker check (flow/scripts/router_markers.tcl) on a routed database
#
# MARKERS_ODB names the database and MARKERS_REPORT the router's report; MARKERS_CASE is clean, or
# short, which first draws a wire of the first marker's second net, 1 um long, through the middle of
# that marker along its layer's direction, so that it crosses the wire on that track.
read_db $::env(MARKERS_ODB)
set_thread_count 2
set out $::env(MARKERS_OUT)
file mkdir $out
if { $::env(MARKERS_CASE) eq "short" } {
  set report [open $::env(MARKERS_REPORT)]
  set text [read $report]
  close $report
  if { ![regexp {srcs: \S+ net:(\S+)\s+bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} \
      $text -> net_name x1 y1 x2 y2 layer_name] } {
    error "router_markers_case: no marker between two nets in $::env(MARKERS_REPORT)"
  }
  set block [ord::get_db_block]
  set net [$block findNet [string map {\\ {}} $net_name]]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  if { $net eq "NULL" || $layer eq "NULL" || [$net getWire] eq "NULL" } {
    error "router_markers_case: net $net_name or layer $layer_name not found, or the net has no wire"
  }
  set dbu [$block getDbUnitsPerMicron]
  set x [expr { round(($x1 + $x2) / 2.0 * $dbu) }]
  set y [expr { round(($y1 + $y2) / 2.0 * $dbu) }]
  set half [expr { $dbu / 2 }]
  set encoder [odb::dbWireEncoder]
  $encoder append [$net getWire]
  $encoder newPath $layer ROUTED
  if { [$layer getDirection] eq "VERTICAL" } {
    $encoder addPoint $x [expr { $y - $half }]
    $encoder addPoint $x [expr { $y + $half }]
  } else {
    $encoder addPoint [expr { $x - $half }] $y
    $encoder addPoint [expr { $x + $half }] $y
  }
  $encoder end
  puts "router_markers_case: a wire of [$net getName] drawn on $layer_name through ($x, $y)"
}
source [file join [file dirname [info script]] ../../flow/scripts/router_markers.tcl]
set violations [confirmed_violations $::env(MARKERS_REPORT) $out/check.rpt $out]
if { $violations > 0 } {
  puts "FAIL router markers: $violations violations found on the final wires, listed in $out/check.rpt"
  exit 1
}
puts "PASS router markers: none of the report's markers found on the final wires"
