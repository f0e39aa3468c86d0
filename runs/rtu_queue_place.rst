rtu_queue, placed
=================

.. image:: rtu_queue_place.png
   :width: 500

The queue takes the west end of the central strip. Its two link banks stand one above the other
on the west edge (MY, pins facing east into the append and pop logic), and the head/tail table
stands on the north edge at 55% of the width, facing west, so that both pipelines lie between the
three macros. The lane requests, grants, forwarded appends and the dispatch stream use the east
edge, root appends, BIST, clock and reset the south edge, and the scan ports the north edge.

Run
---

RTL snapshot ``20261222_2153``, 4 threads::

   make place-rtu_queue FLOW_RTL=build/rtl_snapshot/20261222_2153
   make report-modes-rtu_queue image-place-rtu_queue FLOW_RTL=build/rtl_snapshot/20261222_2153

Synthesis to the placed database took 15.2 minutes of wall time with a peak of 1.22 GB.

Results
-------

From ``reports/.../3_place_review.rpt`` (ideal clocks)::

   core 8377.7 um2, macros 983.1 um2, standard cells 3420.9 um2, taps 40.5 um2
   utilization 46.8% (cells and taps over core less macros)
   cells 26455, flops 3258, scan flops 3258
   threshold mix: LVT 5546, RVT 15156, SLVT 5753 (SLVT 21.7% of cells)
   setup, slow corner
   wns 49.5 ps, tns 0.0 ps
   hold, worst corner, before hold repair
   worst slack -1.1 ps
   congestion: 0 global-routing cells with overflow (trial route, not saved)

.. list-table::
   :header-rows: 1

   * - constraints
     - WNS (ps)
     - worst endpoint
   * - flow SDC (scan_en, mbist_en free)
     - +49.5
     - mbist_en through the collar mux to ``u_link0`` write data
   * - func.sdc
     - +151.6
     - ``launch_valid`` to ``u_launch.spare_data[0]``
   * - bist.sdc
     - +151.6
     - as in func
   * - shift.sdc (10 ns)
     - +4,617.9
     - ``launch_valid`` to ``u_launch.spare_data[0]``

The functional worst path starts at the root-append input, whose budget takes 544 ps, and passes an
OR3 with a fanout of 18 before the holding register. The trial global route found no overflow
(26 seconds); M2 and M3 are the busiest layers at 48% and 46%.

The SLVT share is 21.7% already at placement, against the specification's cap of 25%. Hold repair
and the repair after the tree add cells of the first threshold named (LVT), which lowers the share,
but timing repair may swap to SLVT, so the figure must be checked on the routed database.

Scan
----

3,258 flops form 6 chains of 543 flops on clk (``QUEUE_CHAINS``), listed in
``build/rtu_queue/scan_chains.txt``.

A first run on the live RTL, before the snapshot, read an earlier flow SDC whose input budgets were
426.7 ps instead of 544 ps, and reached +150.8 ps on the flow SDC. Its figures are superseded. The
snapshot was taken so that the lane, the queue and the top are placed from one version of the RTL.

Open points
-----------

- The SLVT share is close to the cap (see above).
- The placed slack rests on ideal clocks and on typical-only SRAM views, so it is an estimate.
- No CTS, routing or sign-off check has been run on this database.
