Fifth pass: closure at the frozen outlines
==========================================

This pass builds the lane and the top again at the outlines of the fourth pass, with every fix
that a report of that pass justified. The queue is unchanged and keeps its signed-off build.

Changes
-------

.. list-table::
   :header-rows: 1

   * - Change
     - Reason (report)
     - Record
   * - The lane's issue pick reads a registered copy of each slot's loaded flag (RTL, 15ab09b)
     - sign-off setup -32.3 ps, ``u_batch.half_loaded[1]`` to ``u_slots.issue_node[2]``, the two
       flags fanned out to 64 slots at the start of the path
     - review row I2
   * - The top's leaf check looks up the full flag through eight per-group copies of the low ray
       ID bits (RTL, 15ab09b)
     - sign-off setup -52.1 ps, ``u_leaf.count_ray[0]`` to ``u_leaf.check_full``, one register's
       select wires reached 1,536 count registers
     - review row I3
   * - The lane counts a step when it commits it (RTL, 5fd966e)
     - a replayed attempt was counted as a step (986 against 980 committed)
     - ``tb/README.rst``
   * - The repair after global routing reads a wire estimate corrected against sign-off's
       extraction, with margins from the remaining scatter (cb3cf77)
     - 10 lane and 393 top slew misses, and setup paths, that the repair had judged on the
       platform's values
     - ``correlation.rst``
   * - The top's clock tree clusters 8 sinks within 10 um, without obstruction avoidance (cb3cf77)
     - 6 clock pins over 60 ps and 14 port registers over the port skew
     - ``pass5_top_clock.rst``
   * - The scan inputs' setup is a false path in func and bist (f7e7d48)
     - flat timing -66.0 ps from ``scan_in[59]`` to an ``SI`` pin with ``scan_en`` held at 0
     - ``pass5_scan_exception.rst``

Both RTL timing changes are cycle-identical to the RTL before them. Every bench run gives the same
cycle counts, and the design's assertions that each copy matches its source pass in every run
(the top bench is now built with ``--assert``).

Lane
----

The lane was built again from synthesis on the RTL with both lane changes (snapshot of 5fd966e).
It placed at +58.5 ps (flow SDC, slow corner) with 9.5% SLVT cells and 51.5% of the core less the
macros. The first global route ended without overflow (380,124 um of wire). With the corrected
estimate and its margins, the repair after it buffered 231 nets (437 buffers, 251 slew and 9
capacitance misses at the 30% and 20% margins), repaired setup to +0.5 ps on the corrected
estimate and added 411 hold buffers. The router took 48 minutes at 8 threads (16.6 GB) to 0
violations.

An earlier build of the same netlist without the step-count change, whose tree step had placed
3,589 hold buffers and grown the placed wire length by 6%, reached 420,016 um at its first global
route and took 21 minutes in it. It was not routed.

Sign-off of the routed lane (``signoff run signoff/rtu_lane.toml --only slack,electrical,clocks``)
shows what the correction did. Setup is met at +14.2 ps where the global-route estimate read
+0.5 ps, so the corrected estimate errs 14 ps to the safe side on this path, as the correlation
predicted for the lane. No pin misses the slew or capacitance limit at any corner (the worst slew
is 268 ps against 320)::

   OPEN  slack        51 of 54 items passed
        fail hold/func/FF: -0.005677 ns (at least 0), ray_data[179] to ray_q[179]$_DFF_P_/D; 1 of 13431 endpoints miss
   FAIL  electrical   19 of 20 items passed
        fail pending/*: nothing fails under the pending row rtu_lane:electrical: remove the row
   FAIL  clocks       12 of 15 items passed
        fail slew/func/TT: 64.709 ps (at most 60), u_retire.dec_word2[50]$_DFF_P_/CLK; 3 of 6259 pins over

The three clock pins read 55.0 ps at the fast corner, where the ECO round judges them, so its
threshold of 55 ps left them alone. The lane's threshold is now 50 ps (1.18 times the fast slew
at the typical corner on these pins), and the round moved all three.

The ECO round (``make -f flow/flow.mk eco-rtu_lane`` on that extraction) moved the three clock
pins, added 7 hold buffers and routed the changed nets incrementally. Its first detailed route
stopped on DRT-1231 at an untouched net (``net4829``), whose wires it destroyed before the retry,
which completed. Its own figures on a fresh extraction::

   eco: after   func   slow  setup    14.22 ps, hold   22.88 ps
   eco: after   func   fast  setup   212.31 ps, hold    6.61 ps
   eco: after   func   slew misses 0, capacitance misses 0

Top
---

The top was built again from synthesis on the RTL with the lookup change, at the fourth pass's
floorplan, and on the partitions' views of the fourth pass (the lane's outline, pins and LEF are
unchanged). Sign-off judges it on the fifth pass's lane views. Its clock tree (new clustering,
``pass5_top_clock.rst``) left two setup misses for the repair after it, against 35 in the fourth
pass, and 2,154 hold buffers. The first global route ended without overflow (1,001,814 um). The
repair after it, on the corrected estimate, buffered 809 nets (1,134 buffers, 924 slew misses at
the 30% margin), met setup on the corrected estimate with the top's 20 ps margin and added 415 hold
buffers (27 minutes). The router took 99 minutes at 6 threads (18.2 GB) beside the lane's route,
and ended at two shorts on M6 where ``request_free[6]`` meets the queue's pin and a VDD strap.

Sign-off's reading of the routed top on the lane views it was built on
(``signoff run signoff/rtu_top.toml --only slack,electrical,clocks``)::

   OPEN  electrical   10 of 19 items passed
        fail slew/func/SS: 2 pins over; worst _52413_/B2 0.3847 ns (at most 0.32), _59129_/B2 0.3846 ns (at most 0.32)
   OPEN  slack        51 of 54 items passed
        fail hold/func/FF: -0.005478 ns (at least 0), axi1_rdata[9] to u_lane1/axi_rdata[9]; 247 of 18845 endpoints miss
   FAIL  clocks       24 of 25 items passed
        fail pending/*: nothing fails under the pending row rtu_top:clocks: remove the row
   figures: period_ns=1.0667 setup_slack_ns=0.020495 hold_slack_ns=-0.005478

Setup is met at +20.5 ps, against -52.1 ps in the fourth pass, the slew misses fall from 378 to 2,
and every clock item passes (no clock pin over 60 ps, every port register within the port skew).
The misses left are hold at the fast corner on the lanes' AXI data inputs and the two slew pins.
On the fifth pass's lane views the same database reads hold -21.2 ps at the fast corner (the ECO
round's own reading), because the new lanes' input hold checks differ from the old ones.

The full ``signoff run signoff/rtu_lane_eco.toml --record -j 4`` of the round (23.5 minutes beside
the top's ECO round, 7.3 GB in its largest process) passes 27 checks, among them slack (setup
+14.2 ps, hold +5.6 ps), electrical, ir (0.54%), coverage (100/100%), gatesim, drc, lvs and
equiv, and fails two::

   FAIL  clocks       12 of 15 items passed
        fail slew/func/TT: 69.932 ps (at most 60), u_retire.dec_word2[55]$_DFF_P_/CLK; 1 of 6259 pins over
   FAIL  mutants      1 of 2 items passed
        fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
   SIGNOFF FAIL rtu_lane_eco (not signed off): 27 passed; failed: mutants, clocks

The clock pin stayed on ``clknet_leaf_469_clk``, from which the round moved two other pins, and the
leaf's rerouted net made it slow. Before the round it was below the 50 ps threshold at the fast
corner. The round does not judge a leaf again after it moves pins off it, which is the next fix.
The RTL changes of this pass moved the mutant draw: one survivor is the arrival term of the new
``slot_loaded`` copy, which changes the pick only in the cycle after a ray arrives into a slot last
used by the other, loaded half, and the bench has no run that makes that pick. Both rows stand in
``signoff/pending``.

The top's ECO round (``make -f flow/flow.mk eco-rtu_top`` on that extraction, the fifth pass's lane
views, 6 threads) read hold -21.2 ps at the fast corner and 4 slew misses, moved no clock pin and,
with its wire splits left out (a threshold of 100 ps had picked 559 nets for 4 misses), inserted
117 buffers, none moved by legalization. It then destroyed the wires of all 63,027 nets and routed
them again on the routed database's guides (``ECO_KEEP_GUIDES``), which completed without DRT-1231,
in 89 minutes for the whole round. The router ended at the same two shorts as the base route, which
its own checker confirmed on the final wires, so the round stopped before writing its database::

   eco: route all: wires destroyed on 63027 nets
   eco: route all: the routed database's guides kept
   eco: router violations found again on the final wires: 2

Both shorts lie on M6 at (85.045, 198.272) to (85.236, 198.304) um, where a wire of
``request_free[6]`` (from ``u_lane3`` to the queue's pin ``request3_free[6]``, which is on M4 at
y = 190.4 um) crosses the queue's east edge by 0.19 um and meets a VDD shape. The base build
carries them too, and sign-off's drc and lvs have not judged it on this pass. Their cause is open,
and with it the top's hold repair, since the round that carries it has not written a database.

Flat timing
-----------

``scripts/flat_timing.tcl`` on the fifth pass's databases (the top before its ECO round, the
lane's ECO round, the queue of the fourth pass; sign-off's netlists and extraction, 2 jobs,
``FLAT_OUT_rtu_top=build/signoff/rtu_top_p5a``)::

   mode   corner   WNS (ps)     TNS (ps)  hold (ps)  result
   func   slow        14.2          0.0        6.2  PASS
   func   fast       201.6          0.0      -21.0  FAIL
   bist   slow        14.2          0.0        6.2  PASS
   bist   fast       201.6          0.0      -21.0  FAIL
   shift  slow      5386.7          0.0        6.2  PASS
   shift  fast      5561.6          0.0      -21.0  FAIL

Setup is met in every mode, the worst path being the lane's own. Hold misses at the fast corner
on the AXI read data into the lanes' loaders (``axi1_rdata[148]`` to
``u_lane1/u_loader.write_data[148]``, -21.0 ps): the port's minimum input delay counts from the
top's mean register arrival (235 ps at the fast corner), while the lane's capture register is
clocked at 310 ps. This is the miss that the top's sign-off reads on the fifth pass's lane views.

Closure table
-------------

Sign-off's figures, slow corner for setup and fast corner for hold, from the fourth pass's final
runs (``pass4.rst``) to this pass's. Slew pins are at the slow, typical and fast corners where they
differ.

.. list-table::
   :header-rows: 1

   * - Figure
     - lane, fourth pass (ECO round)
     - lane, fifth pass (ECO round)
     - top, fourth pass
     - top, fifth pass (before its ECO round)
   * - setup WNS, TNS (ps)
     - -32.3, -174.5
     - +14.2, 0
     - -52.1, -574
     - +20.5, 0
   * - hold WNS (ps)
     - +6.1
     - +5.6
     - +0.8
     - -5.5 (247 endpoints)
   * - slew pins
     - 3, 0, 18
     - 0
     - 378, 75, 66
     - 2
   * - capacitance pins
     - 0
     - 0
     - 1
     - 0
   * - clock pins over 60 ps (typical)
     - 0
     - 1
     - 6
     - 0
   * - port registers over the port skew
     - 0
     - 0
     - 14 of 815
     - 0
   * - global-route overflow
     - 0
     - 0
     - 0
     - 0
   * - DRC
     - 0 (signoff drc)
     - 0 (signoff drc)
     - 0 (signoff drc)
     - 2 router shorts; signoff drc not run
   * - IR drop, VDD (limit 1.0% partition, 2.0% top)
     - 0.54%
     - 0.54%
     - 0.72%
     - not run
   * - throughput (steps per kilocycle per unit)
     - 986 (replays counted)
     - 980
     - 986
     - 980

The queue keeps its fourth-pass build, signed off at +104.0 ps setup and +5.9 ps hold.
