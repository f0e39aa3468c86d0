# Clock tree hook before clock_tree_synthesis

# The platform estimates clock wires at 51 ohm/um, but the tree is routed on M4 and M5, and M5 has
# about 19. Estimating with M5 gives the builder a tree that matches its routed delay.
set_wire_rc -clock -layer M5

# The tree builder puts memory macros on a macro tree of their own, balanced apart from the
# registers, which clocks the SRAMs well ahead of the flops that feed them. Take the macros' clock
# pins off the clock net here; cts_post.tcl hangs each on the nearest leaf of the register tree.
# the clock port behind a clock net, through the buffers and inverters on the way
proc rtu_clock_port { net } {
  for { set step 0 } { $step < 64 } { incr step } {
    set bterms [$net getBTerms]
    if { [llength $bterms] > 0 } {
      return [[lindex $bterms 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "" } {
      return ""
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
        lappend inputs [$iterm getNet]
      }
    }
    if { [llength $inputs] != 1 } {
      return ""
    }
    set net [lindex $inputs 0]
  }
  return ""
}

set ::rtu_macro_clock_pins {}
set ::rtu_partition_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]

  # Take hardened partitions' clock pins off as well. The builder would give them a macro tree of
  # their own and delay the whole register tree to their insertion delay at the end of that tree, which
  # put the top's registers at 506 ps; cts_post.tcl feeds each partition on a branch of its own.
  if { [$master isBlock] && ![string match "fake*" [$master getName]] } {
    set iterm [$inst findITerm clk]
    if { $iterm ne "NULL" && [$iterm getNet] ne "NULL" } {
      set port [rtu_clock_port [$iterm getNet]]
      if { $port eq "" } {
        error "cts_pre: [$inst getName]/clk is not driven from a clock port through buffers"
      }
      lappend ::rtu_partition_clock_pins [list [$inst getName] clk $port]
      $iterm disconnect
    }
    continue
  }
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
    set port [rtu_clock_port [$iterm getNet]]
    if { $port eq "" } {
      error "cts_pre: [$inst getName]/$pin is not driven from a clock port through buffers"
    }
    lappend ::rtu_macro_clock_pins [list [$inst getName] $pin $port]
    $iterm disconnect
    incr pins
  }
  if { $pins == 0 } {
    error "cts_pre: [$inst getName] has no connected clock pin"
  }
}
puts "cts_pre: [llength $::rtu_macro_clock_pins] memory and [llength $::rtu_partition_clock_pins] partition clock pins taken off the clock net"
