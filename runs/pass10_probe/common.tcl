# Partition-output probe of the tenth pass (runs/pass10.rst): shared procedures
# PROBE_OUT names the folder for the pin lists and slack tables; PROBE_TOP names the top's sign-off
# folder (layout/final.v, parasitics/SS.spef).
set root [file normalize [file join [file dirname [info script]] .. ..]]
set out $::env(PROBE_OUT)
file mkdir $out

proc libs {corner_tag} {
  set lib_dir [file join $::env(FLOW_HOME) platforms asap7 lib NLDM]
  foreach vt {LVT RVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
      SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
      read_liberty [file join $lib_dir asap7sc7p5t_[format $group $vt $corner_tag]]
    }
  }
  foreach macro {fakeram7_256x256 fakeram_256x128 fakeram7_256x32 fakeregfile_128x64 fakeram7_64x256 fakeregfile_64x64} {
    read_liberty [file join $lib_dir $macro.lib]
  }
}

# For each port of each partition, the worst setup slack at the top's pins on the port's net
# (pins_INSTANCE.txt, written by view.tcl), one line "instance port direction slack".
proc dump {file} {
  global out
  set stream [open $file w]
  foreach inst {u_lane0 u_lane1 u_lane2 u_lane3 u_queue} {
    set list [open [file join $out pins_$inst.txt]]
    foreach line [split [string trim [read $list]] \n] {
      lassign $line port dir pins
      set worst ""
      foreach p $pins {
        set pin [get_pins -quiet $p]
        if {$pin eq ""} { set pin [get_ports -quiet $p] }
        if {$pin eq ""} continue
        set slack [get_property $pin slack_max]
        if {$slack eq "" || $slack eq "INF"} continue
        if {$worst eq "" || $slack < $worst} { set worst $slack }
      }
      puts $stream "$inst $port $dir $worst"
    }
    close $list
  }
  close $stream
}
