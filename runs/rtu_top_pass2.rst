rtu_top, second pass
====================

The top was placed on the new die (323.244 x 437.130 um) with the second-pass partitions, from
the synthesized netlist of the first pass (RTL snapshot ``20261223_0715``, the frozen RTL). It
reached global routing three times in this pass and failed there each time, so it has no routed
database, GDS or sign-off run yet.

Placement
---------

The strip was changed for the first pass's congestion. The two state macros no longer stand back
to back under the lanes' inner corners, where every lane bus turns into the strip: an 8 um gap
now separates them. The store keeps 10 um from the queue's east pins (2.5 um before), and the
placement density is 0.50 (0.60 before). From ``3_place_review.rpt``::

   cells 51743, flops 7180, scan flops 7175
   threshold mix: LVT 14181, RVT 34647, SLVT 2915 (SLVT 5.6% of cells)
   wns 13.3 ps, tns 0.0 ps
   congestion: 14 global-routing cells with overflow (trial route, not saved)

.. image:: rtu_top_place_pass2.png
   :width: 400

.. list-table:: Placed top, first and second pass
   :header-rows: 1

   * - figure
     - first pass
     - second pass
   * - setup WNS, flow SDC, slow corner, ideal clock (ps)
     - -6.0
     - +13.3
   * - trial-route overflow (total)
     - 246
     - 325 (14 gcells listed)

Global route
------------

Attempt 1 (partition views from the clock-tree stage, ``FLOW_VIEW_STAGE=4_cts``, layer adjustment
17%) failed after 30 extra iterations with 742 overflow. The router's report put most of it in the
5 um AXI4 band above lane 1, on ``axi1_rdata``. Hold repair had added 4,390 buffers, 1,407 of them
in the north band over lane 1 and most of the rest in the other bands. The lane's view from its
clock-tree stage asks for 144.9 ps of hold at ``axi_rdata`` at the fast corner, where the routed
lane's view of the first pass asked for 84.6 ps::

   u_lane1/clk                    235.05
   library hold time   144.93     389.98   data required time

The estimate at that stage times the lane's clock wires with the platform's resistance rather than
the M5 setting that the tree was built with, which would explain the difference.

Attempt 2 took the clock tree again with the routed views of both partitions. Hold repair added
2,545 buffers, and 745 of them still sit in the band over lane 1: the macro tree reaches lane 1's
clock pin through a long wire (90 ps at the fast corner, against 48 ps to lane 0), so lane 1 is
clocked about 40 ps later than the other lanes. Global routing failed again after 30 extra
iterations, with 778 overflow (M4 497, M6 231), but its congestion report listed only two gcells,
each one track over, at the south-west corner of the state macros.

Attempt 3 routed globally with ``-allow_congestion`` and 10 extra iterations (412 overflow), and then
stopped in the incremental route after the stage's repair (``GRT-0232``, routing congestion too
high). Early iterations also routed queue scan outputs across lane 0 on M7, from repeaters at the
strip's top edge to the north-edge scan pins.

Open
----

- Lane 1's clock: a buffer of its own near the lane's clock pin, balanced with the other lanes
  before repair, so that the AXI4 inputs of lane 1 need no hold buffers in the band.
- The incremental route after the global-route repair (``SKIP_INCREMENTAL_REPAIR``, or repair with
  the congestion allowed), then detailed routing.
- Queue scan outputs: repeaters in the channel between lanes 0 and 1.
- No detailed route, GDS, final netlist or ``signoff run`` exists for the top, so every layout,
  timing and logic check of the top stays open in ``signoff/pending``, and the flat timing, scan
  shift and target scripts have not run on the whole chip.
