rtu_lane, placed
================

.. image:: rtu_lane_place.png
   :width: 600

The lane is placed as lane 0 (R0, top-left of the die). The two node-buffer macros stand on the
north edge with their pins facing the shared logic column between them (left one MY, right one R0),
and the five slot-file macros stand on the south edge in pairs that face a shared column (MY, R0,
MY, R0, MY from the west). The box-test units fill the middle and the east half. The AXI4 pins lie on
the north edge east of the node buffers, and all other ports on the last 60 um of the south edge,
at the south-east corner. In the picture, flops are green, other logic blue, buffers orange and
macros red.

Run
---

RTL snapshot ``20261222_2153``, 8 threads::

   make rtl-snapshot
   make place-rtu_lane FLOW_RTL=build/rtl_snapshot/20261222_2153
   make report-modes-rtu_lane image-place-rtu_lane FLOW_RTL=build/rtl_snapshot/20261222_2153

The first complete placement (run 2) took 28.6 minutes of wall time from synthesis (synthesis 4.2,
global placement 8.3, repair 3.5, detailed placement 3.4) with a peak of 1.69 GB in one process. It
had the exit, leaf and done records on the east edge, which the top-level trial route showed to be a
mistake (``rtu_top_views.rst``). Run 3 moved every port but AXI4 to the south edge and ran the placement
again from the first global placement, with the review and the partition views, in 27.4 minutes
(1.70 GB). The figures below are run 3's.

Results
-------

From ``reports/.../3_place_review.rpt`` and the mode reports (ideal clocks)::

   core 22320.5 um2, macros 4282.6 um2, standard cells 8364.9 um2, taps 83.6 um2
   utilization 46.8% (cells and taps over core less macros)
   cells 58961, flops 8407, scan flops 8407
   threshold mix: LVT 12507, RVT 40616, SLVT 5838 (SLVT 9.9% of cells)
   setup, slow corner
   wns -29.1 ps, tns -3055.3 ps
   hold, worst corner, before hold repair
   worst slack -5.4 ps
   congestion: 0 global-routing cells with overflow (trial route, not saved)

.. list-table::
   :header-rows: 1

   * - constraints
     - run 2 WNS (ps)
     - run 3 WNS (ps)
     - run 3 TNS (ps)
     - run 3 worst endpoint
   * - flow SDC (scan_en, mbist_en free)
     - -92.8
     - -29.1
     - -3,055
     - mbist_en through the collar mux to node-buffer write data
   * - func.sdc
     - +24.7
     - -0.1
     - -0.4
     - ``done_ready`` to ``u_output.out_state[53]``
   * - bist.sdc
     - +24.7
     - -0.1
     - -0.4
     - as in func
   * - shift.sdc (10 ns)
     - +4,498.9
     - +4,467.2
     - 0
     - ``done_ready`` to ``u_output.out_state``

The flow SDC changed between the two runs (its input budgets went from 624 ps to 594 ps), so the
flow-SDC columns are not a like-for-like comparison.

In run 3 the worst functional path starts at the ``done_ready`` input, whose budget already takes
561 ps, and fans out through an AO22 and a NOR3 to three buffer stages that drive about 120
``u_output.out_state`` registers::

   3.2  564.2 v done_ready (in)
  61.4  650.0 v _067551_/Y (AO22x1_ASAP7_75t_R)
  40.0  690.1 ^ _067552_/Y (NOR3x2_ASAP7_75t_R)
  84.3  774.3 ^ place5071/Y (BUFx3_ASAP7_75t_L)       fanout 31
  90.9  865.3 ^ place5070/Y (BUFx6f_ASAP7_75t_L)      fanout 46
  99.2  964.5 ^ place5069/Y (BUFx6f_ASAP7_75t_L)      fanout 43

It misses by 0.1 ps, well inside the plan's 5% (53 ps) at placement, but it breaks the plan's rule
that a partition port meets a register with at most a buffer between. The fix belongs in the RTL (a
registered ready, or a skid buffer on the done port), not in the flow. In run 2 the worst functional
path was 24 gates of slot-issue logic (``u_batch.half_loaded[1]`` to ``u_slots.issue_node[5]``,
+24.7 ps).

The flow SDC's worst paths come from the static mode pins. In run 3 it is mbist_en, whose buffer
tree to the node-buffer collars takes 300 ps after a 594 ps input budget::

   594.0  594.0 ^ input external delay
    95.1  892.0 ^ place6768/Y (BUFx3_ASAP7_75t_L)      fanout 60
   111.8 1010.2 ^ _074796_/Y (OA21x2_ASAP7_75t_R)
                  -29.1   slack (VIOLATED)

In run 2 it was scan_en, whose tree to the 8,407 SE pins took 430 ps after a 624 ps budget
(-92.8 ps). In the functional and BIST modes scan_en is held low and mbist_en is constant, and in the
shift mode the clock is 10 ns, so none of these paths is timed at 1.0667 ns at sign-off. Repair after
the tree will still try to close them, which costs area and run time for no sign-off benefit. This is
a question for the flow SDC's budgets on the two mode pins, which the flow does not change.

The trial global route found no overflow (3 minutes, 452,192 um of wire). M2 is the most used layer
at 44.4%.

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
- ``done_ready`` drives about 120 registers through logic, against the plan's rule for partition
  ports, and is the worst functional path (-0.1 ps).
- The flow SDC's budgets on scan_en and mbist_en make their trees the worst flow-SDC paths.
- The placed slack rests on ideal clocks and on typical-only SRAM views with the 10% derate of the
  SDC, so it is an estimate.
- No CTS, routing or sign-off check has been run on this database.
