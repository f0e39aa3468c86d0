# Router markers that a fresh check of the final wires confirms
#
# detailed_route's -output_drc report lists the markers of its last iteration. A retry after
# DRT-1231 starts with the markers of the attempt that stopped and keeps them although the wires that
# made them were ripped up: the lane's second attempt began at the 194 markers that the first had
# when it stopped and ended at 194, the top's began and ended at 158. So each marker's area, 1 um
# round it, is checked again on the final wires by the router's own checker (drt::check_drc -box),
# and only what that finds is counted. A check of the whole block is not used: on the lane it held
# over 26 GB after four minutes. tests/checks/run_router_markers.sh gives the clean and the failing
# inputs.

# the marker boxes of a router report, in database units, 1 um larger on each side
proc router_marker_boxes { report_file } {
  if { ![file readable $report_file] } {
    error "router markers: report $report_file is missing"
  }
  set report [open $report_file]
  set text [read $report]
  close $report
  set count [regexp -all -line {^\s*violation type:} $text]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set boxes {}
  foreach {match x1 y1 x2 y2} [regexp -all -inline \
      {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
    lappend boxes [list [expr { round(($x1 - 1) * $dbu) }] [expr { round(($y1 - 1) * $dbu) }] \
      [expr { round(($x2 + 1) * $dbu) }] [expr { round(($y2 + 1) * $dbu) }]]
  }
  if { [llength $boxes] != $count } {
    error "router markers: $count markers but [llength $boxes] boxes read from $report_file"
  }
  return $boxes
}

# boxes that overlap are joined until none do, so that each area is checked once
proc join_boxes { boxes } {
  set joined $boxes
  set changed 1
  while { $changed } {
    set changed 0
    set result {}
    foreach box $joined {
      lassign $box x1 y1 x2 y2
      set merged 0
      for { set i 0 } { $i < [llength $result] } { incr i } {
        lassign [lindex $result $i] a1 b1 a2 b2
        if { $x1 <= $a2 && $x2 >= $a1 && $y1 <= $b2 && $y2 >= $b1 } {
          lset result $i [list [expr { min($x1, $a1) }] [expr { min($y1, $b1) }] \
            [expr { max($x2, $a2) }] [expr { max($y2, $b2) }]]
          set merged 1
          set changed 1
          break
        }
      }
      if { !$merged } {
        lappend result $box
      }
    }
    set joined $result
  }
  return $joined
}

# the number of violations that the checker finds in the markers' areas; they are listed in
# check_file, which is written even when there is nothing to list
proc confirmed_violations { report_file check_file work_dir } {
  set boxes [router_marker_boxes $report_file]
  set areas [join_boxes $boxes]
  set confirmed 0
  set all [open $check_file w]
  foreach box $areas {
    set part $work_dir/router_markers_box.rpt
    file delete -force $part
    drt::check_drc -box $box -output_file $part
    if { ![file exists $part] } {
      close $all
      error "router markers: the check of area $box wrote no report"
    }
    set report [open $part]
    set text [read $report]
    close $report
    incr confirmed [regexp -all -line {^\s*violation type:} $text]
    puts -nonewline $all $text
  }
  close $all
  puts "router markers: [llength $boxes] in the router's report, [llength $areas] areas checked\
    again, $confirmed violations found on the final wires"
  return $confirmed
}
