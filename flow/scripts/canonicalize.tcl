# Synthesis hook after elaboration

# list synchronizers for scan insertion
source $::env(FLOW_SCRIPTS)/sync_cells.tcl

# Strip the parameters that slang leaves on black-box instances (the partitions at the top level),
# because the netlist reader of OpenROAD rejects a parameterised instance of a LEF macro.
if { [info exists ::env(SYNTH_BLACKBOXES)] } {
  foreach module $::env(SYNTH_BLACKBOXES) {
    set cell_dump [tee -q -s result.string dump t:$module]
    foreach {match name} [regexp -all -inline -line {^\s*parameter\s+\\(\S+)} $cell_dump] {
      setparam -unset $name t:$module
    }
    puts "canonicalize: parameters removed from $module instances"
  }
}
