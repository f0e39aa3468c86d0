# Partition-output probe, flat session: scripts/flat_timing.tcl's session for func at the slow corner
# PROBE_OUT=folder FLAT_MODE=func FLAT_CORNER=slow FLAT_LOG_DIR_USED=build/flat_timing \
#   sta -no_init -exit runs/pass10_probe/flat.tcl   (after view.tcl, whose pin lists it reads)
source [file join [file dirname [info script]] .. .. scripts flat_timing.tcl]
source [file join [file dirname [info script]] common.tcl]
dump [file join $out flat_func.txt]
report_checks -path_delay max -digits 1 -format full_clock_expanded -to scan_out[57] -fields {slew cap input}
