rtu_top, first placement with placed-stage partition views
==========================================================

The first top-level placement used partition views made by ORFS's ``generate_abstract`` from the
partitions' placed databases (``ABSTRACT_SOURCE=3_place``). It placed, but its timing and its trial
global route were both meaningless, for two separate reasons.

Clock latency in the views
--------------------------

The placed review read::

   setup, slow corner
   wns -10583.9 ps, tns -22640175.4 ps
   hold, worst corner, before hold repair
   worst slack -10153.5 ps

Every failing endpoint was a lane or queue input, with a required time near -9.7 ns::

   g_lane[3].u_lane/mbist_en (rtu_lane) -9694.3  889.6 -10583.9 (VIOLATED)

The lane's timing view carried ``max_clock_tree_path`` values of 13,371 ps (queue: 5,131 ps). A
placed partition has no clock tree, so its clock port drives all 8,407 registers directly, and with
the SDC's BUFx2 driving cell on that port the clock arrives 5.4 ns late in the queue. OpenSTA takes
that insertion delay off every arc of the view when the top runs with ideal clocks. Setting the
clock latency to zero, marking the clock network ideal, a zero input transition and ``set_drive 0``
each left the value unchanged in a trial on the queue.

The views are now written by ``flow/scripts/abstract.tcl``. It reads the placed SDC without its
``set_driving_cell`` lines (the top supplies the real drivers, and a driving cell on the clock port
is otherwise counted into every arc of a view) and gives the clock net zero wire resistance and capacitance, which stands for the ideal clock
that the top assumes at placement. The queue's view then reads::

   timing_type : max_clock_tree_path ;   values("0.00000")   (was 5130.90674)
   timing_type : setup_rising ;          mbist_en 352.5 ps  (was 416.9 ps)

Views from placed partitions remain estimates. The top must be timed again with views from the
partitions' clock-tree or routed stage.

Lane pins in the channel between the lanes
------------------------------------------

The trial global route of the same placement ended with 91,548 overflows, 20,000 reported cells
and two hot spots, one in each lane row at the inner corners::

   M2   994277   353897   35.59%   7 / 1 / 35721
   M3  1278436   496982   38.87%   0 / 8 / 46736
   Total                 27.05%  18 / 13 / 91548

The lane had its exit, leaf and done records (229 pins) on its east edge near the south-east
corner. At the top, lane 0's east edge and the mirrored lane 1's west edge face the same 6 um
channel, so 458 wires had to leave through it. The lane's pin script now puts every port except
AXI4 on the east end of its south edge, which faces the 8 um channel above the ray store.

.. list-table::
   :header-rows: 1

   * - item
     - first run
     - change
   * - lane views, clock tree path
     - 13,371 ps
     - 0 (abstract.tcl)
   * - top WNS, flow SDC
     - -10,583.9 ps
     - see rtu_top_place.rst
   * - lane corner pins
     - 339 south, 229 east
     - 568 south
   * - top trial route overflow
     - 91,548
     - see rtu_top_place.rst

The top's own scan insertion worked in this run: 12 chains of 605 or 606 flops on clk and one of 79
flops on csr_clk, with the five synchronizer first stages left off.
