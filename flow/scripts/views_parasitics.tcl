# Hand-off parasitics

set corners {SS TT FF}
set database $::env(RESULTS_DIR)/6_final.odb
set run $::env(VIEWS_SIGNOFF)
set prefix $::env(VIEWS_OUT)/$::env(DESIGN_NAME)

# find the database that sign-off's extraction read
set judged ""
if { [file readable $run/parasitics/SS.tcl] } {
  set stream [open $run/parasitics/SS.tcl]
  regexp -line {^set ::so::odb "(.*)"$} [read $stream] -> judged
  close $stream
}

# Take sign-off's files only when its extraction read this very database and came after it.
set reuse [expr { $judged ne "" && [file exists $judged] && ![catch { exec cmp -s $judged $database }] }]
foreach corner $corners {
  set spef $run/parasitics/$corner.spef
  if { $reuse && !([file exists $spef] && [file size $spef] > 0 && [file mtime $spef] >= [file mtime $judged]) } {
    set reuse 0
  }
}

set note [open $::env(VIEWS_PARASITICS_NOTE) w]
if { $reuse } {
  foreach corner $corners {
    file copy -force $run/parasitics/$corner.spef ${prefix}_$corner.spef
  }
  puts "views: parasitics copied from $run/parasitics, which sign-off extracted from $judged"
  puts $note "copied from [file tail $run]"
} else {
  puts "views: no extraction of sign-off's in $run matches $database, so it is extracted here"
  source $::env(SCRIPTS_DIR)/util.tcl
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $database

  # Set the kit's cut resistances before extracting with its rules, as sign-off does. set_layer_rc
  # needs the Liberty's units, and it stores the via values in the database, which the extractor
  # reads. The kit has one set of rules, so one extraction stands for every corner.
  source $::env(PLATFORM_DIR)/setRC.tcl
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef ${prefix}_SS.spef
  foreach corner {TT FF} {
    file copy -force ${prefix}_SS.spef ${prefix}_$corner.spef
  }
  puts "views: parasitics extracted to ${prefix}_SS.spef"
  puts $note "extracted by views_parasitics.tcl"
}
close $note
