# Per-pin slew and slack for the wire correlation

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env(CORRELATION_LIBS) {
  read_liberty $lib
}
read_db $::env(CORRELATION_ODB)
read_sdc $::env(CORRELATION_SDC)

# estimate from the guides, or read sign-off's extraction
if { $::env(CORRELATION_MODE) eq "estimate" } {
  source $::env(PLATFORM_DIR)/setRC.tcl
  if { $::env(CORRELATION_HOOK) ne "" } {
    source $::env(CORRELATION_HOOK)
  }
  set_propagated_clock [all_clocks]
  estimate_parasitics -global_routing -spef_file $::env(CORRELATION_OUT).spef
} else {
  set_propagated_clock [all_clocks]
  read_spef $::env(CORRELATION_SPEF)
}
report_parasitic_annotation

# write one line a pin
# Clock-gate dummy loads (clkload*) have outputs that the timer cannot query, so they are counted
# and left out.
set out [open $::env(CORRELATION_OUT).pins w]
set skipped 0
foreach pin [get_pins *] {
  set net [get_nets -quiet -of_objects $pin]
  if { $net eq "" } {
    continue
  }
  if { [catch { puts $out "[get_full_name $pin]\t[get_property $pin direction]\t[get_full_name $net]\t[get_property $pin slew_max]\t[get_property $pin slack_max]" }] } {
    incr skipped
  }
}
foreach port [get_ports *] {
  if { [catch { puts $out "[get_full_name $port]\tport_[get_property $port direction]\t[get_full_name $port]\t[get_property $port slew_max]\t[get_property $port slack_max]" }] } {
    incr skipped
  }
}
close $out
puts "timing_dump: $::env(CORRELATION_OUT).pins written, $skipped pins without slew"
report_worst_slack -max
report_tns
