# Partition views from the placed database

# The placed partition has no clock tree, so its clock port drives every register directly. With the
# SDC's driving cell on that port, the timing model would carry several nanoseconds of clock latency.
# The views are therefore written with no driving cell on any port (the top supplies the real
# drivers) and with zero wire resistance and capacitance on the clock net, which stands for the ideal
# clock that the top also assumes until the partitions have their trees.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb

# drop the driving cells from the placed SDC
set view_sdc $::env(OBJECTS_DIR)/3_place_view.sdc
set source [open $::env(RESULTS_DIR)/3_place.sdc]
set target [open $view_sdc w]
set dropped 0
while { [gets $source line] >= 0 } {
  if { [string match "set_driving_cell *" $line] } {
    incr dropped
    continue
  }
  puts $target $line
}
close $source
close $target
puts "abstract: $dropped set_driving_cell lines left out of $view_sdc"
read_sdc $view_sdc

# ideal clock wires
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -resistance 0 -capacitance 0
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]

# write the timing view of the one corner loaded, then the LEF
foreach corner $::env(CORNERS) {
  write_timing_model -scene $corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
  puts "abstract: $::env(DESIGN_NAME)_$corner.lib written"
}
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
