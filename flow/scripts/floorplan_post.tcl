# Floorplan hook

# swap flops for scan
source $::env(FLOW_SCRIPTS)/scan_insert.tcl
scan_swap
