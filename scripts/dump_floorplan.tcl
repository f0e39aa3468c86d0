# Floorplan dump for check_floorplan.py

# read the database named in FLOORPLAN_ODB
set odb_file $::env(FLOORPLAN_ODB)
set json_file $::env(FLOORPLAN_JSON)
puts "dump_floorplan: reading $odb_file"
read_db $odb_file
set block [ord::get_db_block]

proc um {value} {
  return [format %.4f [ord::dbu_to_microns $value]]
}

proc box_list {box} {
  return "\[[um [$box xMin]], [um [$box yMin]], [um [$box xMax]], [um [$box yMax]]\]"
}

proc quote {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

# Follow a net back through buffers and inverters to the flop, gate or port that drives it.
proc trace_driver {net} {
  for {set step 0} {$step < 64} {incr step} {
    if {$net eq "NULL"} { return "none" }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return "port:[$bterm getName]" }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm; break }
    }
    if {$driver eq ""} { return "none" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|HB|CKINV)} $master]} { return "inst:[$inst getName]" }
    set next "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { set next [$iterm getNet]; break }
    }
    set net $next
  }
  return "none"
}

# Follow a clock pin back through buffers, inverters and clock gates to its port.
proc trace_clock {net} {
  for {set step 0} {$step < 64} {incr step} {
    set driver [trace_driver $net]
    if {![string match inst:* $driver]} { return $driver }
    set inst [[ord::get_db_block] findInst [string range $driver 5 end]]
    if {![string match ICG* [[$inst getMaster] getName]]} { return $driver }
    set net [[$inst findITerm CLK] getNet]
  }
  return "none"
}

# write the outline to FLOORPLAN_JSON
set out [open $json_file w]
puts $out "\{"
puts $out "\"block\": [quote [$block getName]],"
puts $out "\"die\": [box_list [$block getDieArea]],"
puts $out "\"core\": [box_list [$block getCoreArea]],"

# macros, with the box around their signal pins
set items {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set pin_box ""
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set box [$iterm getBBox]
    if {$pin_box eq ""} {
      set pin_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
      lassign $pin_box x0 y0 x1 y1
      set pin_box [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    }
  }
  set pins "null"
  if {$pin_box ne ""} {
    lassign $pin_box x0 y0 x1 y1
    set pins "\[[um $x0], [um $y0], [um $x1], [um $y1]\]"
  }
  lappend items "\{\"name\": [quote [$inst getName]], \"master\": [quote [$master getName]], \"box\": [box_list [$inst getBBox]], \"orient\": [quote [$inst getOrient]], \"status\": [quote [$inst getPlacementStatus]], \"pins\": $pins\}"
}
puts $out "\"macros\": \[\n[join $items ",\n"]\n\],"

# standard cells, taps among them
set items {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set kind [expr {[$master getType] eq "CORE_WELLTAP" ? "tap" : ([$master isFiller] ? "fill" : "cell")}]
  set placed [expr {[$inst isPlaced] ? "true" : "false"}]
  lappend items "\[[um [[$inst getBBox] xMin]], [um [[$inst getBBox] yMin]], [um [[$inst getBBox] xMax]], [um [[$inst getBBox] yMax]], \"$kind\", $placed\]"
}
puts $out "\"cells\": \[\n[join $items ",\n"]\n\],"

# ports
set items {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes "\{\"layer\": [quote [[$box getTechLayer] getName]], \"box\": [box_list $box]\}"
    }
  }
  lappend items "\{\"name\": [quote [$bterm getName]], \"direction\": [quote [$bterm getIoType]], \"shapes\": \[[join $shapes ", "]\]\}"
}
puts $out "\"ports\": \[\n[join $items ",\n"]\n\],"

# flops, with the driver of each scan input and the port behind each clock
set items {}
set partitions {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [string match ICG* [$master getName]] || [$master isBlock]} continue
  set scan_pin [$inst findITerm SI]
  set scan_from "null"
  if {$scan_pin ne "NULL"} { set scan_from [quote [trace_driver [$scan_pin getNet]]] }
  lappend items "\{\"name\": [quote [$inst getName]], \"master\": [quote [$master getName]], \"clock\": [quote [trace_clock [$clock_pin getNet]]], \"scan_from\": $scan_from\}"
}
puts $out "\"flops\": \[\n[join $items ",\n"]\n\],"

# scan outputs, and the pins of hardened partitions that scan chains enter and leave
set items {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} continue
  lappend items "[quote [$bterm getName]]: [quote [trace_driver [$bterm getNet]]]"
}
puts $out "\"output_drivers\": \{\n[join $items ",\n"]\n\},"

set items {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![string match scan_in* $pin] || [$iterm getNet] eq "NULL"} continue
    lappend items "[quote [$inst getName]/$pin]: [quote [trace_driver [$iterm getNet]]]"
  }
}
puts $out "\"macro_scan_inputs\": \{\n[join $items ",\n"]\n\},"

# layers of the supply wires
set items {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  set layers {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      set layer [$wire getTechLayer]
      if {$layer ne "NULL"} { dict set layers [$layer getName] 1 }
    }
  }
  lappend items "[quote [$net getName]]: \[[join [lmap name [dict keys $layers] {quote $name}] ", "]\]"
}
puts $out "\"supply_layers\": \{\n[join $items ",\n"]\n\}"
puts $out "\}"
close $out
puts "dump_floorplan: wrote $json_file"
