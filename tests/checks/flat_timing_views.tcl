# Placed views of one level for the flat timing cases

# Write LEVEL's placed netlist and the parasitics that OpenROAD estimates from placement to OUT.
set level $::env(LEVEL)
set results build/$level/results/asap7/$level/base
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_SS_nldm_2*.lib*]] {
  read_liberty $lib
}
foreach macro {fakeram7_256x256 fakeram_256x128 fakeram7_256x32 fakeregfile_128x64 fakeram7_64x256 fakeregfile_64x64} {
  read_liberty $lib_dir/$macro.lib
}
if {$level eq "rtu_top"} {
  read_liberty build/rtu_lane/results/asap7/rtu_lane/base/rtu_lane_slow.lib
  read_liberty build/rtu_queue/results/asap7/rtu_queue/base/rtu_queue_slow.lib
}
read_db $results/3_place.odb
write_verilog $::env(OUT)/$level.v

# estimate the parasitics from placement
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement -spef_file $::env(OUT)/$level.spef
puts "flat_timing_views: $level written to $::env(OUT)"
