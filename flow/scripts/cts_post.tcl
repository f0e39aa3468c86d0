# Clock tree hook after clock_tree_synthesis

# 1. Hang the memory macros' clock pins (taken off in cts_pre.tcl) on the register tree: each joins
#    the leaf net, driven by a clock buffer, whose buffer stands nearest to the macro's clock pin.
set block [ord::get_db_block]

set leaves {}
foreach inst [$block getInsts] {
  if { ![string match "clkbuf_*" [$inst getName]] } {
    continue
  }
  set output [$inst findITerm Y]
  if { $output eq "NULL" || [$output getNet] eq "NULL" } {
    continue
  }
  set net [$output getNet]
  # a leaf drives registers only, no further clock buffer
  set leaf 1
  foreach load [$net getITerms] {
    if { [$load isOutputSignal] } {
      continue
    }
    if { [string match "clkbuf_*" [[$load getInst] getName]] } {
      set leaf 0
      break
    }
  }
  if { $leaf } {
    lappend leaves [list $inst $net]
  }
}
puts "cts_post: [llength $leaves] leaf buffers"

foreach entry $::rtu_macro_clock_pins {
  lassign $entry inst_name pin port
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin]
  lassign [$iterm getAvgXY] found x y
  if { !$found } {
    set x [[$inst getBBox] xMin]
    set y [[$inst getBBox] yMin]
  }
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf buffer net
    # the leaf must come from the clock port that the pin had
    if { [rtu_clock_port $net] ne $port } {
      continue
    }
    lassign [$buffer getLocation] bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if { $best eq "" || $distance < $best_distance } {
      set best $net
      set best_distance $distance
    }
  }
  if { $best eq "" } {
    error "cts_post: no leaf buffer for $inst_name"
  }
  $iterm connect $best
  puts [format "cts_post: %s/%s on %s, %.1f um from its buffer" $inst_name $pin [$best getName] \
    [expr {$best_distance / double([$block getDefUnits])}]]
}

# 2. Source the flow SDC again now that the tree exists, so that the port budgets count from the
#    registers' mean clock arrival (signoff's sdc.tcl adds the reference pin), then repair.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_sdc $::env(RTU_FLOW_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
report_tns
report_wns
report_worst_slack -min

# 3. Connect the supplies of the hold and repair buffers added above.
global_connect
