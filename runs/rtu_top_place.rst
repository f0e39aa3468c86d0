rtu_top, placed
===============

.. image:: rtu_top_place.png
   :width: 500

The top is placed with the partitions as hard blocks: lane 0 (R0) top-left, lane 1 (MY) top-right,
lane 2 (MX) bottom-left and lane 3 (R180) bottom-right, a 6.048 um channel between the lanes of a
row, 8 um channels above and below the central strip and 5 um bands on the north and south edges for
the AXI4 port buffers. The queue takes the west end of the strip. The ray store stands at the die
centre as two back-to-back banks, each an origin macro and a state macro facing a shared 24 um
logic column (MY, column, R0, then MY, column, R0). Launch, finish, register and clock pins enter on
the west edge below the queue, leaf and hit pins on the east edge, each lane's AXI4 pins beside the
lane's own, and the scan and BIST pins over the gap between the northern lanes. In the picture the
partitions and the SRAM macros are red.

Run
---

RTL snapshot ``20261223_0034``, partition views from the placed lane and queue of the same
snapshot, 4 threads::

   make place-rtu_top FLOW_RTL=build/rtl_snapshot/20261223_0034
   make report-modes-rtu_top image-place-rtu_top outline-rtu_top FLOW_RTL=build/rtl_snapshot/20261223_0034

``place-rtu_top`` first brings both partitions to their placed stage and writes their views
(``abstract-LEVEL``). The full run (run 3: synthesis, floorplan, placement and review) took
38.0 minutes of wall time with a peak of 2.18 GB. Run 4 placed again from the pin placement in
31.3 minutes (2.27 GB), of which global placement took 13.4 and the trial global route 7.4.

Power grid and bumps
--------------------

The top's grid has M1 and M2 rails and M5 and M6 straps for its own cells, M7 straps (0.544 um,
10.8 um pitch) that cross the partitions' M6 supply pins, and M8 and M9 meshes of 1.6 um straps
(12.5 um and 25 um pitch). The M6 to M7 vias use a 0.078 um cut pitch and the M8 to M9 vias 0.114
um. Each lane takes 400 M6 to M7 via arrays a net, the queue 153, and each SRAM macro its M4 bars from
the M5 straps above it. ``flow/scripts/bumps.tcl`` lays 238 bumps on a 25 um grid over the M9 strap
pairs, VDD and VSS alternating so that each rail's bumps are 50 um apart along rows and columns, and
writes eight feed points along the rail's strap under each 16 um pad to
``build/rtu_top/power_sources.toml`` (952 VDD and 952 VSS points), in the form that signoff's
``[power]`` table reads. M8 and M9 get their resistance before the final report
(``flow/scripts/layer_rc_top.tcl``).

Results
-------

From ``reports/.../3_place_review.rpt`` (ideal clocks, partition views from placed blocks)::

   core 152486.6 um2, macros 109448.9 um2, standard cells 6799.7 um2, taps 217.7 um2
   utilization 16.3% (cells and taps over core less macros)
   cells 52521, flops 6654, scan flops 6649
   threshold mix: LVT 16736, RVT 32988, SLVT 2797 (SLVT 5.3% of cells)
   setup, slow corner
   wns -301.5 ps, tns -131724.7 ps
   hold, worst corner, before hold repair
   worst slack -12.0 ps
   congestion: 247 global-routing cells with overflow (trial route, not saved)

.. list-table::
   :header-rows: 1

   * - constraints
     - WNS (ps)
     - TNS (ps)
     - worst endpoint
   * - flow SDC
     - -301.5
     - -131,725
     - ``u_leaf.count_ray[2]`` to ``g_lane_port[3].u_port.append_valid``
   * - func.sdc
     - -301.5
     - -127,906
     - as above
   * - bist.sdc
     - -301.5
     - -126,932
     - as above
   * - shift.sdc (10 ns)
     - +5,430.0
     - 0
     - 

The top misses the clock by 28% of the period at placement, far beyond the plan's 5%. The failing
endpoints are the lane ports' append, request, leaf-ready and report registers, the banks' origin
addresses and the finish logic. The worst path is 24 gates from the per-ray leaf count through the
lane port's acceptance logic, with a fanout-35 buffer tree near its start::

   105.4  105.4 ^ u_leaf.count_ray[2]$_DFFE_PN_/QN
    68.5  363.6 v place21001/Y (BUFx10_ASAP7_75t_L)      fanout 35
    ...
    57.0 1309.9 v _79416_/Y (NOR2x1_ASAP7_75t_R)
                  -301.5   slack (VIOLATED)

Placement cannot recover 300 ps of logic depth. The plan says that long paths are fixed in the
RTL, so the leaf count and the lane-port acceptance need another pipeline stage before the top can
close. The flow's settings were left as they are.

Congestion
----------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - overflow
     - cells
     - where
   * - 2 (20261222_2153)
     - lane pins all on the south edge
     - 16,229
     - 7,987
     - die centre, horizontal layers, around the ray store
   * - 3 (20261223_0034)
     - strip 119.53 to 141.13 um, ray-store columns 15 to 24 um
     - 7,728
     - 7,296
     - over lane 0, vertical, scan and BIST wires
   * - 4 (20261223_0034)
     - scan and BIST pins over the gap between the northern lanes, M5 and M7
     - 423
     - 247
     - one net over lane 0

In run 2 the ray store's 84 um macros left 35 um of the 119.5 um strip for east-west wires across
the die centre, where only M6 passes over the macros. 92% of the overflow lay on M2, M4 and M6 in the
two columns of the state macros. Run 3 gave the strip 21.6 um more height and the logic columns 9 um
more width, which cleared the centre::

   run 2   M2 2887   M3 973    M4 5667   M5 210    M6 6386   M7 106   total 16229
   run 3   M2 3      M3 5171   M4 293    M5 2177   M6 83     M7 1     total 7728

The remaining overflow of run 3 was vertical, in two columns over lane 0: 3,526 of the congested
cells carried ``scan_out`` and 2,350 ``scan_in``. The scan and BIST pins stood on the north edge above
lane 0, so their wires to the lanes' inner corners and the strip had to cross the lane, where only
M7 is free. Run 4 moved them over the lane gap, with M7 pins as well as M5 to fit 138 pins, and their
wires now run down the channel. The last overflow is one buffered scan input (``scan_in[9]``) whose
repair buffer went into the north band and whose wire crosses lane 0 on M7; the others are single
cells at the ray store::

   M2 3   M3 237   M4 113   M5 6   M6 31   M7 33   total 423

The change from run 3 to run 4 touched only the pins, so its global placement differs, and the
worst slack moved from -351.9 ps to -301.5 ps through placement noise, not through the change.

Scan
----

The top's own 6,649 scan flops form 12 chains of 547 or 548 flops on clk and one of 79 flops on
csr_clk, on the scan ports that the RTL leaves free (indices 0 to 12). The first stages of the five
synchronizers (``u_reset_sync``, ``u_csr_reset_sync``, ``u_registers.u_request_sync``,
``u_csr_port.u_acknowledge_sync``, ``u_csr_port.u_reset_sync``) stay plain flops, off the chains.
The list is ``build/rtu_top/scan_chains.txt``.

Open points
-----------

- Setup misses by up to 301.5 ps, TNS -131,725 ps, in RTL paths (see above).
- The partition views come from placed partitions with an ideal clock, so every figure here that
  crosses a partition boundary is an estimate. The top must be timed again with views from the
  partitions' clock-tree or routed stage, each corner written in a session of its own.
- The top's own utilization is 16.3%. Its size is set by the partitions, the channels and the
  routing across the die centre, not by its cells.
- One net (``scan_in[9]``) still overflows over lane 0 in the trial route.
- No CTS, routing or sign-off check has been run on this database, and the bump pitch stated here
  is the flow's assumption until the specification gives the chip's.
