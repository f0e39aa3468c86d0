# Top-level power grid

# Signals route on M1 to M7, and M8 and M9 carry power alone. The partitions' supply pins are their
# M6 straps, which the top's M7 straps cross. M9 straps run in pairs under the bump columns.

# supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard-cell grid and the upper mesh
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# End the M7 straps at the core edge, because the AXI4 and test pins take M7 at the die edge and
# nothing outside the core joins the straps. M8 and M9 carry no signal pins and run to the die edge.
# An M7 strap still runs on to the last M8 strap that it meets, so the M8 offset keeps that strap
# inside the core: at 1.6 um the 373.41 um die's last one ends 0.1 um below the core's top edge.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.5 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 4.65 -pitch 12.5 -offset 1.6 \
  -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 4.4 -pitch 25.0 -offset 9.7 \
  -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the upper cuts wider than the LEF asks, because the kit's deck wants 45 nm between V6 cuts
# and the stream-out of V8 arrays at the default pitch breaks its wire check.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# partitions
set partition_masters {}
set sram_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] } {
    continue
  }
  if { [string match fake* [$master getName]] } {
    lappend sram_masters [$master getName]
  } else {
    lappend partition_masters [$master getName]
  }
}
set partition_masters [lsort -unique $partition_masters]
set sram_masters [lsort -unique $sram_masters]
define_pdn_grid -name partitions -macro -cells $partition_masters -voltage_domains CORE \
  -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}

# ray store macros
# Their M4 supply bars take vias from the core grid's M5 straps above them.
define_pdn_grid -name srams -macro -cells $sram_masters -voltage_domains CORE \
  -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid srams -layers {M4 M5}
