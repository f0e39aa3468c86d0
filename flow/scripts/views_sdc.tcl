# Hand-off constraints of one mode

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(RESULTS_DIR)/6_final.spef

# Read the mode's constraints on the routed tree, as sign-off does. The port budgets count from the
# register clock pin nearest the mean arrival at every loaded corner, which write_sdc then names as
# the reference pin, so the written file needs neither common.sdc nor sign-off's helper.
set mode $::env(VIEWS_MODE)
set ::clock_tree_built 1
source $::env(PROJECT_ROOT)/constraints/$::env(DESIGN_NAME)/$mode.sdc

# report the reference arrival of each clock
foreach clock [all_clocks] {
  foreach corner $::env(CORNERS) {
    puts [format "views: %s mean arrival of %s at the %s corner %.1f ps" $mode [get_name $clock] \
      $corner [mean_clock_arrival [get_name $clock] $corner]]
  }
}

set sdc $::env(VIEWS_OUT)/$::env(DESIGN_NAME)_$mode.sdc
write_sdc -no_timestamp $sdc
puts "views: $sdc written"
