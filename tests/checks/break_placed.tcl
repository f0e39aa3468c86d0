# Faulty copy of a placed database

# read BROKEN_SOURCE
read_db $::env(BROKEN_SOURCE)
set block [ord::get_db_block]

# overlap two macros, and leave the moved one unfixed
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
lassign [[lindex $macros 0] getLocation] x y
set moved [lindex $macros 1]
$moved setPlacementStatus PLACED
$moved setLocation [expr {$x + 1}] [expr {$y + 1}]
puts "break_placed: [$moved getName] moved onto [[lindex $macros 0] getName]"

# take a cell off its supplies
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set cut 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      $iterm disconnect
      incr cut
    }
  }
  if {$cut} {
    puts "break_placed: [$inst getName] taken off its supplies"
    break
  }
}

# write BROKEN_TARGET, on which check_placed.tcl must fail
write_db $::env(BROKEN_TARGET)
