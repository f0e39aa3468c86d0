# Clock insertion delay and skew of a routed level
#
# Reads the level's 6_final.odb with the flow's own extraction (6_final.spef) and the sign-off
# func mode, and reports for each clock the clock arrival at the registers'
# clock pins (min, mean, max, and skew as max less min), at the macros' clock pins, and at the
# partitions' clock pins (top only). Arrivals are late rising arrivals from the clock's source
# port, at the one corner loaded (CORNERS), since with several loaded a pin's arrival is the
# latest of them. The report goes to REPORTS_DIR/clock_report_CORNER.rpt; a level without a register on a clock,
# or a pin without an arrival, stops the script with an error.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
if { [llength $::env(CORNERS)] != 1 } {
  error "clock_report: load one corner (CORNERS)"
}
set corner $::env(CORNERS)
read_spef $::env(RESULTS_DIR)/6_final.spef
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/$::env(DESIGN_NAME)/func.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/clock_report_$corner.rpt w]
proc out { text } {
  puts "clock_report: $text"
  puts $::report $text
}
out "level $::env(DESIGN_NAME), $::env(RESULTS_DIR)/6_final.odb, flow extraction, mode func"
out [format "%-8s %-6s %-10s %6s %8s %8s %8s %8s" clock corner sinks count min mean max skew]

# clock pins by kind and clock
set sinks [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [regexp {^(DFF|SDF|ICG|DLL|DHL)} [$master getName]] } {
    set kind registers
  } elseif { [$master isBlock] } {
    set kind [expr { [string match fake* [$master getName]] ? "macros" : "partitions" }]
  } else {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { ![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK" } {
      continue
    }
    set mterm_name [[$iterm getMTerm] getName]
    if { $kind eq "registers" && $mterm_name ne "CLK" } {
      continue
    }
    if { $kind ne "registers" && ![regexp {^(clk|csr_clk|clk_i)$} $mterm_name] } {
      continue
    }
    set pin [get_pins -quiet [$inst getName]/$mterm_name]
    if { $pin eq "" } {
      continue
    }
    set clocks [get_property $pin clocks]
    if { [llength $clocks] == 0 } {
      continue
    }
    foreach clock $clocks {
      dict lappend sinks [list [get_name $clock] $kind] $pin
    }
  }
}
if { [dict size $sinks] == 0 } {
  error "clock_report: no clock pin found"
}

foreach key [lsort [dict keys $sinks]] {
  lassign $key clock kind
  set pins [dict get $sinks $key]
  set values {}
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if { $arrival eq "" } {
      error "clock_report: no arrival at [get_full_name $pin]"
    }
    lappend values $arrival
  }
  set values [lsort -real $values]
  set count [llength $values]
  set mean [expr { [tcl::mathop::+ {*}$values] / $count }]
  out [format "%-8s %-6s %-10s %6d %8.1f %8.1f %8.1f %8.1f" $clock $corner $kind $count \
    [lindex $values 0] $mean [lindex $values end] [expr { [lindex $values end] - [lindex $values 0] }]]
}
close $report
