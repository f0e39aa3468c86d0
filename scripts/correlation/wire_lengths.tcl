# Per-layer wire length of every signal net

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env(CORRELATION_LIBS) {
  read_liberty $lib
}
read_db $::env(CORRELATION_ODB)

# global routes come back from the guides with the estimate
set source -detailed_route
if { $::env(CORRELATION_MODE) eq "estimate" } {
  read_sdc $::env(CORRELATION_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -global_routing
  set source -global_route
}

set names {}
foreach net [[ord::get_db_block] getNets] {
  if { [$net getSigType] in {SIGNAL CLOCK} } {
    lappend names [$net getName]
  }
}
report_wire_length -net $names $source -verbose -file $::env(CORRELATION_OUT).csv
puts "wire_lengths: [llength $names] nets in $::env(CORRELATION_OUT).csv"
