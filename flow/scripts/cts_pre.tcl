# Clock tree hook before clock_tree_synthesis

# The platform estimates clock wires at 51 ohm/um, but the tree is routed on M4 and M5, and M5 has
# about 19. Estimating with M5 gives the builder a tree that matches its routed delay.
set_wire_rc -clock -layer M5

# The tree builder puts memory macros on a macro tree of their own, balanced apart from the
# registers, which clocks the SRAMs well ahead of the flops that feed them. Take the macros' clock
# pins off the clock net here; cts_post.tcl hangs each on the nearest leaf of the register tree.
set ::rtu_macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { ![string match "fake*" [$master getName]] } {
    continue
  }
  # SRAMs have clk, register files rclk and wclk
  set pins 0
  foreach pin {clk rclk wclk} {
    set iterm [$inst findITerm $pin]
    if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
      continue
    }
    lappend ::rtu_macro_clock_pins [list [$inst getName] $pin [[$iterm getNet] getName]]
    $iterm disconnect
    incr pins
  }
  if { $pins == 0 } {
    error "cts_pre: [$inst getName] has no connected clock pin"
  }
}
puts "cts_pre: [llength $::rtu_macro_clock_pins] memory clock pins taken off the clock net"
