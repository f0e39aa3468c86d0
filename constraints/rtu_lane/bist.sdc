# rtu_lane memory BIST mode

set clk_period 1066.7

# Hold scan_en low, as in functional mode.
set_case_analysis 0 [get_ports scan_en]

# Hold mbist_en high, so that the engine drives every collar and the functional SRAM inputs are cut off. Those are timed in func.
set_case_analysis 1 [get_ports mbist_en]

source [file join [file dirname [info script]] common.sdc]

# Scan inputs
# Before the chains are stitched the scan inputs drive nothing, and the cut below is left out.
set scan_loads [get_pins -quiet -of_objects [get_nets -quiet scan_in*]]
if { [llength $scan_loads] > 0 } {
  # Cut setup from the scan inputs, as in functional mode, because scan_en is held at 0 and no scan
  # flop captures SI. Their hold stays checked.
  set_false_path -setup -from [get_ports scan_in*]
}
