# M7 blockage along the vertical edges of each partition

# The partitions' abstracts obstruct M1 to M6 over their whole area and leave M7 free above them,
# so the top routes across them on M7 and M8. A via from M7 down to M6 can never land inside a
# partition, yet the fifth pass's top route (and its ECO round, on the same guides) ended both times
# with two shorts on M6 at the queue's east edge: net request_free[6] ran up the M7 track 0.164 um
# inside the queue and came down to M6 there, onto the queue's obstruction and its M6 VDD pin
# (runs/pass6_top_shorts.rst). M7 runs vertically, so a strip along a partition's east or west edge
# blocks no route across the partition; in the fifth-pass top only that one net had M7 wire within
# 1 um inside such an edge. The strip is PARTITION_EDGE_KEEPOUT um wide. The partitions must be
# placed first: strips made at the floorplan stood where the unplaced partitions were (at the die's
# origin), so every M7 blockage that is not a strip of a placed partition is removed, and the global
# route and a later ECO round can both call this.
proc partition_edge_blockages {} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer M7]
  set below [[ord::get_db_tech] findLayer M6]
  set width [ord::microns_to_dbu $::env(PARTITION_EDGE_KEEPOUT)]
  set added 0
  set wanted {}
  foreach inst [$block getInsts] {
    # partitions only: the SRAM macros leave M5 and M6 open
    set master [$inst getMaster]
    if { ![$master isBlock] } {
      continue
    }
    set obstructs_m6 0
    foreach obstruction [$master getObstructions] {
      if { [$obstruction getTechLayer] eq $below } {
        set obstructs_m6 1
      }
    }
    if { !$obstructs_m6 } {
      continue
    }
    set box [$inst getBBox]
    set strips [list \
      [list [$box xMin] [$box yMin] [expr { [$box xMin] + $width }] [$box yMax]] \
      [list [expr { [$box xMax] - $width }] [$box yMin] [$box xMax] [$box yMax]]]
    lappend wanted {*}$strips
  }

  # remove stale strips, then add the missing ones
  set kept {}
  set removed 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if { [$box getTechLayer] ne $layer } {
      continue
    }
    set strip [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if { $strip in $wanted && $strip ni $kept } {
      lappend kept $strip
    } else {
      odb::dbObstruction_destroy $obstruction
      incr removed
    }
  }
  foreach strip $wanted {
    if { $strip ni $kept } {
      odb::dbObstruction_create $block $layer {*}$strip
      incr added
    }
  }
  puts "partition_edge_blockages: $added M7 strips of $::env(PARTITION_EDGE_KEEPOUT) um added,\
    $removed removed, [llength $kept] kept"
}

partition_edge_blockages
