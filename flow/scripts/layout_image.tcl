# Placement picture

# Dump the outline, macros, cells and pins of a stage, then draw them with KLayout.
set stage [expr { [info exists ::env(IMAGE_STAGE)] ? $::env(IMAGE_STAGE) : "3_place" }]
read_db $::env(RESULTS_DIR)/$stage.odb
set block [ord::get_db_block]
set dump_file $::env(OBJECTS_DIR)/${stage}_shapes.txt
set dump [open $dump_file w]

proc box_um { box } {
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    format %.3f [ord::dbu_to_microns $value]
  }]
}

# write die, core and every placed object
puts $dump "die [box_um [$block getDieArea]]"
puts $dump "core [box_um [$block getCoreArea]]"
foreach inst [$block getInsts] {
  if { ![$inst isPlaced] } {
    continue
  }
  set master [$inst getMaster]
  set name [$master getName]
  # leave out the filler that the routed stages add
  if { [string match FILLER* $name] || [string match DECAP* $name] } {
    continue
  }
  if { [$master isBlock] } {
    set kind macro
  } elseif { [string match TAPCELL* $name] } {
    set kind tap
  } elseif { [regexp {^(DFF|SDF)} $name] } {
    set kind flop
  } elseif { [regexp {^(BUF|HB|INVx)} $name] } {
    set kind buffer
  } else {
    set kind logic
  }
  puts $dump "$kind [box_um [$inst getBBox]]"
}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] == "POWER" || [$bterm getSigType] == "GROUND" } {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      puts $dump "pin [box_um $box]"
    }
  }
}
close $dump

exec $::env(PYTHON_EXE) $::env(FLOW_SCRIPTS)/layout_image.py $dump_file $::env(IMAGE_FILE) >@ stdout 2>@ stderr
