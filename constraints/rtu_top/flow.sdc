# rtu_top constraints for the flow

set clk_period 1066.7

# Leave scan_en and mbist_en free, so that repair sees the shift and BIST paths as well as the functional ones. Sign-off holds them per mode.

# Read the shared part from the checkout, because the flow reads a copy of this file in its results folder.
set constraints_root [expr {[info exists ::env(PROJECT_ROOT)] ? $::env(PROJECT_ROOT) : [pwd]}]
source [file join $constraints_root constraints rtu_top common.sdc]

# Give scan_en no outside delay in the flow. It switches only between scan shift and capture, with
# test-clock periods between, and sign-off holds it constant in each mode, so the switch is timed in no
# mode and its buffer tree must not be repaired against the functional period.
set_input_delay {*}$core_clock -max 0 [get_ports scan_en]

# Give mbist_en no outside delay either: it is a static mode pin that changes only during reset,
# and sign-off holds it constant in every mode.
set_input_delay {*}$core_clock -max 0 [get_ports mbist_en]

# Cut both mode pins from every path in the flow. Each reaches its loads from the die edge with no
# register, so repair can only spend buffers on paths that no sign-off mode times, as each mode holds
# both pins constant by case analysis.
set_false_path -from [get_ports {scan_en mbist_en}]
