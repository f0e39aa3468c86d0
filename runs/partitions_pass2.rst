Partitions to GDS, second pass
==============================

The second pass builds both partitions at the outlines fixed at the RTL freeze (lane core
155.358 x 131.760 um, queue core 81.972 x 91.260 um) from the synthesized netlists of the first
pass (RTL snapshot ``20261223_0504``, whose partition files equal the frozen RTL)::

   make -f flow/flow.mk resume-rtu_lane ORFS_STEPS="do-floorplan do-place" FLOW_RTL=$PWD/build/rtl_snapshot/20261223_0504
   make -f flow/flow.mk resume-rtu_lane ORFS_STEPS="do-cts" ...             # then do-route, do-finish do-gds
   make -f flow/flow.mk views-rtu_lane FLOW_VIEW_STAGE=6_final ...          # likewise for rtu_queue

The lane ran with 8 threads and the queue with 4. Both were judged by a full ``signoff run -j 3
--record``, whose figures are in ``runs/signoff.csv``.

Changes from the first pass
---------------------------

Power grid. The first pass dropped 1.87% inside the lane at a slot-file macro, against the
partition's 0.5% share. The drop there came from the M5 straps that cross the macro: its M4 bars
reach the grid only through them, and at a 5.4 um pitch one or two straps of each net crossed an
8.36 um macro. ``flow/scripts/pdn_partition.tcl`` now sets M5 at 2.16 um and M6 at 2.7 um, which
the first pass's layer use allowed (11% of M5 and 19% of M6 in the lane)::

   first pass   drop/VDD: 1.87 % at g_slot_word[3].u_word.u_macro
   second pass  drop/VDD: 0.54349 % (at most 0.5), 3.42 mV at g_slot_word[3].u_word.u_macro (54.34, 15.024)

Placement density. At the fixed outline the placer's own minimum density for the scan netlist was
0.61 in the lane and 0.65 in the queue, above the first pass's 0.62 target, so the targets are now
the placer's figure for 90% use of the free area (0.67 and 0.72). The first attempt of this pass
stopped in global placement on a relative ``FLOW_RTL`` path, which the scan hook could not open;
the path is absolute now.

Results
-------

.. image:: rtu_lane_final_pass2.png
   :width: 500

.. image:: rtu_queue_final_pass2.png
   :width: 300

.. list-table:: Sign-off figures of the second pass (first pass in brackets)
   :header-rows: 1

   * - figure
     - rtu_lane
     - rtu_queue
   * - placed cells (no fill or taps)
     - 65,013 (65,328)
     - 27,560 (27,538)
   * - cell area (um2)
     - 8,953.1
     - 3,596.6
   * - utilization, cells and taps over core less macros
     - 55.8% (50.0%)
     - 55.9% (49.2%)
   * - hold buffers after the tree
     - 3,528 (3,634)
     - 543 (553)
   * - setup slack, slow corner (ps)
     - -20.4, 6 endpoints (-2.5)
     - +115.2 (+119.7)
   * - hold slack, fast corner (ps)
     - +1.3 (-1.9)
     - +7.0 (-0.24)
   * - clock latency, skew, slew at typical
     - 278 ps, 49.4 ps, 59.0 ps
     - 211 ps, 30.9 ps, 57.4 ps
   * - router violations, DRC deck violations
     - 0, 0
     - 0, 0
   * - power on the workload, slow corner
     - 68.7 mW
     - 22.0 mW
   * - static IR drop, worst rail (limit 0.5%)
     - 0.54% (1.87%)
     - 0.28% (0.85%)
   * - mutants caught, all and control
     - 86.7%, 95% (80%, 95%)
     - 60%, 80% (56.7%, 80%)
   * - line and branch coverage
     - 100%, 100%
     - 99.1%, 98.5%

The queue now passes slack and IR drop, and the lane passes its structure check with the
``[[allow]]`` entries for its fixed AXI4 fields and its mutants with the bench's new tests. The lane
was routed in 83 minutes at 8 threads (0 violations after the last iteration).

The misses, each in ``signoff/pending``:

- Lane setup -20.4 ps on six endpoints of one path (``u_batch.half_loaded[1]`` to
  ``u_slots.issue_node[0]``), which was -2.5 ps at the wider outline.
- Lane IR drop 0.54% against 0.5%, still at the slot-file row.
- Slew: 26 lane pins and 12 queue pins over 320 ps at the slow corner (worst 371.2 and 358.9 ps).
- Queue mutants 60% against 85%.

Not run
-------

No ECO round has run on these databases yet, so the slack and slew misses are as the flow left
them. The flat timing, scan shift and target scripts need the routed top.
