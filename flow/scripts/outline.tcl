# Outline from the scan netlist

# The routed design must land at the specification's utilization: standard cells and taps over the
# core area less the macros. Growth from the scan netlist to routing covers the clock tree and timing
# repair, plus hold buffers at the macro inputs, which need about five buffers each.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 2_1_floorplan.odb 2_1_floorplan.sdc

set target_utilization 0.56
set repair_growth 0.15
set hold_buffers_per_pin 5
set tap_pitch 25.0
set row_height 0.27

set db [ord::get_db]
set block [ord::get_db_block]
set hold_master [$db findMaster [lindex $::env(HOLD_BUF_CELL) 0]]
set tap_master [$db findMaster $::env(TAP_CELL_NAME)]

proc master_area { master } {
  return [expr { [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]] }]
}

proc is_constant { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]] } {
      return 1
    }
  }
  return 0
}

# measure the scan netlist
set cell_area 0.0
set macro_area 0.0
set flops 0
set scan_flops 0
set cells 0
set macro_inputs 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + [master_area $master] }]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { [$iterm isInputSignal] && $net != "NULL" && ![is_constant $net]
        && [[$iterm getMTerm] getSigType] != "CLOCK" } {
        incr macro_inputs
      }
    }
    continue
  }
  set cell_area [expr { $cell_area + [master_area $master] }]
  incr cells
  if { [regexp {^(DFF|SDF)} [$master getName]] } {
    incr flops
  }
  if { [string match SDF* [$master getName]] } {
    incr scan_flops
  }
}

# project the routed area
set repair_area [expr { $repair_growth * $cell_area }]
set hold_area [expr { $hold_buffers_per_pin * $macro_inputs * [master_area $hold_master] }]
set routed_cells [expr { $cell_area + $repair_area + $hold_area }]

# size the free area, taps included
# Taps come every 25 um in each row, with one at each row end.
set core [$block getCoreArea]
set width [ord::dbu_to_microns [$core dx]]
set height [ord::dbu_to_microns [$core dy]]
set rows [expr { $height / $row_height }]
set tap_area [expr { $rows * (2 + $width / $tap_pitch) * [master_area $tap_master] }]
set free_needed [expr { ($routed_cells + $tap_area) / $target_utilization }]
set core_needed [expr { $free_needed + $macro_area }]
set core_now [expr { $width * $height }]

puts "outline: design $::env(DESIGN_NAME)"
puts [format "outline: scan netlist %d cells, %d flops (%d scan), %.1f um2" $cells $flops $scan_flops $cell_area]
puts [format "outline: tree and repair growth %.0f%%, %.1f um2" [expr { 100 * $repair_growth }] $repair_area]
puts [format "outline: hold buffers %d x %d macro inputs x %.4f um2, %.1f um2" \
  $hold_buffers_per_pin $macro_inputs [master_area $hold_master] $hold_area]
puts [format "outline: taps %.1f um2 (%.0f rows)" $tap_area $rows]
puts [format "outline: projected cells and taps %.1f um2" [expr { $routed_cells + $tap_area }]]
puts [format "outline: macros %.1f um2" $macro_area]
puts [format "outline: core needed %.1f um2 at %.0f%%, free area %.1f um2" \
  $core_needed [expr { 100 * $target_utilization }] $free_needed]
puts [format "outline: present core %.3f x %.3f um = %.1f um2, projected utilization %.1f%%" \
  $width $height $core_now [expr { 100 * ($routed_cells + $tap_area) / ($core_now - $macro_area) }]]
