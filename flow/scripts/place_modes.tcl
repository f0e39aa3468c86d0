# Placed timing in one sign-off mode

# The flow SDC leaves scan_en and mbist_en free, so its worst paths can be test paths. This reads
# the placed database with one mode's own constraints instead.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
set mode_sdc $::env(PROJECT_ROOT)/constraints/$::env(DESIGN_NAME)/$::env(PLACE_MODE).sdc
read_sdc $mode_sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set report_file $::env(REPORTS_DIR)/3_place_$::env(PLACE_MODE).rpt
set report [open $report_file w]
puts $report "mode $::env(PLACE_MODE), constraints $mode_sdc"
puts $report [format "setup at the slow corner: wns %.1f ps, tns %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
close $report
report_checks -path_delay max -corner slow -group_path_count 20 -format end -digits 1 >> $report_file
report_checks -path_delay max -corner slow -group_path_count 3 -fields {fanout cap slew} -digits 1 \
  >> $report_file
puts "place_modes: [exec head -2 $report_file]"
