# Flat timing of the hierarchy

set root [file normalize [file join [file dirname [info script]] ..]]
set levels {rtu_top rtu_lane rtu_queue}
set partitions {u_lane0 rtu_lane u_lane1 rtu_lane u_lane2 rtu_lane u_lane3 rtu_lane u_queue rtu_queue}
set corner_tags {slow SS fast FF}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {message} {
  puts "flat_timing: FAIL $message"
  exit 1
}

# find the views of each level
# FLAT_VIEWS=signoff reads what 'signoff run' wrote under its --out folder (FLAT_OUT_<level>, default
# build/signoff/<level>_eco, the run of the level's ECO round; FLAT_VARIANT=base drops the suffix),
# FLAT_VIEWS=flow the flow's 6_final.v and 6_final.spef of variant FLAT_VARIANT (default eco). FLAT_NETLIST_<level>
# and FLAT_SPEF_<level> name files directly, with CORNER in a SPEF path replaced by SS or FF.
proc view_files {level corner_tag} {
  global root
  set views [setting FLAT_VIEWS signoff]
  if {$views eq "signoff"} {
    set suffix [expr {[setting FLAT_VARIANT eco] eq "eco" ? "_eco" : ""}]
    set out [setting FLAT_OUT_$level [file join $root build signoff $level$suffix]]
    set netlist [file join $out layout final.v]
    set spef [file join $out parasitics CORNER.spef]
  } elseif {$views eq "flow"} {
    set results [file join $root build $level results asap7 $level [setting FLAT_VARIANT eco]]
    set netlist [file join $results 6_final.v]
    set spef [file join $results 6_final.spef]
  } else {
    fail "FLAT_VIEWS is '$views', not signoff or flow"
  }
  set netlist [setting FLAT_NETLIST_$level $netlist]
  set spef [string map [list CORNER $corner_tag] [setting FLAT_SPEF_$level $spef]]
  foreach file [list $netlist $spef] {
    if {![file readable $file]} {
      fail "$level: $file is missing"
    }
  }
  return [list $netlist $spef]
}

# Read the D_NETs of a SPEF file that pass the filter, as {name {conn caps resistors}}, with a name
# map resolved. A D_NET passes when a *CONN line matches the pattern.
proc spef_nets {path pattern} {
  set stream [open $path]
  set names {}
  set nets {}
  set section ""
  set units {}
  set keep 0
  while {[gets $stream text] >= 0} {
    set line [regexp -all -inline {\S+} $text]
    if {[string index $text 0] eq "*"} {
      set word [lindex $line 0]
      switch -- $word {
        *NAME_MAP { set section map; continue }
        *PORTS { set section ports; continue }
        *D_NET {
          set net [spef_name $names [lindex $line 1]]
          set conn {}
          set caps {}
          set resistors {}
          set keep 0
          set section conn
          continue
        }
        *CONN { set section conn; continue }
        *CAP { set section cap; continue }
        *RES { set section res; continue }
        *END {
          if {$keep} {
            dict set nets $net [list $conn $caps $resistors]
          }
          set section ""
          continue
        }
        *C_UNIT - *R_UNIT { dict set units $word [lrange $line 1 2]; continue }
        *P - *I {
          if {$section eq "conn"} {
            set entry [list $word [spef_name $names [lindex $line 1]] [lindex $line 2]]
            lappend conn $entry
            if {[regexp $pattern "$word [lindex $entry 1]"]} {
              set keep 1
            }
          }
          continue
        }
      }
      if {$section eq "map"} {
        dict set names $word [lindex $line 1]
      }
      continue
    }
    if {!$keep} {
      continue
    }
    if {$section eq "cap" && [llength $line] >= 3} {
      # A coupling capacitor counts to ground at this net's own node, as the timer counts it.
      set node [spef_name $names [lindex $line 1]]
      if {[llength $line] == 4 && ![own_node $conn $net $node]} {
        set other [spef_name $names [lindex $line 2]]
        if {[own_node $conn $net $other]} {
          set node $other
        }
      }
      lappend caps [list $node [lindex $line end]]
    } elseif {$section eq "res" && [llength $line] == 4} {
      lappend resistors [list [spef_name $names [lindex $line 1]] [spef_name $names [lindex $line 2]] [lindex $line 3]]
    }
  }
  close $stream
  return [list $units $nets]
}

proc own_node {conn net node} {
  if {[string first "$net:" $node] == 0} {
    return 1
  }
  foreach entry $conn {
    if {[lindex $entry 1] eq $node} {
      return 1
    }
  }
  return 0
}

proc spef_name {names token} {
  if {[regexp {^(\*\d+)(:.*)?$} $token -> index rest] && [dict exists $names $index]} {
    return "[dict get $names $index]$rest"
  }
  return $token
}

proc lookup {names key} {
  if {[dict exists $names $key]} {
    return [dict get $names $key]
  }
  return $key
}

proc unescaped {name} {
  return [string map {\\ ""} $name]
}

# Join each net that crosses a partition's edge into one D_NET under its top-level name.
# The timer keeps one parasitic network per top-level net, and a network only serves a driver and
# loads that it names, so the top's SPEF alone leaves the wire out for a driver inside a partition,
# and a partition's SPEF leaves out the top's wire.
proc write_stitched_spef {path top_spef partition_spefs} {
  global partitions
  lassign [spef_nets $top_spef {^\*I (u_lane[0-3]|u_queue):}] top_units top_nets
  set segments {}
  foreach {instance level} $partitions {
    if {![dict exists $segments $level]} {
      lassign [spef_nets [dict get $partition_spefs $level] {^\*P }] units nets
      dict set scales $level [list [unit_scale $units $top_units *C_UNIT] [unit_scale $units $top_units *R_UNIT]]

      # index each port net by its port
      set ports {}
      dict for {net body} $nets {
        foreach entry [lindex $body 0] {
          if {[lindex $entry 0] eq "*P"} {
            dict set ports [unescaped [lindex $entry 1]] [list $net [lindex $entry 1] $body]
          }
        }
      }
      dict set segments $level $ports
    }
  }

  set stream [open $path w]
  puts $stream "*SPEF \"ieee 1481-1999\"\n*DESIGN \"rtu_top\"\n*DATE \"\"\n*VENDOR \"\"\n*PROGRAM \"flat_timing.tcl\""
  puts $stream "*VERSION \"\"\n*DESIGN_FLOW \"NAME_SCOPE LOCAL\" \"PIN_CAP NONE\"\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER \[\]"
  puts $stream "*T_UNIT 1 PS\n*C_UNIT [dict get $top_units *C_UNIT]\n*R_UNIT [dict get $top_units *R_UNIT]\n*L_UNIT 1 HENRY\n"
  set stitched 0
  dict for {net body} $top_nets {
    lassign $body conn caps resistors
    set rename {}
    set junction 9000000
    set part 0
    set out_conn {}
    set out_caps {}
    set out_resistors {}

    # the top's own segment, with each partition pin as an inner node
    foreach entry $conn {
      lassign $entry kind pin direction
      if {$kind eq "*I" && [regexp {^(u_lane[0-3]|u_queue):(.*)$} $pin -> instance port]} {
        incr junction
        dict set rename $pin "$net:$junction"
        set level [dict get $partitions $instance]
        if {![dict exists $segments $level [unescaped $port]]} {
          continue
        }

        # the partition's segment under that pin, its nodes moved into the top's net
        incr part
        lassign [dict get $segments $level [unescaped $port]] inner_net port_node inner_body
        lassign $inner_body inner_conn inner_caps inner_resistors
        set inner_rename [dict create $port_node "$net:$junction"]
        foreach inner $inner_conn {
          lassign $inner inner_kind inner_pin inner_direction
          if {$inner_kind eq "*I"} {
            dict set inner_rename $inner_pin "$instance/$inner_pin"
            lappend out_conn "*I $instance/$inner_pin $inner_direction"
          }
        }
        set offset [expr {$part * 1000000}]
        lassign [dict get $scales $level] cap_scale resistor_scale
        foreach cap $inner_caps {
          lassign $cap node value
          lappend out_caps [list [stitched_node $inner_rename $inner_net $node $net $offset] [expr {$value * $cap_scale}]]
        }
        foreach resistor $inner_resistors {
          lassign $resistor from to value
          lappend out_resistors [list [stitched_node $inner_rename $inner_net $from $net $offset] \
            [stitched_node $inner_rename $inner_net $to $net $offset] [expr {$value * $resistor_scale}]]
        }
        continue
      }
      lappend out_conn "$kind $pin $direction"
    }
    foreach cap $caps {
      lassign $cap node value
      lappend out_caps [list [lookup $rename $node] $value]
    }
    foreach resistor $resistors {
      lassign $resistor from to value
      lappend out_resistors [list [lookup $rename $from] [lookup $rename $to] $value]
    }

    set total 0.0
    foreach cap $out_caps {
      set total [expr {$total + [lindex $cap 1]}]
    }
    puts $stream "*D_NET $net $total\n*CONN\n[join $out_conn \n]\n*CAP"
    set index 0
    foreach cap $out_caps {
      puts $stream "[incr index] [join $cap]"
    }
    puts $stream "*RES"
    set index 0
    foreach resistor $out_resistors {
      puts $stream "[incr index] [join $resistor]"
    }
    puts $stream "*END\n"
    incr stitched
  }
  close $stream
  return $stitched
}

# The factor that turns a value in one file's unit into the other's, such as 1000 from PF to FF.
proc unit_scale {units target_units key} {
  set values {}
  foreach side [list $units $target_units] {
    set text [expr {[dict exists $side $key] ? [join [dict get $side $key]] : ""}]
    if {![regexp {^([0-9.eE+-]+) (K|M|U|N|P|F)?(F|OHM)$} $text -> number prefix base]} {
      fail "the SPEF $key '$text' is not understood"
    }
    lappend values [expr {$number * [dict get {{} 1 K 1e3 M 1e-3 U 1e-6 N 1e-9 P 1e-12 F 1e-15} $prefix]}]
  }
  return [expr {[lindex $values 0] / [lindex $values 1]}]
}

# A partition's node: its port becomes the junction, its inner nodes are renumbered into the top's
# net, and its pins take the instance's path.
proc stitched_node {rename inner_net node net offset} {
  if {[dict exists $rename $node]} {
    return [dict get $rename $node]
  }
  if {[regexp {^(.*):(\d+)$} $node -> owner index] && $owner eq $inner_net} {
    return "$net:[expr {$offset + $index}]"
  }
  fail "node $node of the partition net $inner_net is neither a pin nor an inner node"
}

set modes [setting FLAT_MODES {func bist shift}]
set corners [setting FLAT_CORNERS {slow fast}]

if {![info exists ::env(FLAT_MODE)]} {
  set log_dir [file join [pwd] [setting FLAT_LOG_DIR [file join $root build flat_timing]]]
  set jobs [setting FLAT_JOBS 3]
  file mkdir $log_dir

  # check every file before the first session
  foreach corner $corners {
    if {![dict exists $corner_tags $corner]} {
      fail "corner '$corner' is neither slow nor fast"
    }
    foreach level $levels {
      lassign [view_files $level [dict get $corner_tags $corner]] netlist spef
      puts "flat_timing: $level $corner: $netlist, $spef"
    }
  }

  # join the nets that cross a partition's edge, once for each corner
  foreach corner $corners {
    set corner_tag [dict get $corner_tags $corner]
    set level_spefs {}
    foreach level $levels {
      dict set level_spefs $level [lindex [view_files $level $corner_tag] 1]
    }
    puts "flat_timing: $corner: joining the nets across the partitions' edges"
    flush stdout
    set stitched [write_stitched_spef [file join $log_dir stitched_$corner.spef] [dict get $level_spefs rtu_top] $level_spefs]
    puts "flat_timing: $corner: $stitched nets joined into [file join $log_dir stitched_$corner.spef]"
  }

  # run the sessions, FLAT_JOBS at a time
  # Each mode and corner gets a session of its own, because with several corners loaded the clock
  # latencies of one corner leak into the other.
  set sessions {}
  foreach mode $modes {
    foreach corner $corners {
      lappend sessions [list $mode $corner]
    }
  }
  set sta [info nameofexecutable]
  for {set first 0} {$first < [llength $sessions]} {incr first $jobs} {
    set running {}
    foreach session [lrange $sessions $first [expr {$first + $jobs - 1}]] {
      lassign $session mode corner
      set log [file join $log_dir ${mode}_$corner.log]
      set ::env(FLAT_MODE) $mode
      set ::env(FLAT_CORNER) $corner
      set ::env(FLAT_LOG_DIR_USED) $log_dir
      puts "flat_timing: $mode $corner started, log $log"
      flush stdout
      lappend running [list $mode $corner [open "|[list $sta -no_init -exit [info script]] >& [list $log]" w]]
    }
    foreach item $running {
      lassign $item mode corner channel
      catch {close $channel}
      puts "flat_timing: $mode $corner ended"
      flush stdout
    }
  }
  unset ::env(FLAT_MODE) ::env(FLAT_CORNER)

  # collect the figures
  set failed 0
  puts ""
  puts [format "%-6s %-5s %10s %12s %10s  %s" mode corner "WNS (ps)" "TNS (ps)" "hold (ps)" result]
  foreach session $sessions {
    lassign $session mode corner
    set log [file join $log_dir ${mode}_$corner.log]
    set text ""
    if {[file readable $log]} {
      set stream [open $log]
      set text [read $stream]
      close $stream
    }
    if {![regexp -line {^flat_timing: figures \S+ \S+ wns (\S+) tns (\S+) hold (\S+)$} $text -> wns tns hold]} {
      puts [format "%-6s %-5s %10s %12s %10s  %s" $mode $corner - - - "FAIL, no figures in $log"]
      set failed 1
      continue
    }
    set problems [regexp -all -line {^flat_timing: FAIL .*$} $text]

    # count SPEF lines whose net or pin is not in the netlist
    incr problems [regexp -all -line {\.spef line \d+, .*not found} $text]

    # count cells that became black boxes, other than taps, fillers and decaps, which have no Liberty
    foreach {line module} [regexp -all -inline -line {module (\S+) not found\. Creating black box} $text] {
      if {![regexp {^(TAPCELL|FILLER|DECAP)} $module]} {
        incr problems
      }
    }
    set result PASS
    if {$wns < 0 || $tns < 0 || $hold < 0 || $problems > 0} {
      set result FAIL
      set failed 1
    }
    if {$problems > 0} {
      append result ", $problems problems in $log"
    }
    puts [format "%-6s %-5s %10.1f %12.1f %10.1f  %s" $mode $corner $wns $tns $hold $result]
  }
  if {$failed} {
    puts "flat_timing: FAIL"
    exit 1
  }
  puts "flat_timing: PASS"
  exit 0
}

# time one mode at one corner
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set corner_tag [dict get $corner_tags $corner]
sta::set_thread_count [setting FLAT_THREADS 1]
set sdc [file join $root constraints rtu_top $mode.sdc]
if {![file readable $sdc]} {
  fail "$sdc is missing"
}

# read the cell and macro libraries of the corner
# The macros have a typical view alone, read at both corners.
puts "flat_timing: $mode $corner: reading Liberty"
set lib_dir [file join $::env(FLOW_HOME) platforms asap7 lib NLDM]
foreach vt {LVT RVT SLVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
    SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
    set file [file join $lib_dir asap7sc7p5t_[format $group $vt $corner_tag]]
    if {![file readable $file]} {
      fail "$file is missing"
    }
    read_liberty $file
  }
}
set macros {fakeram7_256x256 fakeram_256x128 fakeram7_256x32 fakeregfile_128x64 fakeram7_64x256 fakeregfile_64x64}
foreach macro $macros {
  read_liberty [file join $lib_dir $macro.lib]
}

# link the partitions' netlists under the top
foreach level $levels {
  lassign [view_files $level $corner_tag] netlist spef($level)
  puts "flat_timing: $mode $corner: reading $netlist"
  read_verilog $netlist
}
if {[catch {link_design rtu_top} message]} {
  fail "link: $message"
}
foreach {instance level} $partitions {
  set cell [get_cells -quiet $instance]
  if {[llength $cell] != 1 || [get_property $cell ref_name] ne $level} {
    fail "$instance is not an instance of $level in the top's netlist"
  }
  if {[get_property $cell is_hierarchical] != 1} {
    fail "$instance is a leaf cell, so $level's netlist was not linked under it"
  }
}
puts "flat_timing: $mode $corner: [llength [get_cells -hierarchical *]] instances linked"

# read the parasitics, the top's own and each partition's under its instance
puts "flat_timing: $mode $corner: reading $spef(rtu_top)"
read_spef $spef(rtu_top)
foreach {instance level} $partitions {
  puts "flat_timing: $mode $corner: reading $spef($level) under $instance"
  read_spef -path $instance $spef($level)
}
set stitched [file join $::env(FLAT_LOG_DIR_USED) stitched_$corner.spef]
if {![file readable $stitched]} {
  fail "$stitched is missing"
}
puts "flat_timing: $mode $corner: reading $stitched"
read_spef $stitched

# constrain the mode
# The SDC measures the registers' mean clock arrival for the port budgets, which needs the tree, so
# clocks are propagated unless FLAT_IDEAL_CLOCKS=1 (a layout before clock tree synthesis).
set ideal [setting FLAT_IDEAL_CLOCKS 0]
set ::clock_tree_built [expr {!$ideal}]
puts "flat_timing: $mode $corner: reading $sdc"
source $sdc
if {!$ideal} {
  set_propagated_clock [all_clocks]
}

# Read the top's parasitics again, because the SDC's set_load on the ports is timed wrongly until then.
read_spef $spef(rtu_top)
read_spef $stitched

# Derate the partitions' SRAMs as their own SDCs do, because the top's SDC names only its own macros.
set partition_srams [get_lib_cells {*/fakeram7_256x32 */fakeregfile_128x64 */fakeram7_64x256 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $partition_srams
set_timing_derate -late 1.10 -cell_delay $partition_srams

# check that every loaded net carries parasitics
with_output_to_variable annotation {
  report_parasitic_annotation -report_unannotated
}
if {![regexp {Found (\d+) unannotated drivers\.\n(.*?)Found (\d+) partially unannotated drivers} $annotation -> count names partial]} {
  fail "report_parasitic_annotation gave no count of unannotated drivers"
}

# A driver that drives nothing has no net in the SPEF, which is no fault. Such are unused input
# ports and the dummy loads of the clock tree.
set unannotated 0
foreach name [split [string trim $names] "\n"] {
  set name [string trim $name]
  if {$name eq ""} {
    continue
  }
  if {[llength [get_ports -quiet $name]] == 1} {
    set net [get_nets -quiet $name]
    set driver 0
  } else {
    set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
    set driver 1
  }
  if {[llength $net] == 0 || [llength [get_pins -quiet -of_objects $net]] <= $driver} {
    puts "flat_timing: $name drives nothing"
    continue
  }
  puts "flat_timing: FAIL $name has no parasitics"
  incr unannotated
}

puts "flat_timing: $mode $corner: $count drivers without parasitics, $unannotated of them loaded; $partial partially annotated"
if {$partial > 0} {
  puts "flat_timing: FAIL $partial drivers have parasitics that leave out some of their loads"
}

# report the worst paths and the figures
puts "flat_timing: $mode $corner: timing"
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1
set wns [worst_slack -max]
set tns [total_negative_slack -max]
set hold [worst_slack -min]
puts [format "flat_timing: figures %s %s wns %.1f tns %.1f hold %.1f" $mode $corner $wns $tns $hold]
