# Partition views

# Views are written without the SDC's driving cells: write_timing_model would count the clock
# port's driver into every arc, and the top supplies the real drivers. Each corner is written in a
# session of its own, because with both corners loaded the fast view takes the slow clock-to-output.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage $::env(VIEW_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb

# drop the driving cells from the stage's SDC
set view_sdc $::env(OBJECTS_DIR)/${stage}_view.sdc
set source [open $::env(RESULTS_DIR)/$stage.sdc]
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

source $::env(PLATFORM_DIR)/setRC.tcl
if { $stage eq "3_place" } {
  # The placed partition has no clock tree, so its clock port drives every register directly.
  # Zero resistance and capacitance on the clock net stand for the ideal clock that the top also
  # assumes until the partitions have their trees.
  set_wire_rc -clock -resistance 0 -capacitance 0
  estimate_parasitics -placement
} elseif { $stage eq "6_final" } {
  # routed partition: its tree and the extracted wires
  set_propagated_clock [all_clocks]
  read_spef $::env(RESULTS_DIR)/$stage.spef
} else {
  # partition with its tree but not yet routed, so that the top can be placed while the partition
  # routes: pins no longer move, and the timing is estimated from placement
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

# write the timing view of the one corner loaded, then the LEF
foreach corner $::env(CORNERS) {
  write_timing_model -scene $corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
  puts "abstract: $::env(DESIGN_NAME)_$corner.lib written from $stage"
}
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
