# rtu_top functional mode

set clk_period 1066.7

# Hold scan_en low, so that every scan flop captures its functional input.
set_case_analysis 0 [get_ports scan_en]

# Hold mbist_en low, so that every collar passes functional SRAM accesses. The BIST paths are timed in bist.
set_case_analysis 0 [get_ports mbist_en]

source [file join [file dirname [info script]] common.sdc]

# Scan inputs
# Before the chains are stitched the scan inputs drive nothing, and the cut below is left out.
set scan_loads [get_pins -quiet -of_objects [get_nets -quiet scan_in*]]
if { [llength $scan_loads] > 0 } {
  # Cut setup from the scan inputs, because scan_en is held at 0 and no scan flop captures SI. The
  # library gives SI a setup arc without an SE condition, so case analysis alone leaves these paths
  # timed. Their hold stays checked.
  set_false_path -setup -from [get_ports scan_in*]
}
