rtu_top, first pass
===================

The top was synthesized from RTL snapshot ``20261223_0715`` (commit b576e7d, the RTL freeze), placed
with the partitions' views from their clock-tree stage (``make views-LEVEL FLOW_VIEW_STAGE=4_cts``),
whose pins no longer move, and taken through its clock tree. It was not routed in this pass::

   make resume-rtu_top ORFS_STEPS="do-1_synth do-floorplan do-place do-cts do-route" \
     FLOW_RTL=build/rtl_snapshot/20261223_0715

Placement
---------

The merged top pipelining (leaf count and lane-port acceptance, registered done reports, three-stage
lowest-ID searches) brings placed setup from -301.5 ps to -6.0 ps on the flow SDC (slow corner, ideal
clock), inside the placement goal of -53 ps. The worst path runs through the reciprocal divider
(``u_launch.g_component[1].u_reciprocal``). From ``3_place_review.rpt`` of the first placement of
this snapshot::

   cells 51664, flops 7180, scan flops 7175
   threshold mix: LVT 14073, RVT 34674, SLVT 2917 (SLVT 5.6% of cells)
   wns -6.0 ps, tns -6.0 ps
   congestion: 246 global-routing cells with overflow (trial route, not saved)

The top was placed twice. The first attempt's global route stopped at pin access with ``DRT-0073``
(no access point for ``axi_rdata[111]`` of every lane): the lane view had been written before the
lane's M5 supply pin shapes at the die edge were removed (``runs/partitions_pass1.rst``), so the
signal pin sat against a supply pin in the abstract. The lane view was written again from the
trimmed database and the top placed again from synthesis.

Clock tree
----------

The tree builder made a macro tree for the five partition clock pins (depth 2), balanced to the
insertion delay that the views give (lane 251 to 276 ps at the slow corner), a register tree of 7,642
sinks with 629 leaf buffers (depth 6 to 7) and a csr_clk tree of 86 sinks. The four ray-store SRAMs
hang on register-tree leaves 4.9 to 9.7 um from their buffers. After repair, setup misses only on
three ``mbist_en`` paths into the partitions (-56.5 ps): the pin is static and constant in every
sign-off mode, but the flow SDC leaves it free, and the lane's view asks for 710 ps behind its pin.
Hold repair added 4,910 buffers, most at the lanes' AXI4 read-data inputs.

Global route
------------

Global routing failed after its 30 extra iterations, about 90 minutes in::

   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The failed database is ``5_1_grt-failed.odb``.
The trial route at placement put the overflow on horizontal layers around the ray store's logic
columns and the lane-port buses that cross the central strip (x 160 to 195 um, y 139 to 280 um).
The next pass shrinks the die to 323.244 um wide with the new lane outline, so the floorplan of the
strip must be revisited first: wider logic columns beside the ray-store macros, or the lane-port
registers moved toward the lanes' inner corners.

Not run
-------

No detailed route, GDS, final netlist or ``signoff run`` exists for the top, so every layout,
timing and logic check of the top stays open in ``signoff/pending``, and the flat timing, scan
shift and target scripts have not run on the whole chip.
