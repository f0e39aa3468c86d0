rtu_lane, placed
================

.. image:: rtu_lane_place.png
   :width: 600

The lane is placed as lane 0 (R0, top-left of the die). The two node-buffer macros stand on the
north edge with their pins facing the 18 um logic column between them (left one MY, right one R0),
and the five slot-file macros stand on the south edge in pairs that face a shared 12 um column (MY,
R0, MY, R0, MY from the west). The box-test units fill the middle and the east half. The AXI4 pins
lie on the north edge east of the node buffers, and all other ports on the last 60 um of the south
edge, at the south-east corner. In the picture, flops are green, other logic blue, buffers orange
and macros red.

Run
---

RTL snapshot ``20261223_0034``, 8 threads::

   make rtl-snapshot
   make place-rtu_lane abstract-rtu_lane FLOW_RTL=build/rtl_snapshot/20261223_0034
   make report-modes-rtu_lane image-place-rtu_lane outline-rtu_lane FLOW_RTL=build/rtl_snapshot/20261223_0034

Synthesis to the placed database took 22.6 minutes of wall time with a peak of 1.72 GB in one
process: synthesis 4.9, floorplan 2.9, global placement with pin placement 8.9, repair 2.9 and
detailed placement 2.8 minutes. The placed review with its trial global route took another 5 minutes.

Results
-------

From ``reports/.../3_place_review.rpt`` (ideal clocks)::

   core 22412.4 um2, macros 4282.6 um2, standard cells 8411.1 um2, taps 83.9 um2
   utilization 46.9% (cells and taps over core less macros)
   cells 59257, flops 8512, scan flops 8512
   threshold mix: LVT 12363, RVT 42127, SLVT 4767 (SLVT 8.0% of cells)
   setup, slow corner
   wns 32.1 ps, tns 0.0 ps
   hold, worst corner, before hold repair
   worst slack -5.8 ps
   congestion: 0 global-routing cells with overflow (trial route, not saved)

.. list-table::
   :header-rows: 1

   * - constraints
     - WNS (ps)
     - TNS (ps)
     - worst endpoint
   * - flow SDC
     - +32.1
     - 0
     - ``done_ready`` to ``u_output.count[2]``
   * - func.sdc
     - +32.1
     - 0
     - as above
   * - bist.sdc
     - +32.1
     - 0
     - as above
   * - shift.sdc (10 ns)
     - +4,499.4
     - 0
     - ``done_ready`` to ``u_output.count``

The worst path starts at the ``done_ready`` input, whose budget takes 561 ps, and runs through
eleven gates of the output queue's count logic::

   561.0  561.0 ^ input external delay
    52.6  643.1 ^ _069417_/Y (AO22x1_ASAP7_75t_R)
    43.3  686.3 v _069418_/Y (NOR3x2_ASAP7_75t_R)
   ...
    29.3  973.9 ^ _102287_/Y (AND2x2_ASAP7_75t_R)
                   32.1   slack (MET)

It meets the clock, inside the plan's goal of coming within 5% of the period (53 ps) at
placement, but it breaks the plan's rule that a partition port meets a register with at most a
buffer between. In the previous snapshot the same input also drove about 120 ``out_state`` registers
through three buffer stages and missed by 0.1 ps. The fix belongs in the RTL (a registered ready or
a skid buffer on the done port).

The trial global route found no overflow (3 minutes, 465,162 um of wire). M2 is the most used layer
at 44.4%.

Scan
----

8,512 flops form 12 chains of 709 or 710 flops on clk (``LANE_CHAINS`` = 12), listed from scan_in
to scan_out in ``build/rtu_lane/scan_chains.txt``. The lane has no synchronizer.

Earlier runs
------------

.. list-table::
   :header-rows: 1

   * - run
     - RTL, outline
     - change
     - flow WNS (ps)
     - func WNS (ps)
   * - 1
     - live, 170.1 x 131.22
     - first real run
     - stopped at pin placement (``rtu_lane_pins.rst``)
     - 
   * - 2
     - 20261222_2153, 170.1 x 131.22
     - supply pins out of the pin regions
     - -92.8
     - +24.7
   * - 3
     - 20261222_2153, 170.1 x 131.22
     - exit, leaf and done pins moved from the east to the south edge (``rtu_top_views.rst``)
     - -29.1
     - -0.1
   * - 4
     - 20261223_0034, 170.1 x 131.22
     - new RTL with 12 scan chains
     - +11.3
     - +11.3
   * - 5
     - 20261223_0034, 170.1 x 131.76
     - outline grown by two rows (``outlines.rst``)
     - +32.1
     - +32.1

The flow SDC changed between these runs as well. In runs 2 and 3 it gave scan_en and mbist_en input
budgets of 624 ps and 594 ps, and their buffer trees (to 8,407 SE pins and to the node-buffer collar
muxes) were the worst flow-SDC paths, at -92.8 ps and -29.1 ps. Run 2 stitched 8 chains of 1,051
flops, above the limit of 800, because the package then declared 8 lane chains.

Open points
-----------

- ``done_ready`` reaches registers through logic, against the plan's rule for partition ports.
- The placed slack rests on ideal clocks and on typical-only SRAM views with the 10% derate of the
  SDC, so it is an estimate.
- No CTS, routing or sign-off check has been run on this database.
