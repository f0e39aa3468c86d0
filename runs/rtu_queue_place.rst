rtu_queue, placed
=================

.. image:: rtu_queue_place.png
   :width: 500

The queue takes the west end of the central strip. Its two link banks stand one above the other on
the west edge (MY, pins facing east into the append and pop logic), and the head/tail table stands
on the north edge at 55% of the width, facing west, so that both pipelines lie between the three
macros. The lane requests, grants, forwarded appends and the dispatch stream use the east edge,
root appends, BIST, clock and reset the south edge, and the scan ports the north edge.

Run
---

RTL snapshot ``20261223_0034``, 4 threads::

   make place-rtu_queue abstract-rtu_queue report-modes-rtu_queue FLOW_RTL=build/rtl_snapshot/20261223_0034
   make image-place-rtu_queue FLOW_RTL=build/rtl_snapshot/20261223_0034

Synthesis to the placed database took 16.1 minutes of wall time with a peak of 1.21 GB, of which
global placement took 4.9 minutes.

Results
-------

From ``reports/.../3_place_review.rpt`` (ideal clocks)::

   core 8377.7 um2, macros 983.1 um2, standard cells 3421.0 um2, taps 40.5 um2
   utilization 46.8% (cells and taps over core less macros)
   cells 26472, flops 3258, scan flops 3258
   threshold mix: LVT 5563, RVT 15170, SLVT 5739 (SLVT 21.7% of cells)
   setup, slow corner
   wns 158.0 ps, tns 0.0 ps
   hold, worst corner, before hold repair
   worst slack -2.2 ps
   congestion: 0 global-routing cells with overflow (trial route, not saved)

.. list-table::
   :header-rows: 1

   * - constraints
     - WNS (ps)
     - worst endpoint
   * - flow SDC
     - +158.0
     - ``disp_ready`` to ``u_pop.u_output.spare_data[7]``
   * - func.sdc
     - +158.0
     - as above
   * - bist.sdc
     - +158.0
     - as above
   * - shift.sdc (10 ns)
     - +4,624.3
     - as above

The worst path starts at the dispatch stream's ready input, whose budget takes 559 ps, and fans out
through an AND2 to 34 loads before the output skid register. The trial global route found no
overflow (27 seconds). M2 and M3 are the busiest layers at 48% and 46%.

The SLVT share is 21.7% already at placement, against the specification's cap of 25%. Hold repair
and the repair after the tree add cells of the first threshold named (LVT), which lowers the share,
but timing repair may swap to SLVT, so the figure must be checked on the routed database.

Scan
----

3,258 flops form 6 chains of 543 flops on clk (``QUEUE_CHAINS``), listed in
``build/rtu_queue/scan_chains.txt``.

Earlier runs
------------

The queue's RTL is the same in both snapshots. Its earlier runs differ only in the flow SDC, which
was still changing:

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - flow WNS (ps)
     - worst flow-SDC endpoint
   * - 1
     - live
     - +150.8
     - mbist_en (426.7 ps budget) to the table's write mask
   * - 2
     - 20261222_2153
     - +49.5
     - mbist_en (543 ps budget) to ``u_link0`` write data
   * - 3
     - 20261223_0034
     - +158.0
     - ``disp_ready`` to ``u_pop.u_output.spare_data[7]``

Open points
-----------

- The SLVT share is close to the cap (see above).
- The placed slack rests on ideal clocks and on typical-only SRAM views, so it is an estimate.
- No CTS, routing or sign-off check has been run on this database.
