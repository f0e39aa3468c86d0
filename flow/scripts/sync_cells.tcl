# Synchronizer instance list

# List every rtu_sync and rtu_reset_sync instance by its hierarchical path, so that scan insertion
# can keep their first stages off the chains. slang names each elaborated module after its instance path.
set sync_file [open $::env(RESULTS_DIR)/sync_cells.txt w]
set top $::env(DESIGN_NAME)
set count 0
foreach module [split [string trim [tee -q -s result.string select -list rtu_sync* rtu_reset_sync*]] "\n"] {
  set module [string trim $module]
  if { $module == "" || [string first / $module] >= 0 } {
    continue
  }
  if { [regexp {^[^$]+\$(.*)$} $module -> path] } {
    regsub "^[string map {. \\.} $top]\\." $path "" path
    puts $sync_file $path
    incr count
  } else {
    foreach cell [split [string trim [tee -q -s result.string select -list t:$module]] "\n"] {
      puts $sync_file [lindex [split $cell /] end]
      incr count
    }
  }
}
close $sync_file
puts "sync_cells: $count synchronizer instances listed"
