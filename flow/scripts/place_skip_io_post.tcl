# Placement hook after the first global placement

# stitch scan chains by location
source $::env(FLOW_SCRIPTS)/scan_insert.tcl
scan_stitch
