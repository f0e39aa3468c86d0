# Scan insertion

# Flops are swapped to mux-scan flops after the floorplan is made and stitched by location after the
# first global placement. ASAP7's SDFH has only QN, like the DFFHQN that synthesis maps to, so the
# functional path keeps its polarity and every chain stage inverts the shifted bit.

proc scan_block { } {
  return [ord::get_db_block]
}

proc scan_net_of_port { name } {
  set block [scan_block]
  set bterm [$block findBTerm $name]
  if { $bterm == "NULL" } {
    error "scan: port $name not found"
  }
  set net [$bterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc scan_synchronizer_paths { } {
  set path_file $::env(RESULTS_DIR)/sync_cells.txt
  if { ![file exists $path_file] } {
    error "scan: $path_file is missing, synthesis did not list the synchronizers"
  }
  set stream [open $path_file]
  set paths [split [string trim [read $stream]] "\n"]
  close $stream
  return [lsearch -all -inline -not -exact $paths ""]
}

proc scan_swap { } {
  set db [ord::get_db]
  set block [scan_block]
  set scan_enable [scan_net_of_port scan_en]

  # find synchronizer first stages
  # They stay plain flops and off the chains.
  set first_stages {}
  foreach path [scan_synchronizer_paths] {
    set found 0
    foreach inst [$block getInsts] {
      set name [$inst getName]
      foreach separator {. /} {
        if { [string first "$path$separator" $name] == 0 &&
          [string first first_stage [string range $name [string length $path] end]] >= 0 } {
          lappend first_stages $name
          incr found
          break
        }
      }
    }
    if { $found == 0 } {
      error "scan: no first-stage flop found in synchronizer $path"
    }
    puts "scan: $found first-stage flops in $path stay off the chains"
  }

  # swap plain flops to scan flops
  set swapped 0
  set kept 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if { ![regexp {^DFF(H|L)QNx([0-9])_ASAP7_75t_(R|L|SL)$} $master_name -> edge size vt] } {
      if { [regexp {^(DFF|DHL|DLL|SDF)} $master_name] } {
        error "scan: [$inst getName] is a $master_name, which has no scan twin here"
      }
      continue
    }
    if { $edge == "L" } {
      error "scan: [$inst getName] is a falling-edge flop ($master_name)"
    }
    set name [$inst getName]
    if { [lsearch -exact $first_stages $name] >= 0 } {
      incr kept
      continue
    }
    set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
    if { $scan_master == "NULL" } {
      error "scan: SDFHx${size}_ASAP7_75t_$vt is not loaded"
    }

    # rebuild the flop on the scan master under its own name
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && ![$net isSpecial] } {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
  }
  puts "scan: $swapped flops swapped to SDFH, $kept synchronizer first stages kept"
}

proc scan_package_value { name } {
  set package_file $::env(FLOW_RTL)/rtu_pkg.sv
  set stream [open $package_file]
  set text [read $stream]
  close $stream
  if { ![regexp "localparam\\s+int\\s+$name\\s*=\\s*(\\d+)\\s*;" $text -> value] } {
    error "scan: $name not found as an integer in $package_file"
  }
  return $value
}

proc scan_clock_port { inst } {
  set net [[$inst findITerm CLK] getNet]
  if { $net == "NULL" } {
    error "scan: [$inst getName] has no clock"
  }
  set bterms [$net getBTerms]
  if { [llength $bterms] != 1 } {
    error "scan: clock net [$net getName] of [$inst getName] is not driven by a port"
  }
  return [[lindex $bterms 0] getName]
}

proc scan_constant_cells { net } {
  # the tie cell and any buffers that hold a net at a constant, or an empty list
  set cells {}
  while { 1 } {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "NULL" } {
      return {}
    }
    set master_name [[$driver getMaster] getName]
    lappend cells $driver
    if { [string match TIE* $master_name] } {
      return $cells
    }
    if { ![string match BUF* $master_name] } {
      return {}
    }
    set net [[$driver findITerm A] getNet]
    if { $net == "NULL" } {
      return {}
    }
  }
}

proc scan_port_is_free { name } {
  # a free scan input drives nothing, a free scan output is held constant
  set bterm [[scan_block] findBTerm $name]
  set net [$bterm getNet]
  if { $net == "NULL" } {
    return 1
  }
  if { [$bterm getIoType] == "INPUT" } {
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        return 0
      }
    }
    return 1
  }
  set driven 0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driven 1
    }
  }
  return [expr { !$driven || [llength [scan_constant_cells $net]] > 0 }]
}

proc scan_free_indices { } {
  set indices {}
  foreach bterm [[scan_block] getBTerms] {
    if { [regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index] } {
      if { [scan_port_is_free "scan_in\[$index\]"] && [scan_port_is_free "scan_out\[$index\]"] } {
        lappend indices $index
      }
    }
  }
  return [lsort -integer $indices]
}

proc scan_center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc scan_move_output { port_name net } {
  set block [scan_block]
  set bterm [$block findBTerm $port_name]
  set old_net [$bterm getNet]
  if { $old_net != "NULL" } {
    set constant_cells [scan_constant_cells $old_net]
    $bterm disconnect

    # remove the cells that held the output low, where nothing else uses them
    foreach inst $constant_cells {
      set output_net "NULL"
      foreach iterm [$inst getITerms] {
        if { [$iterm isOutputSignal] } {
          set output_net [$iterm getNet]
        }
      }
      if { $output_net != "NULL" && [llength [$output_net getBTerms]] == 0
        && [llength [$output_net getITerms]] == 1 } {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output_net
      }
    }
  }
  $bterm connect $net
}

proc scan_output_net { inst } {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create [scan_block] "[$inst getName]_scan_qn"]
    $iterm connect $net
  }
  return $net
}

proc scan_stitch { } {
  set block [scan_block]
  set max_length 800

  # group scan flops by clock port
  set flops [dict create]
  foreach inst [$block getInsts] {
    if { [string match SDFH* [[$inst getMaster] getName]] } {
      dict lappend flops [scan_clock_port $inst] $inst
    }
  }

  # assign free scan ports to clocks in the order of SCAN_CHAINS
  set free [scan_free_indices]
  set plan {}
  set next 0
  foreach entry $::env(SCAN_CHAINS) {
    lassign [split $entry :] clock parameter
    set count [scan_package_value $parameter]
    if { ![dict exists $flops $clock] } {
      error "scan: no scan flops on clock $clock"
    }
    lappend plan $clock [lrange $free $next [expr { $next + $count - 1 }]]
    incr next $count
  }
  if { $next != [llength $free] } {
    error "scan: $next chains planned, but [llength $free] free scan port pairs ([join $free { }])"
  }
  foreach clock [dict keys $flops] {
    if { [lsearch -exact [dict keys $plan] $clock] < 0 } {
      error "scan: flops on clock $clock have no chain in SCAN_CHAINS"
    }
  }

  set chain_file [open $::env(WORK_HOME)/scan_chains.txt w]
  puts $chain_file "# design $::env(DESIGN_NAME)"
  puts $chain_file "# Each stage is an SDFH, whose QN inverts the shifted bit. Flops are listed from scan_in to scan_out."
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]

  foreach {clock indices} $plan {
    set members [dict get $flops $clock]
    set chains [llength $indices]
    set length [expr { ([llength $members] + $chains - 1) / $chains }]
    # A chain above the limit is stitched all the same and flagged, because the chain count is the
    # package's and the ports are the RTL's.
    if { $length > $max_length } {
      utl::warn FLW 901 "scan: $clock needs $length flops a chain, above the limit of $max_length"
      puts $chain_file "# over limit: $clock chains hold up to $length flops, the limit is $max_length"
    }

    # order by a serpentine over horizontal bands
    # A band is about two flop pitches high, so the next flop is usually a neighbour.
    set band [expr { max($dbu, int(2.0 * sqrt(double([$core dx]) * [$core dy] / [llength $members]))) }]
    set keyed {}
    foreach inst $members {
      lassign [scan_center $inst] x y
      set row [expr { ($y - [$core yMin]) / $band }]
      set along [expr { $row % 2 ? -$x : $x }]
      lappend keyed [list $row $along $inst]
    }
    set ordered {}
    foreach item [lsort -command {apply {{a b} {
      if { [lindex $a 0] != [lindex $b 0] } { return [expr { [lindex $a 0] - [lindex $b 0] }] }
      return [expr { [lindex $a 1] < [lindex $b 1] ? -1 : ([lindex $a 1] > [lindex $b 1]) }]
    }}} $keyed] {
      lappend ordered [lindex $item 2]
    }

    # cut the path into chains of equal length and connect them
    set start 0
    foreach index $indices {
      set size [expr { [llength $ordered] / $chains + ([lsearch -exact $indices $index] < [llength $ordered] % $chains) }]
      set chain [lrange $ordered $start [expr { $start + $size - 1 }]]
      incr start $size
      set previous [scan_net_of_port "scan_in\[$index\]"]
      foreach inst $chain {
        [$inst findITerm SI] connect $previous
        set previous [scan_output_net $inst]
      }
      scan_move_output "scan_out\[$index\]" $previous
      puts $chain_file "chain $index clock $clock scan_in\[$index\] scan_out\[$index\] length [llength $chain]"
      foreach inst $chain {
        puts $chain_file "  [$inst getName]"
      }
      puts "scan: chain $index on $clock, [llength $chain] flops"
    }
  }
  close $chain_file
  puts "scan: chain list written to $::env(WORK_HOME)/scan_chains.txt"
}
