Top router shorts at the queue's east edge
==========================================

The fifth pass's top route ended its 60 iterations at two violations, and its ECO round, which
routed every net again on the same guides, ended at the same two (``5_route_drc.rpt``)::

   violation type: Short
       srcs: inst:u_queue net:request_free\[6\]
       bbox = (85.0450, 198.2720) - (85.2360, 198.3040) on Layer M6
   violation type: Short
       srcs: net:VDD net:request_free\[6\]
       bbox = (85.0450, 198.2720) - (85.2360, 198.3040) on Layer M6

Cause
-----

The queue stands at x 1.104 to 85.236 um, and its abstract obstructs M1 to M6 over the whole
block, with its M6 supply pins reaching the edge. M7 is left free above it. The net runs from the
queue's pin ``request3_free[6]`` (M4, at y 190.38) to lane 3. In the routed database it leaves the
pin on M4 and M5, turns west on M6 at y 198.288 to x 85.072, runs down the M7 track at x 85.072 to
y 163.664 and comes down to M6 there again (``6_final.def``)::

   NEW M6 ( 85072 198288 ) ( 85404 * )
   NEW M7 ( 85072 163664 ) ( * 198288 )
   NEW M6 ( 85072 198288 ) VIA67

That M7 track lies 0.164 um inside the queue, so the via's M6 landing at its upper end falls on the
queue's obstruction and on its M6 VDD pin at y 198.233 to 198.521. A via from M7 can never land
inside a partition, and the router kept the short because the vertical tracks of the 2 um channel
east of the queue, which carries the nets of 343 pins on that edge, were taken at that height.
In the whole routed top, this net is the only one with M7 wire within 1 um inside an east or west
edge of a partition.

Fix
---

The top's global route (``fastroute_top.tcl``) and the ECO round before its detailed route
(``eco.tcl``) now place a routing blockage on M7 along the east and west edges of each partition,
1 um wide and inside the partition (``partition_edge_blockage.tcl``, ``PARTITION_EDGE_KEEPOUT``).
The SRAM macros are left out, since they leave M5 and M6 open. M7 runs vertically, so no route
across a partition is blocked, and no wire of the fifth-pass top other than this net stood in the
strips. The ECO round of this pass (`pass6.rst`) routes every net again with the strips in place.
