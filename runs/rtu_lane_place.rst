rtu_lane, placed
================

.. image:: rtu_lane_place.png
   :width: 600

The lane is placed as lane 0 (R0, top-left of the die). The two node-buffer macros stand on the
north edge with their pins facing the shared logic column between them (left one MY, right one R0),
and the five slot-file macros stand on the south edge in pairs that face a shared column (MY, R0,
MY, R0, MY from the west). The box-test units fill the middle and the east half. The AXI4 pins lie on
the north edge east of the node buffers, and all other ports at the south-east corner (south edge:
records, grants, configuration, BIST, scan; east edge: exits, leaf requests, done reports). In the
picture, flops are green, other logic blue, buffers orange and macros red.

Run
---

RTL snapshot ``20261222_2153``, 8 threads::

   make rtl-snapshot
   make place-rtu_lane FLOW_RTL=build/rtl_snapshot/20261222_2153
   make report-modes-rtu_lane image-place-rtu_lane FLOW_RTL=build/rtl_snapshot/20261222_2153

Synthesis to the placed database took 28.6 minutes of wall time (synthesis 4.2, global placement
8.3, repair 3.5, detailed placement 3.4) with a peak of 1.69 GB in one process.

Results
-------

From ``reports/.../3_place_review.rpt`` and the mode reports (ideal clocks)::

   core 22320.5 um2, macros 4282.6 um2, standard cells 8351.5 um2, taps 83.6 um2
   utilization 46.8% (cells and taps over core less macros)
   cells 58898, flops 8407, scan flops 8407
   threshold mix: LVT 12444, RVT 40616, SLVT 5838 (SLVT 9.9% of cells)
   setup, slow corner
   wns -92.8 ps, tns -58674.3 ps
   hold, worst corner, before hold repair
   worst slack -5.3 ps
   congestion: 0 global-routing cells with overflow (trial route, not saved)

.. list-table::
   :header-rows: 1

   * - constraints
     - WNS (ps)
     - TNS (ps)
     - worst endpoint
   * - flow SDC (scan_en, mbist_en free)
     - -92.8
     - -58,674
     - scan_en to the SE pins of the box-test flops
   * - func.sdc
     - +24.7
     - 0
     - ``u_batch.half_loaded[1]`` to ``u_slots.issue_node[5]``
   * - bist.sdc
     - +24.7
     - 0
     - as in func
   * - shift.sdc (10 ns)
     - +4,498.9
     - 0
     - ``leaf_ready`` to ``u_output.count[1]``

The worst functional path is 24 gates of slot-issue logic between the batch state and the slot
issue register, with a fanout-53 buffer in the middle. It meets the clock with 24.7 ps to spare,
inside the plan's goal of coming within 5% of the period (53 ps) at placement.

Every violating endpoint of the flow SDC is a scan-enable pin. The flow SDC gives scan_en an input
delay of 624 ps against the 1,066.7 ps clock, and the buffer tree to its 8,407 SE pins takes another
430 ps::

   624.0  624.0 v input external delay
    44.3  673.0 v input864/Y (BUFx12_ASAP7_75t_R)
   ...
   110.2 1051.7 v place6484/Y (BUFx3_ASAP7_75t_L)
                 -92.8   slack (VIOLATED)

In the shift mode the same paths have 10 ns and meet easily, and in the functional and BIST modes
scan_en is held low. Timing repair after the tree will still try to close them at the functional
clock, which costs area and run time for no sign-off benefit. This is a question for the flow SDC's
scan_en budget, which the flow does not change.

The trial global route found no overflow (2 minutes 56 seconds, 454,873 um of wire). M2 is the most
used layer at 44.7%.

Scan
----

The chains are stitched by location on the clk domain into the 8 ports that the RTL declares
(``LANE_CHAINS`` in ``rtu_pkg``). With 8,407 flops that gives 1,051 flops a chain, which breaks the
specification's limit of 800. The stitch step warns (FLW-0901) and writes the excess into the chain
list, ``build/rtu_lane/scan_chains.txt``. At least 11 chains are needed, so the package constant and
the lane's scan ports must grow before the lane can sign off.

Open points
-----------

- Scan chains of 1,051 flops, above the limit of 800 (see above).
- The placed slack rests on ideal clocks and on typical-only SRAM views with the 10% derate of the
  SDC, so it is an estimate.
- No CTS, routing or sign-off check has been run on this database.
