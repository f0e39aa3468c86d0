# ECO round on a routed database

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(ECO_DATABASE)
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)
set_thread_count $::env(NUM_CORES)
source $::env(PLATFORM_DIR)/setRC.tcl

set report_file $::env(REPORTS_DIR)/6_eco.rpt
set report [open $report_file w]

proc note { text } {
  puts "eco: $text"
  puts $::report $text
  flush $::report
}

note "design $::env(DESIGN_NAME), from $::env(ECO_DATABASE)"

# read parasitics
# Sign-off's extraction gives one file per corner (SS, FF, TT). Without it, wires are estimated
# from the global route stored in the database, which read the queue's hold about 10 ps better
# than extraction did.
set spef_names {slow SS fast FF typ TT}
if { [env_var_exists_and_non_empty ECO_SPEF] } {
  foreach corner $::env(CORNERS) {
    log_cmd read_spef -corner $corner $::env(ECO_SPEF)/[dict get $spef_names $corner].spef
  }
  note "parasitics: extracted, from $::env(ECO_SPEF)"
} else {
  log_cmd estimate_parasitics -global_routing
  note "parasitics: estimated from the stored global route"
}

# read the constraints of one mode
# The sign-off modes differ only in period and case analysis, so each read replaces the one
# before. The flow SDC sets no case analysis and must not follow a mode.
set ::clock_tree_built 1
set modes $::env(ECO_MODES)
if { "flow" in $modes && [llength $modes] > 1 } {
  error "ECO_MODES: flow cannot be mixed with the sign-off modes"
}
# With ECO_PARTITION_DERATE, the cell delays of the partitions' instances (masters named in
# ECO_PARTITION_MASTERS) get that late derate in place of the SDC's, so that the round repairs paths
# through the partitions' outputs with room for their Liberty views. A view lumps the wire behind
# each output pin into the pin: on the ninth-pass top, lane 3's scan_out[2] drives 38 fF and 4.8 kOhm
# of the lane's own wire, and the view read the path to scan_out[57] 51.3 ps better than flat
# timing, on a clock-to-output arc of 505 ps (runs/pass10.rst). The setting is the round's alone:
# sign-off reads the SDC's derates.
set partition_derate [expr { [env_var_exists_and_non_empty ECO_PARTITION_DERATE] ? \
  $::env(ECO_PARTITION_DERATE) : "" }]
set partition_cells {}
if { $partition_derate ne "" } {
  foreach master $::env(ECO_PARTITION_MASTERS) {
    foreach cell [get_cells -quiet -filter "ref_name == $master" *] {
      lappend partition_cells $cell
    }
  }
  if { [llength $partition_cells] == 0 } {
    error "eco: ECO_PARTITION_DERATE is set, but no instance of $::env(ECO_PARTITION_MASTERS) is found"
  }
  note "partitions: late cell-delay derate $partition_derate on [llength $partition_cells] instances"
}
proc read_mode { mode } {
  if { $mode eq "flow" } {
    read_sdc $::env(SDC_FILE)
  } else {
    read_sdc $::env(PROJECT_ROOT)/constraints/$::env(DESIGN_NAME)/$mode.sdc
  }
  if { $::partition_derate ne "" } {
    set_timing_derate -late -cell_delay $::partition_derate $::partition_cells
  }
}

# report worst slack and limit misses of every mode at every corner
proc report_modes { stage } {
  foreach mode $::modes {
    read_mode $mode
    foreach scene [get_scenes] {
      note [format "%-7s %-6s %-5s setup %8.2f ps, hold %7.2f ps" $stage $mode $scene \
        [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
        [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
    }
    # Fanout is left out: sta::max_fanout_violation_count crashes in this OpenSTA.
    note [format "%-7s %-6s slew misses %d, capacitance misses %d" $stage $mode \
      [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  }
}

report_modes before

# record cells and connections before the edits
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] \
    [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
proc net_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $pins]
}
set start_nets [dict create]
foreach net [$block getNets] {
  if { ![$net isSpecial] } {
    dict set start_nets [$net getName] [net_pins $net]
  }
}

# start the incremental global route ahead of the round's edits, with ECO_INCREMENTAL_FIRST=1
# A net that the round makes before the incremental route starts, and that no later step moves or
# changes, gets no guide, and the detailed router leaves it without wires. The ninth-pass top's round
# left two wire-split nets so, whose buffers legalization did not move (runs/pass9.rst).
set incremental_first [expr { [env_var_exists_and_non_empty ECO_INCREMENTAL_FIRST] \
  && $::env(ECO_INCREMENTAL_FIRST) }]
if { $incremental_first } {
  log_cmd global_route -start_incremental
}

# move clock pins off slow leaf wires
# The router can reach a register's clock pin by a long detour round a macro, and its clock edge is
# then slow at every corner (sign-off holds clock pins to 60 ps at the typical corner). Such a pin
# moves to the nearest other leaf buffer of its clock, and both leaf nets are routed again.
# With ECO_CLOCK_BRANCH, a register that the clock tree hung on a branch net above the leaves moves
# the same way, since the branch wire is long and its edge slow.
set clock_slew_limit $::env(ECO_CLOCK_SLEW)
set clock_branch [expr { [info exists ::env(ECO_CLOCK_BRANCH)] && $::env(ECO_CLOCK_BRANCH) == 1 }]
read_mode [lindex $modes 0]
set leaf_buffers {}
foreach inst [$block getInsts] {
  if { [string match clkbuf_leaf_* [$inst getName]] } {
    lappend leaf_buffers $inst
  }
}
set clock_moves 0
foreach inst [$block getInsts] {
  if { ![regexp {^(DFF|SDF)} [[$inst getMaster] getName]] } {
    continue
  }
  set iterm [$inst findITerm CLK]
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    continue
  }
  if { ![regexp {^clknet_leaf_[0-9]+_(.*)$} [$net getName] -> clock_name] && \
       !($clock_branch && [regexp {^clknet_[0-9]+_[0-9]+_[0-9]+_(.*)$} [$net getName] -> clock_name]) } {
    continue
  }
  set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "lib_pin_name == CLK"]
  set slew [get_property $pin slew_min_rise]
  if { $slew <= $clock_slew_limit } {
    continue
  }
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 0
  foreach buffer $leaf_buffers {
    set output [$buffer findITerm Y]
    set leaf_net [$output getNet]
    if { $leaf_net eq "NULL" || $leaf_net eq $net || ![string match "clknet_leaf_*_$clock_name" [$leaf_net getName]] } {
      continue
    }
    lassign [$buffer getLocation] bx by
    set distance [expr { abs($bx - $x) + abs($by - $y) }]
    if { $best eq "" || $distance < $best_distance } {
      set best $leaf_net
      set best_distance $distance
    }
  }
  if { $best eq "" } {
    continue
  }
  note [format "clock pin %s/CLK at %.1f ps moved from %s to %s, %.1f um away" [$inst getName] $slew \
    [$net getName] [$best getName] [ord::dbu_to_microns $best_distance]]
  $iterm disconnect
  $iterm connect $best
  incr clock_moves
}
note "clock pins moved $clock_moves"

# split wires that extraction shows slow
# The placement estimate reads long nets on the low metals at about half the resistance that
# extraction gives them: on the lane's issue-pick path a fanout-59 net read 141 ps of slew at its
# far loads estimated and 265 ps extracted, so the repairs below, which estimate from placement,
# see neither its delay nor the slew misses of such nets. While the extracted wires are loaded, a
# net is split where
# - ECO_WIRE_SLEW (ps) is set and its slowest load's slew exceeds its driver's by more than that, or
# - ECO_WIRE_LIMIT (ps) is set and the slew of its driver or of its slowest load, at the slowest
#   corner, exceeds that; only the standard cells' pins count, as the macros' pins have no slew limit.
# Its far loads (slew excess more than half the selecting excess) are grouped in squares of
# ECO_WIRE_BOX um, and each group gets a buffer of its own. Selected by excess, the buffer stands at
# the group's centre. Selected by the limit, the wire itself is slow and a buffer beside the loads
# would read the same slew, so the buffer stands halfway between the driver and the group, moved
# along that line off any macro. The top's sixth-pass round left four slew pins this way: a
# BUFx16f driving 74 um across the state macros read 386 ps at its far loads (limit 320).
# Empty settings skip the step.
set wire_splits 0
set wire_slew [expr { [env_var_exists_and_non_empty ECO_WIRE_SLEW] ? $::env(ECO_WIRE_SLEW) : "" }]
set wire_limit [expr { [env_var_exists_and_non_empty ECO_WIRE_LIMIT] ? $::env(ECO_WIRE_LIMIT) : "" }]
if { $wire_slew ne "" || $wire_limit ne "" } {
  if { ![env_var_exists_and_non_empty ECO_SPEF] } {
    error "eco: ECO_WIRE_SLEW and ECO_WIRE_LIMIT need the extracted wires (ECO_SPEF)"
  }
  set wire_box [expr { $::env(ECO_WIRE_BOX) * [$block getDbUnitsPerMicron] }]
  proc pin_slew { pin } {
    expr { max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) }
  }
  # macro outlines, for the buffers placed between driver and loads
  set macro_boxes {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      set box [$inst getBBox]
      lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  proc off_macros { x0 y0 x1 y1 } {
    # the point nearest the middle of the line from (x0, y0) to (x1, y1) that no macro covers
    foreach t {0.5 0.45 0.55 0.4 0.6 0.35 0.65 0.3 0.7 0.25 0.75 0.2 0.8 0.15 0.85 0.1 0.9} {
      set x [expr { round($x0 + $t * ($x1 - $x0)) }]
      set y [expr { round($y0 + $t * ($y1 - $y0)) }]
      set covered 0
      foreach box $::macro_boxes {
        lassign $box bx0 by0 bx1 by1
        if { $x >= $bx0 && $x <= $bx1 && $y >= $by0 && $y <= $by1 } {
          set covered 1
          break
        }
      }
      if { !$covered } {
        return [list $x $y]
      }
    }
    return [list [expr { ($x0 + $x1) / 2 }] [expr { ($y0 + $y1) / 2 }]]
  }
  proc is_macro_pin { pin } {
    [[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock
  }
  # find the nets first, then edit
  set splits {}
  foreach net [$block getNets] {
    if { [$net isSpecial] || [$net getSigType] ne "SIGNAL" || [string match clknet_* [$net getName]] } {
      continue
    }
    set sta_net [get_nets -quiet [$net getName]]
    if { $sta_net eq "" } {
      continue
    }
    set driver [get_pins -quiet -of_objects $sta_net -filter "direction == output"]
    if { [llength $driver] != 1 } {
      continue
    }
    set driver_slew [pin_slew $driver]
    set worst 0
    # slowest pin that has a slew limit: the standard cells' pins; the macros' pins have none
    set worst_limited [expr { [is_macro_pin $driver] ? 0 : $driver_slew }]
    set loads {}
    foreach pin [get_pins -quiet -of_objects $sta_net -filter "direction == input"] {
      set slew [pin_slew $pin]
      set excess [expr { $slew - $driver_slew }]
      set worst [expr { max($worst, $excess) }]
      if { ![is_macro_pin $pin] } {
        set worst_limited [expr { max($worst_limited, $slew) }]
      }
      lappend loads [list $pin $excess]
    }
    if { $wire_slew ne "" && $worst > $wire_slew } {
      set far_excess [expr { $wire_slew / 2.0 }]
      set mode centre
    } elseif { $wire_limit ne "" && $worst_limited > $wire_limit } {
      set far_excess [expr { $worst / 2.0 }]
      set mode between
    } else {
      continue
    }
    set far {}
    foreach load $loads {
      lassign $load pin excess
      if { $excess > $far_excess } {
        lappend far $pin
      }
    }
    lassign [[sta::sta_to_db_pin $driver] getAvgXY] found driver_x driver_y
    lappend splits [list [$net getName] $driver_slew $worst $far $mode $driver_x $driver_y]
  }
  foreach split $splits {
    lassign $split net_name driver_slew worst far mode driver_x driver_y
    set clusters [dict create]
    foreach pin $far {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
      dict lappend clusters "[expr { $x / int($wire_box) }] [expr { $y / int($wire_box) }]" [list $pin $x $y]
    }
    set places {}
    dict for {key members} $clusters {
      set pins {}
      set sum_x 0
      set sum_y 0
      foreach member $members {
        lassign $member pin x y
        lappend pins $pin
        incr sum_x $x
        incr sum_y $y
      }
      set count [llength $pins]
      set x [expr { $sum_x / $count }]
      set y [expr { $sum_y / $count }]
      if { $mode eq "between" } {
        lassign [off_macros $driver_x $driver_y $x $y] x y
      }
      set cell [expr { $count > 8 || $mode eq "between" ? "BUFx6f_ASAP7_75t_L" : "BUFx4f_ASAP7_75t_L" }]
      insert_buffer -buffer_cell [lindex [get_lib_cells $cell] 0] -load_pins $pins \
        -buffer_name eco_wire -net_name eco_wire_net \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
      lappend places [format "(%.1f, %.1f)" [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
      incr wire_splits
    }
    note [format "wire split (%s): %s, load slew %.1f ps over its driver's %.1f ps, %d far loads in %d clusters, buffers at %s" \
      $mode $net_name $worst $driver_slew [llength $far] [dict size $clusters] [join $places ", "]]
  }
}
note "wire-split buffers $wire_splits"

# repair on the extracted wires
# New and changed nets are estimated from placement, because the resizer can't rebuild its trees
# from the guides of a routed database (RSZ-0074). The source fell back to those guides between
# repairs, so it is set again before each one. Buffer removal is skipped, because a removed cell
# counts against the frozen placement.
if { !$incremental_first } {
  log_cmd global_route -start_incremental
}
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
foreach mode $modes {
  read_mode $mode
  est::set_parasitics_src placement
  log_cmd repair_design -verbose
  est::set_parasitics_src placement
  log_cmd repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal -verbose
  est::set_parasitics_src placement
  log_cmd repair_timing -hold -hold_margin $hold_margin -skip_buffer_removal -verbose
}

# repair setup again where another mode's hold buffers cost it
foreach mode $modes {
  read_mode $mode
  if { [sta::worst_slack_cmd max] < 0 } {
    est::set_parasitics_src placement
    log_cmd repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal -verbose
  }
}

# mend hold endpoints that repair_timing left, with a delay cell ahead of each
# repair_timing -hold can leave a few endpoints (RSZ-0064). A delay cell in front of the pin
# fixes them, as long as the setup slack there covers its delay.
# Each corner's library holds a copy of the cell: insert_buffer takes exactly one.
set delay_cell [lindex [get_lib_cells $::env(ECO_DELAY_CELL)] 0]
set delay_count 0
foreach mode $modes {
  read_mode $mode
  est::set_parasitics_src placement
  for { set round 0 } { $round < 3 } { incr round } {
    set ends {}
    foreach path_end [find_timing_paths -path_delay min -slack_max 0 -group_path_count 1000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint] {
      set pin [get_property $path_end endpoint]
      if { [get_property $pin is_port] } {
        note "hold: $mode [get_full_name $pin] is a port and gets no delay cell"
        continue
      }
      lappend ends $pin
    }
    if { [llength $ends] == 0 } {
      break
    }
    foreach pin $ends {
      set name [get_full_name $pin]
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
      incr delay_count
      insert_buffer -buffer_cell $delay_cell -load_pins $pin -buffer_name eco_hold \
        -net_name eco_hold_net \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
      # insert_buffer appends a number to the names it is given
      set buffer [[[[sta::sta_to_db_pin $pin] getNet] getFirstOutput] getInst]
      note [format "hold: %s %s gets %s (%s), setup slack there now %.2f ps" $mode $name \
        [$buffer getName] [[$buffer getMaster] getName] \
        [get_property [find_timing_paths -path_delay max -to $pin] slack]]
    }
  }
}

# list what changed
set added {}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $start_cells $name] } {
    lappend added $inst
  } elseif { [[$inst getMaster] getName] ne [lindex [dict get $start_cells $name] 0] } {
    lappend resized $inst
  }
}
set removed 0
foreach name [dict keys $start_cells] {
  if { [$block findInst $name] eq "NULL" } {
    incr removed
  }
}
set added_masters [dict create]
foreach inst $added {
  dict incr added_masters [[$inst getMaster] getName]
}
note "cells inserted [llength $added], resized [llength $resized], removed $removed"
dict for {master count} $added_masters {
  note "  inserted $count x $master"
}
foreach inst $resized {
  note "  resized [$inst getName]: [lindex [dict get $start_cells [$inst getName]] 0] to\
    [[$inst getMaster] getName]"
}

# legalize the new and resized cells only
# Every other placed cell is locked, so that it keeps its site, and placed again afterwards.
log_cmd remove_fillers
set changed [dict create]
foreach inst [concat $added $resized] {
  dict set changed [$inst getName] 1
}
set locked {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
# Inserted cells keep ECO_INSERT_PAD sites clear on each side. Abutting an unchanged register, an
# inserted buffer can take the only access point of one of its pins: the top's round with wire
# splits stopped on DRT-1231 at u_table.count[13][15]/SI, the lane's at origin_q[9]/SE and a
# product_sum/D, none of them on a net that the round had changed.
set insert_pad $::env(ECO_INSERT_PAD)
if { $insert_pad > 0 && [llength $added] > 0 } {
  set_placement_padding -instances [get_cells [lmap inst $added { $inst getName }]] \
    -left $insert_pad -right $insert_pad
}
log_cmd detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set moved 0
set resized_moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $start_cells $name] } {
    continue
  }
  if { [lrange [dict get $start_cells $name] 1 end] ne [list {*}[$inst getLocation] [$inst getOrient]] } {
    if { [dict exists $changed $name] } {
      incr resized_moved
    } else {
      incr moved
    }
  }
}
note "cells moved by legalization: $resized_moved resized, $moved unchanged"
check_placement -verbose

# destroy the wires of every net whose pins changed or moved
set rerouted {}
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    continue
  }
  set name [$net getName]
  set touched [expr { ![dict exists $start_nets $name] || [dict get $start_nets $name] ne [net_pins $net] }]
  if { !$touched } {
    foreach iterm [$net getITerms] {
      if { [dict exists $changed [[$iterm getInst] getName]] } {
        set touched 1
        break
      }
    }
  }
  if { $touched } {
    lappend rerouted $net
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
note "nets rerouted [llength $rerouted]"
foreach net $rerouted {
  puts "eco: rerouted [$net getName]"
}
log_cmd global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/6_eco_congestion.rpt

# keep M7 clear along the partitions' vertical edges, as the top's global route does
# A database routed before that rule came in gets the strips here, ahead of pin_access: a round that
# added them after pin_access ended on the same via inside the queue as the base route
# (runs/pass6_top_shorts.rst). The top's
# rounds route every net again (ECO_ROUTE_ALL), so no wire stays in a strip; an incremental round
# would keep such a wire.
if { [env_var_exists_and_non_empty PARTITION_EDGE_KEEPOUT] } {
  source [file join [file dirname [info script]] partition_edge_blockage.tcl]
}

# route every net again, with ECO_ROUTE_ALL=1
# The top's rounds with wire splits stopped twice in their incremental detailed route on DRT-1231 at
# u_table.count[13][15]/SI, a register that the round had not touched, whose net the router had
# ripped up in its third iteration; padding the inserted cells did not change it. With every wire
# destroyed, pin access and the route start afresh, as in the flow's own route stage, whose global
# route settings (FASTROUTE_TCL, GLOBAL_ROUTE_ARGS) are used.
set route_all [expr { [env_var_exists_and_non_empty ECO_ROUTE_ALL] && $::env(ECO_ROUTE_ALL) }]
if { $route_all } {
  set destroyed 0
  foreach net [$block getNets] {
    if { [$net isSpecial] } {
      continue
    }
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  note "route all: wires destroyed on $destroyed nets"
  log_cmd pin_access
  # Keep the guides, with ECO_KEEP_GUIDES=1
  # A new global route moved the top's state-macro write path by 165 ps (runs/pass4.rst). The
  # guides of the routed database, with the incremental route's guides for the changed nets, keep
  # every untouched net on its layers and tracks.
  set keep_guides [expr { [env_var_exists_and_non_empty ECO_KEEP_GUIDES] && $::env(ECO_KEEP_GUIDES) }]
  if { $keep_guides } {
    note "route all: the routed database's guides kept"
  } else {
    if { [env_var_exists_and_non_empty FASTROUTE_TCL] } {
      source $::env(FASTROUTE_TCL)
    }
    log_cmd global_route -congestion_report_file $::env(REPORTS_DIR)/6_eco_congestion.rpt \
      {*}$::env(GLOBAL_ROUTE_ARGS)
  }
}

# route the changed nets
# DRT-1231 (a pin without access point) can stop the router on nets that were not touched.
# Their wires are destroyed as well and the router runs again.
set route_args [list -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/eco_maze.log -droute_end_iter 64 -verbose 1]
proc route_with_retries { route_args } {
set block $::block
for { set attempt 1 } { 1 } { incr attempt } {
  set failed [catch { log_cmd detailed_route {*}$route_args } message]
  if { !$failed } {
    break
  }
  note "detailed_route attempt $attempt failed: $message"
  # the router names the pin in its log, not in the error
  set router_messages $message
  set log_file $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log
  if { [file exists $log_file] } {
    set log [open $log_file]
    foreach line [split [read $log] "\n"] {
      if { [regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin] } {
        append router_messages " $pin"
      }
    }
    close $log
  }
  set access_nets {}
  foreach {match inst_name pin_name} [regexp -all -inline {(\S+)/([^\s/.:,()]+)} $router_messages] {
    set inst [$block findInst $inst_name]
    if { $inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL" } {
      continue
    }
    set net [[$inst findITerm $pin_name] getNet]
    if { $net ne "NULL" && [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
      lappend access_nets [$net getName]
    }
  }
  if { $attempt >= 5 || [llength $access_nets] == 0 } {
    error "eco: detailed_route failed: $message"
  }
  note "wires destroyed on [llength $access_nets] more nets: $access_nets"
}
}
# nets with two or more pins and no wire
proc unrouted_nets {} {
  set nets {}
  foreach net [$::block getNets] {
    if { [$net isSpecial] || [$net getSigType] ne "SIGNAL" } {
      continue
    }
    if { [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL" } {
      lappend nets $net
    }
  }
  return $nets
}
# access points of every pin again, with ECO_PIN_ACCESS=1
# The router keeps the access points that the routed database holds and computes them only for the
# cells that the round placed or changed. The top's incremental rounds stopped on DRT-1231 at
# registers the round had not touched, such as u_table.count[15][19]/SE, whose neighbour in the row
# below was a new BUFx16f wire-split buffer (wire20417, eco2 round). The round that routed every
# net, after a pin_access of its own, did not stop. But an incremental round with it stopped on the
# same pin as without it (u_table.count[13][15]/SI, runs/pass4.rst), so no level uses it by default.
set pin_access_again [expr { !$route_all && [env_var_exists_and_non_empty ECO_PIN_ACCESS] \
  && $::env(ECO_PIN_ACCESS) }]
if { $pin_access_again } {
  log_cmd pin_access
}
route_with_retries $route_args
# A retry after DRT-1231 can leave nets without wires (the lane's round with wire splits did).
# They are named, given a global route of their own, and routed again, at most twice.
for { set pass 1 } { ![design_is_routed] && $pass <= 2 } { incr pass } {
  set open [unrouted_nets]
  note "routing pass $pass: [llength $open] nets without wires: [lrange [lmap net $open { $net getName }] 0 19]"
  log_cmd global_route -start_incremental
  foreach net $open {
    # A dirty mark for the incremental global route: a pin taken off the net and put back. Moving
    # the net's cells to where they stand gave the top's round with wire splits 9 more guides for
    # its 101 nets without wires, and this mark gave the same 9 (runs/pass4.rst), so these nets
    # still get no guides and the round stops on them; why is open.
    set iterm [lindex [$net getITerms] 0]
    if { $iterm ne "" } {
      $iterm disconnect
      $iterm connect $net
    }
  }
  log_cmd global_route -end_incremental
  route_with_retries $route_args
}
if { ![design_is_routed] } {
  error "eco: design has unrouted nets"
}

# stop on violations that the router left
# A retry on the top ended its iterations at 158 violations, 39 of them shorts, and the round went
# on to write its database as if routed. A retry's report also keeps the markers of the attempt that
# stopped, so each marker's area is checked again on the final wires (router_markers.tcl).
source [file join [file dirname [info script]] router_markers.tcl]
set violations [confirmed_violations $::env(REPORTS_DIR)/6_eco_drc.rpt \
  $::env(REPORTS_DIR)/6_eco_drc_check.rpt $::env(OBJECTS_DIR)]
note "router violations found again on the final wires: $violations"

# route the nets of the confirmed violations once more
# Their wires are destroyed and the router runs again on the routed block, which then finds them
# without wires and routes them first.
if { $violations > 0 } {
  set check [open $::env(REPORTS_DIR)/6_eco_drc_check.rpt]
  set names [lsort -unique [regexp -all -inline {net:\S+} [read $check]]]
  close $check
  set short_nets {}
  foreach name $names {
    set net [$block findNet [string range $name 4 end]]
    if { $net eq "NULL" || [$net isSpecial] } {
      continue
    }
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    lappend short_nets [$net getName]
  }
  note "wires destroyed on the violations' [llength $short_nets] nets: $short_nets"
  if { [llength $short_nets] > 0 } {
    set route_args [list -output_drc $::env(REPORTS_DIR)/6_eco_drc_again.rpt \
      -output_maze $::env(RESULTS_DIR)/eco_maze.log -droute_end_iter 64 -verbose 1]
    route_with_retries $route_args
    if { ![design_is_routed] } {
      error "eco: design has unrouted nets after routing the violations' nets again"
    }
    set violations [confirmed_violations $::env(REPORTS_DIR)/6_eco_drc_again.rpt \
      $::env(REPORTS_DIR)/6_eco_drc_check.rpt $::env(OBJECTS_DIR)]
    note "router violations found again after that: $violations"
  }
}
if { $violations > 0 } {
  error "eco: $violations router violations remain, listed in $::env(REPORTS_DIR)/6_eco_drc_check.rpt"
}

# fill and connect supplies
log_cmd filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# write the database for the finish steps
log_cmd write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(ECO_SDC) $::env(RESULTS_DIR)/6_1_fill.sdc

# judge the result on freshly extracted wires
# Sign-off extracts with its own via resistances, so these figures can differ from its own by a
# few ps. The database is already written, because extraction drops the router's patches.
define_process_corner -ext_model_index 0 X
log_cmd extract_parasitics -ext_model_file $::env(RCX_RULES)
log_cmd write_spef $::env(OBJECTS_DIR)/6_eco.spef
foreach corner $::env(CORNERS) {
  log_cmd read_spef -corner $corner $::env(OBJECTS_DIR)/6_eco.spef
}
report_modes after
close $report
