# Partition power grid

# supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard-cell grid
# M6 straps are the partition's supply pins, which the top reaches from M7.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The M5 straps end at the core edge, so that the signal pins on M5 along the north and south die
# edges never sit beside a strap.
# Pitches: each register-file macro (8.36 um wide, 1.5 mW) draws its current from the M4 bars through
# the M5 straps that cross it, and with M5 and M6 at 5.4 um (first pass) one or two straps of each
# net crossed it and the drop at the slot file reached 1.87%, against the partition's 0.5%. At 2.16 um
# on M5 and 2.7 um on M6 about four straps of each net cross every such macro, each fed by a via at
# every M6 crossing (ten over the 28 um slot-file macro). The first pass used 11% of M5's and 19% of
# M6's routing capacity in the lane, so the straps' share of those layers leaves room.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# macro grid
# Fakeram supplies are horizontal M4 bars across the whole macro. The core grid's M5 straps run on
# over the macros, and the macro grid only drops vias onto the bars.
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] && [lsearch -exact $macro_masters [$master getName]] < 0 } {
    lappend macro_masters [$master getName]
  }
}
define_pdn_grid -name macros -macro -cells $macro_masters -voltage_domains CORE \
  -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid macros -layers {M4 M5}
