# Top-level floorplan

# Two lanes sit above the central strip and two mirrored lanes below it, so that every lane's inner
# corner faces the ray store at the die centre and its AXI4 edge lies on the die edge. The queue takes
# the west end of the strip, against the channel to lane 0.

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]

# bands for the AXI4 port buffers, channels between partitions
set band 5.0
set channel 8.0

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

proc master_size { inst } {
  set master [$inst getMaster]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

# lanes
set lanes [macro_insts rtu_lane]
if { [llength $lanes] != 4 } {
  error "macros: expected 4 lanes, found [llength $lanes]"
}
lassign [master_size [lindex $lanes 0]] lane_width lane_height
if { $core_right - $core_left - 2 * $lane_width > $channel } {
  error "macros: the channel between the lanes is wider than $channel um"
}
set north_y [expr { $core_top - $band - $lane_height }]
set south_y [expr { $core_bottom + $band }]
place_at [lindex $lanes 0] $core_left $north_y R0
place_at [lindex $lanes 1] [expr { $core_right - $lane_width }] $north_y MY
place_at [lindex $lanes 2] $core_left $south_y MX
place_at [lindex $lanes 3] [expr { $core_right - $lane_width }] $south_y R180

# central strip
set strip_bottom [expr { $south_y + $lane_height + $channel }]
set strip_top [expr { $north_y - $channel }]
puts [format "macros: central strip %.3f to %.3f um" $strip_bottom $strip_top]

# queue, west end of the strip
set queues [macro_insts rtu_queue]
if { [llength $queues] != 1 } {
  error "macros: expected 1 queue, found [llength $queues]"
}
lassign [master_size [lindex $queues 0]] queue_width queue_height
place_at [lindex $queues 0] $core_left [expr { $strip_top - $queue_height }] R0

# ray store, one channel east of the queue
# Each bank's origin and state macros face one logic column, which holds that bank's controller.
# The two banks stand back to back with a gap between the state macros, below the lanes' inner
# corners, where the lane ports' registers sit and the lane buses turn into the strip. In the first
# pass the state macros stood back to back there, and the global route overflowed over them. The
# store keeps a channel to the queue, whose request, grant and append pins face east.
set origins [macro_insts fakeram7_256x256]
set states [macro_insts fakeram_256x128]
if { [llength $origins] != 2 || [llength $states] != 2 } {
  error "macros: expected 2 origin and 2 state macros"
}
lassign [master_size [lindex $origins 0]] origin_width store_height
lassign [master_size [lindex $states 0]] state_width
set store_column 24.0
set store_gap 8.0
set store_width [expr { 2 * ($origin_width + $store_column + $state_width) + $store_gap }]

# The placed queue can stand a little east of the core edge, so the channel is measured from its box
# and rounded down to the site grid.
set queue_right [ord::dbu_to_microns [[[lindex $queues 0] getBBox] xMax]]
set x [expr { floor(($queue_right + $channel) / 0.054 + 1e-6) * 0.054 }]
if { $x + $store_width > $core_right } {
  error "macros: the ray store does not fit east of the queue"
}
puts [format "macros: channel from the queue to the ray store %.3f um" [expr { $x - $queue_right }]]
set y [expr { ($strip_bottom + $strip_top - $store_height) / 2 }]
set y [expr { round($y / 0.27) * 0.27 }]
place_at [lindex $origins 0] $x $y MY
set x [expr { $x + $origin_width + $store_column }]
place_at [lindex $states 0] $x $y R0
set x [expr { $x + $state_width + $store_gap }]
place_at [lindex $states 1] $x $y MY
set x [expr { $x + $state_width + $store_column }]
place_at [lindex $origins 1] $x $y R0
