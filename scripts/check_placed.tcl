# Placed design check

set failures 0
proc fail {message} {
  global failures
  incr failures
  puts "FAIL: $message"
}

# read the database named in PLACED_ODB
set odb_file $::env(PLACED_ODB)
puts "check_placed: reading $odb_file"
read_db $odb_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# read the slow corner of every Vt, the kit macros' views and those in PLACED_LIBS
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_SS_nldm_*.lib*]] {
  if {[string match *FAKE* $lib]} continue
  read_liberty $lib
}
set macro_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} { dict set macro_masters [$master getName] 1 }
}
set extra_libs [expr {[info exists ::env(PLACED_LIBS)] ? $::env(PLACED_LIBS) : {}}]
foreach name [dict keys $macro_masters] {
  set view $lib_dir/$name.lib
  if {[file exists $view]} {
    read_liberty $view
  } elseif {[lsearch -glob $extra_libs */${name}_*] < 0 && [lsearch -glob $extra_libs */$name.lib] < 0} {
    fail "macro $name has no Liberty view"
  }
}
foreach view $extra_libs { read_liberty $view }

# Count every object query that comes back empty while the SDC is read. Such a constraint matches nothing.
set empty_queries 0
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::check_placed_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set found [::check_placed_COMMAND {*}$args]
    if {[llength $found] == 0} {
      incr ::empty_queries
      fail "COMMAND $args matches nothing"
    }
    return $found
  }]
}

# read the constraints in PLACED_SDC and look for unconstrained endpoints
set sdc_files $::env(PLACED_SDC)
if {[llength $sdc_files] != 1} {
  fail "give exactly one SDC in PLACED_SDC, one session each"
}
set sdc [lindex $sdc_files 0]
puts "check_placed: reading $sdc"
if {[catch {read_sdc $sdc} message]} {
  fail "reading $sdc: $message"
}
set timing_errors [sta::check_timing_cmd 0 0 0 1 1 1 0]
foreach error $timing_errors {
  fail "[lindex $error 0] ([llength [lrange $error 1 end]] objects)"
  foreach object [lrange $error 1 10] { puts "  $object" }
}
puts "check_placed: [llength $timing_errors] timing setup problems, $empty_queries empty queries"

# macros: placed and fixed, inside the die, on the manufacturing grid, apart
set grid [$tech getManufacturingGrid]
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    fail "macro $name lies outside the die"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    fail "macro $name at ($x, $y) is off the manufacturing grid"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set first [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set second [[lindex $macros $j] getBBox]
    if {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax] && [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]} {
      fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}
puts "check_placed: [llength $macros] macros checked"

# standard cells: legal rows and sites after detailed placement
if {[catch {check_placement -verbose} message]} {
  fail "check_placement: $message"
}

# supplies: every power and ground pin on a supply net, and each supply net in one piece
set supply_nets {}
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open_pins
      if {$open_pins <= 10} { fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net" }
    } else {
      dict set supply_nets [$net getName] 1
    }
  }
}
if {$open_pins > 10} { fail "[expr {$open_pins - 10}] more supply pins are not on a supply net" }
foreach name [dict keys $supply_nets] {
  if {[catch {check_power_grid -net $name} message]} {
    fail "check_power_grid on $name: $message"
  }
}
puts "check_placed: supply nets [dict keys $supply_nets]"

if {$failures} {
  puts "check_placed: FAIL, $failures problems in $odb_file with $sdc"
  exit 1
}
puts "check_placed: PASS, $odb_file with $sdc"
exit 0
