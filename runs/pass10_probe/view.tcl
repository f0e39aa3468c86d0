# Partition-output probe, session with the partitions' views, as the top's sign-off loads them
# PROBE_OUT=folder PROBE_TOP=build/signoff/rtu_top_eco sta -no_init -exit runs/pass10_probe/view.tcl
source [file join [file dirname [info script]] common.tcl]
libs SS
read_liberty $root/build/rtu_lane/results/asap7/rtu_lane/eco/rtu_lane_slow.lib
read_liberty $root/build/rtu_queue/results/asap7/rtu_queue/eco/rtu_queue_slow.lib
set top $::env(PROBE_TOP)
read_verilog $top/layout/final.v
link_design rtu_top
read_spef $top/parasitics/SS.spef
set ::clock_tree_built 1
source $root/constraints/rtu_top/func.sdc
set_propagated_clock [all_clocks]
read_spef $top/parasitics/SS.spef
puts "probe: worst setup [worst_slack -max]"

# the top's pins on each partition port's net
foreach inst {u_lane0 u_lane1 u_lane2 u_lane3 u_queue} {
  set stream [open [file join $out pins_$inst.txt] w]
  foreach pin [get_pins $inst/*] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    set others {}
    foreach p [get_pins -quiet -of_objects $net] {
      set name [get_full_name $p]
      if {$name eq [get_full_name $pin] || [string match "u_lane*" $name] || [string match "u_queue/*" $name]} continue
      lappend others $name
    }
    foreach p [get_ports -quiet -of_objects $net] { lappend others [get_full_name $p] }
    puts $stream [list [get_property $pin lib_pin_name] [get_property $pin direction] $others]
  }
  close $stream
}
dump [file join $out view_func.txt]
report_checks -path_delay max -digits 1 -format full_clock_expanded -to scan_out[57] -fields {slew cap input}
