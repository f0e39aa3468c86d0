# Release the port registers

# global_place_pre_top.tcl fixed them beside their pins for global placement. Legalization, timing
# repair and the clock tree may move them again.
set block [ord::get_db_block]
foreach name $::rtu_port_anchors {
  [$block findInst $name] setPlacementStatus PLACED
}
puts "global_place_post_top: [llength $::rtu_port_anchors] port registers released"
