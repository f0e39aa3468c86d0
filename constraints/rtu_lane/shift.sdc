# rtu_lane scan shift mode

set clk_period 10000

# Hold scan_en high, so that the chains shift.
set_case_analysis 1 [get_ports scan_en]

# Hold mbist_en low, as in functional mode. The collar selects stay static while the chains shift.
set_case_analysis 0 [get_ports mbist_en]

source [file join [file dirname [info script]] common.sdc]
