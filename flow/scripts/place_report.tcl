# Placement review

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
log_cmd estimate_parasitics -placement

set block [ord::get_db_block]
set report_file $::env(REPORTS_DIR)/3_place_review.rpt
set report [open $report_file w]

proc note { text } {
  upvar 1 report report
  puts $text
  puts $report $text
}

proc area_um2 { box } {
  return [expr { [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]] }]
}

# count cells and area by kind
set core_area [area_um2 [$block getCoreArea]]
set macro_area 0.0
set cell_area 0.0
set tap_area 0.0
set cells 0
set flops 0
set scan_flops 0
set vt_count [dict create L 0 R 0 SL 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]] }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
    continue
  }
  set name [$master getName]
  if { [string match TAPCELL* $name] } {
    set tap_area [expr { $tap_area + $area }]
    continue
  }
  set cell_area [expr { $cell_area + $area }]
  incr cells
  if { [regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt] } {
    dict incr vt_count $vt
  }
  if { [regexp {^(DFF|SDF)} $name] } {
    incr flops
  }
  if { [string match SDF* $name] } {
    incr scan_flops
  }
}
set free_area [expr { $core_area - $macro_area }]
note "design $::env(DESIGN_NAME), placed stage"
note [format "core %.1f um2, macros %.1f um2, standard cells %.1f um2, taps %.1f um2" \
  $core_area $macro_area $cell_area $tap_area]
note [format "utilization %.1f%% (cells and taps over core less macros)" \
  [expr { 100.0 * ($cell_area + $tap_area) / $free_area }]]
note "cells $cells, flops $flops, scan flops $scan_flops"
note [format "threshold mix: LVT %d, RVT %d, SLVT %d (SLVT %.1f%% of cells)" \
  [dict get $vt_count L] [dict get $vt_count R] [dict get $vt_count SL] \
  [expr { 100.0 * [dict get $vt_count SL] / max(1, $cells) }]]

# judge setup at the slow corner
# Clocks are ideal at this stage.
note ""
note "setup, slow corner"
note [format "wns %.1f ps, tns %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] \
  [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
note "hold, worst corner, before hold repair"
note [format "worst slack %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
  -format end -digits 1 > $::env(REPORTS_DIR)/3_place_worst_endpoints.rpt
report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew cap fanout input_pins} -digits 1 > $::env(REPORTS_DIR)/3_place_worst_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format end -digits 1 \
  > $::env(REPORTS_DIR)/3_place_hold_endpoints.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $::env(REPORTS_DIR)/3_place_design_rules.rpt

# estimate congestion with a trial global route
# The route is not saved. Overflow here means the placement needs spreading, not more repair.
source $::env(FASTROUTE_TCL)
set congestion_file $::env(REPORTS_DIR)/3_place_congestion.rpt
global_route -allow_congestion -verbose -congestion_iterations 10 -congestion_report_file $congestion_file
set overflow_cells 0
if { [file exists $congestion_file] } {
  set stream [open $congestion_file]
  set overflow_cells [regexp -all {violation type} [read $stream]]
  close $stream
}
note "congestion: $overflow_cells global-routing cells with overflow (trial route, not saved)"
close $report
