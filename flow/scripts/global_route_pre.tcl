# Global-route wire estimate

# The repair after global routing estimates each net from its guides with the platform's per-layer
# values, and the routed lane and top came out slower than that on two kinds of net. Long nets of low
# fanout run beside other long wires and carry more coupling than the platform's capacitance, and
# nets of high fanout reach their far loads through about 1.8 times as many vias as the guides show.
# The values below are fitted to sign-off's extraction of both routed levels, each layer at the
# larger of the two levels' figures, since the dense layer moves between levels and builds
# (runs/correlation.rst, scripts/correlation/). The later stages read setRC.tcl again, so these
# values stay in this step.

# raise M3 to M7 to their extracted capacitance
set_layer_rc -layer M3 -resistance 3.63251E-02 -capacitance 1.78E-01
set_layer_rc -layer M4 -resistance 2.26E-02 -capacitance 2.21E-01
set_layer_rc -layer M5 -resistance 1.93005E-02 -capacitance 2.02E-01
set_layer_rc -layer M6 -resistance 1.18619E-02 -capacitance 2.01E-01
set_layer_rc -layer M7 -resistance 1.25311E-02 -capacitance 2.09E-01

# charge each estimated via for the vias it becomes
set_layer_rc -via V1 -resistance 3.10E-02
set_layer_rc -via V2 -resistance 3.10E-02
set_layer_rc -via V3 -resistance 3.10E-02
set_layer_rc -via V4 -resistance 2.12E-02
set_layer_rc -via V5 -resistance 2.12E-02
set_layer_rc -via V6 -resistance 1.48E-02

# set the repair margins of this step
# They hold only here, since the repairs before global routing judge placement estimates, which
# were not correlated.
set ::env(SLEW_MARGIN) $::env(GRT_SLEW_MARGIN)
set ::env(CAP_MARGIN) $::env(GRT_CAP_MARGIN)
set ::env(SETUP_SLACK_MARGIN) $::env(GRT_SETUP_MARGIN)

# lower the layer adjustment for the route itself
# The floorplan stores the adjustment that placement's congestion estimate reads (fastroute_top.tcl
# at the top). The top's ninth build still overflowed by 568 at 17%, at the bank macro's west edge
# and the lanes' corners by the channels, and the router asked for 11%, so the top routes at that.
if { [env_var_exists_and_non_empty GRT_LAYER_ADJUSTMENT] } {
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    $::env(GRT_LAYER_ADJUSTMENT)
}

# keep M7 clear along the partitions' vertical edges, at the top only
if { [env_var_exists_and_non_empty PARTITION_EDGE_KEEPOUT] } {
  source [file join [file dirname [info script]] partition_edge_blockage.tcl]
}
