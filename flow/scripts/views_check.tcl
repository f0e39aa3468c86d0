# Port timing of the top's slow view

set session $::env(VIEWS_CHECK)
if { $session ni {reference port view} } {
  puts "views_check: FAIL VIEWS_CHECK is '$session', not reference, port or view"
  exit 1
}
set views $::env(VIEWS_DIR)
set root $::env(PROJECT_ROOT)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
puts "views_check: $session session on $views"

proc fail { message } {
  puts "views_check: FAIL $message"
  exit 1
}

proc need { path } {
  if { ![file readable $path] || [file size $path] == 0 } {
    fail "$path is missing or empty"
  }
  return $path
}

# read the kit's slow cells and the macros
set libs [glob -nocomplain $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{L,R,SL}VT_SS_nldm_*]
if { [llength $libs] != 15 } {
  fail "[llength $libs] slow cell libraries in $lib_dir, not 15"
}
set macros {fakeram7_256x256 fakeram_256x128 fakeram7_256x32 fakeregfile_128x64 fakeram7_64x256
  fakeregfile_64x64}
foreach macro $macros {
  lappend libs [need $lib_dir/$macro.lib]
}
suppress_msg 1212
foreach lib $libs {
  read_liberty $lib
}

set netlist [need $views/rtu_top/rtu_top.v]
if { $session eq "view" } {
  read_liberty [need $views/rtu_top/rtu_top_slow.lib]

  # wrap the view in a module with the top's ports
  set stream [open $netlist]
  set text [read $stream]
  close $stream
  set declarations [regexp -all -inline -line {^\s*(?:input|output)\s+(?:\[\d+:\d+\]\s+)?\w+;} $text]
  if { [llength $declarations] == 0 } {
    fail "no port declarations in $netlist"
  }
  set names [lmap line $declarations { string trimright [lindex $line end] ";" }]
  set wrapper $::env(VIEWS_CHECK_DIR)/rtu_top_view.v
  set stream [open $wrapper w]
  puts $stream "module rtu_top_view ([join $names {, }]);"
  foreach line $declarations {
    puts $stream $line
  }
  puts $stream "rtu_top u_top ([join [lmap name $names { format ".%s(%s)" $name $name }] {, }]);"
  puts $stream "endmodule"
  close $stream
  read_verilog $wrapper
  link_design rtu_top_view
  puts "views_check: [llength $names] ports wrapped round the view"
} else {
  read_liberty [need $views/rtu_lane/rtu_lane_slow.lib]
  read_liberty [need $views/rtu_queue/rtu_queue_slow.lib]
  read_verilog $netlist
  link_design rtu_top
  read_spef [need $views/rtu_top/rtu_top_SS.spef]
}

# Count the budgets from the hand-off SDC's reference pin, as sign-off does, or else from the clk and
# csr_clk ports, where the view's arcs start: read before the tree is marked built, the constraints
# give every port delay against the clock alone. The view's arcs are written at nominal delay, so the
# SDC's derates stay on, as a chip's would.
if { $session eq "reference" } {
  source [need $views/rtu_top/rtu_top_func.sdc]
} else {
  source [need $root/constraints/rtu_top/func.sdc]
  set_propagated_clock [all_clocks]
}

# worst slack of each port group
proc worst { side args } {
  set worst ""
  foreach end [find_timing_paths -path_delay $side -group_path_count 1 {*}$args] {
    set slack [sta::time_sta_ui [$end slack]]
    if { $worst eq "" || $slack < $worst } {
      set worst $slack
    }
  }
  return $worst
}

set groups {
  "shader, in"        from {launch_valid launch_data* finish_ready}
  "shader, out"       to   {launch_ready finish_valid finish_data*}
  "triangle, in"      from {leaf_ready hit_valid hit_data*}
  "triangle, out"     to   {leaf_valid leaf_data* hit_ready}
  "AXI4, in"          from {axi*_arready axi*_rvalid axi*_rdata* axi*_rresp* axi*_rlast axi*_rid*}
  "AXI4, out"         to   {axi*_arvalid axi*_araddr* axi*_arlen* axi*_arsize* axi*_arburst*
                            axi*_arid* axi*_rready}
  "register, in"      from {csr_req csr_write csr_addr* csr_wdata*}
  "register, out"     to   {csr_ack csr_rdata*}
  "test, out"         to   {mbist_done mbist_fail scan_out*}
  "scan, in"          from {scan_in*}
  "resets"            from {rst_n csr_rst_n}
}
puts [format "views_check: %-8s %-14s %10s %10s" session group "setup (ps)" "hold (ps)"]
foreach {group direction patterns} $groups {
  set ports [get_ports $patterns]
  if { [llength $ports] == 0 } {
    fail "$group matches no port"
  }
  set setup [worst max -$direction $ports]
  set hold [worst min -$direction $ports]
  if { $setup eq "" && $hold eq "" } {
    fail "$group has no timed path"
  }
  set setup [expr { $setup eq "" ? "-" : [format %.1f $setup] }]
  set hold [expr { $hold eq "" ? "-" : [format %.1f $hold] }]
  puts [format "views_check: %-8s %-14s %10s %10s" $session $group $setup $hold]
}

# whole design, against sign-off's figure on the same files
if { $session ne "view" } {
  puts [format "views_check: %-8s %-14s %10.1f %10.1f" $session "all paths" [worst max] [worst min]]
}
