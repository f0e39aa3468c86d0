Runs
====

Each level is built by the ORFS targets in ``flow/flow.mk``, with its work folder under
``build/LEVEL``. The runs below were made while the RTL and the constraints were still being
written. From the first RTL snapshot on, a run reads one copy of the RTL (``make rtl-snapshot``, then
``FLOW_RTL=build/rtl_snapshot/NAME`` on each target). The constraints were read from the checkout
and changed between runs.

Slack is in ps at the slow corner with ideal clocks. "flow" is the flow SDC, which leaves scan_en
and mbist_en free, and "func" is the functional mode's own SDC on the same database. Hold is the
worst hold slack before any hold repair. Overflow is the total of a trial global route of the placed
database, which is not kept. Area is the standard-cell area without taps. The runs up to the
first full pass did not reach routing, so their DRC column is empty.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage
     - WNS flow
     - WNS func
     - TNS flow
     - hold
     - overflow
     - DRC
     - area (um2)
     - record
   * - rtu_lane 1
     - live
     - pin placement
     - 
     - 
     - 
     - 
     - 
     - not run
     - 
     - rtu_lane_pins.rst
   * - rtu_lane 2
     - 20261222_2153
     - placed
     - -92.8
     - +24.7
     - -58,674
     - -5.3
     - 0
     - not run
     - 8,351.5
     - rtu_lane_place.rst
   * - rtu_lane 3
     - 20261222_2153
     - placed
     - -29.1
     - -0.1
     - -3,055
     - -5.4
     - 0
     - not run
     - 8,364.9
     - rtu_lane_place.rst
   * - rtu_lane 4
     - 20261223_0034
     - placed
     - +11.3
     - +11.3
     - 0
     - -5.8
     - 0
     - not run
     - 8,413.6
     - rtu_lane_place.rst
   * - rtu_lane 5
     - 20261223_0034
     - placed
     - +32.1
     - +32.1
     - 0
     - -5.8
     - 0
     - not run
     - 8,411.1
     - rtu_lane_place.rst
   * - rtu_queue 1
     - live
     - placed
     - +150.8
     - 
     - 0
     - 
     - 0
     - not run
     - 3,423.0
     - rtu_queue_place.rst
   * - rtu_queue 2
     - 20261222_2153
     - placed
     - +49.5
     - +151.6
     - 0
     - -1.1
     - 0
     - not run
     - 3,420.9
     - rtu_queue_place.rst
   * - rtu_queue 3
     - 20261223_0034
     - placed
     - +158.0
     - +158.0
     - 0
     - -2.2
     - 0
     - not run
     - 3,421.0
     - rtu_queue_place.rst
   * - rtu_top 1
     - 20261222_2153
     - placed
     - -10,583.9
     - 
     - -22,640,175
     - -10,153.5
     - 91,548
     - not run
     - 7,712.4
     - rtu_top_views.rst
   * - rtu_top 2
     - 20261222_2153
     - placed
     - -428.6
     - 
     - -241,317
     - -9.2
     - 16,229
     - not run
     - 7,537.3
     - rtu_top_place.rst
   * - rtu_lane f76bac1
     - commit f76bac1
     - placed
     - -44.2
     - +13.7
     - -1,904.1
     - -5.9
     - 0
     - not run
     - 8,467.4
     - place_f76bac1.rst
   * - rtu_queue f76bac1
     - commit f76bac1
     - placed
     - +48.8
     - +156.9
     - 0
     - -2.2
     - 0
     - not run
     - 3,423.1
     - place_f76bac1.rst
   * - rtu_top 3
     - 20261223_0034
     - placed
     - -351.9
     - 
     - -124,606
     - -12.3
     - 7,728
     - not run
     - 6,805.1
     - rtu_top_place.rst
   * - rtu_top 4
     - 20261223_0034
     - placed
     - -301.5
     - -301.5
     - -131,725
     - -12.0
     - 423
     - not run
     - 6,799.7
     - rtu_top_place.rst

First full pass
---------------

The partitions' route to GDS and their sign-off runs are recorded in ``partitions_pass1.rst``
(lane: setup -2.5 ps, hold -1.9 ps, 0 router and DRC violations, 65,328 cells; queue: setup
+119.7 ps, hold -0.24 ps, 0 violations, 27,538 cells). The top's placement (-6.0 ps), clock tree and
failed global route are in ``rtu_top_pass1.rst``.

Second pass
-----------

The partitions at their frozen outlines, routed to GDS and judged by a full sign-off run, are in
``partitions_pass2.rst``: the lane at 55.8% utilization (setup -20.4 ps, hold +1.3 ps, IR drop
0.54%, 0 router and DRC violations, 65,013 cells) and the queue at 55.9% (setup +115.2 ps, hold
+7.0 ps, IR drop 0.28%, 0 violations, 27,560 cells). The top on the 323.244 x 437.130 um die is in
``rtu_top_pass2.rst``: placed at +13.3 ps with a trial overflow of 325, and three global routes that
failed (742 and 778 overflow after 30 extra iterations, then the incremental route after repair).

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - WNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
   * - rtu_lane pass 2
     - routed, sign-off
     - -20.4
     - +1.3
     - 0
     - 0
     - 8,953.1
   * - rtu_queue pass 2
     - routed, sign-off
     - +115.2
     - +7.0
     - 0
     - 0
     - 3,596.6
   * - rtu_top pass 2, placed
     - placed
     - +13.3
     - -6.5 before repair
     - 325 (trial)
     - not run
     - 6,859.4
   * - rtu_top pass 2, attempt 1
     - global route failed
     - 
     - 
     - 742
     - not run
     - 
   * - rtu_top pass 2, attempt 2
     - global route failed
     - 
     - 
     - 778
     - not run
     - 
   * - rtu_top pass 2, attempt 3
     - incremental route failed
     - 
     - 
     - 412
     - not run
     - 

Third pass
----------

Every level was built again from the checkout (``pass3.rst``). The partitions came out as in the
second pass. The lane's first ECO round took its setup from -20.4 to -1.3 ps and its slew misses
from 26 to 2. The top, with a buffer on each long partition clock wire and its band buffers moved
off the lanes, routed globally with no overflow and in detail with 21 markers at the die edge,
which the strap trim after routing removes. Its sign-off run is in ``pass3.rst``.

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - WNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
   * - rtu_lane pass 3
     - routed, sign-off
     - -20.4
     - +1.3
     - 0
     - 0
     - 8,953.1
   * - rtu_lane pass 3, ECO round
     - routed, sign-off
     - -1.3
     - +6.4
     - 0
     - 0
     - 
   * - rtu_queue pass 3
     - routed, sign-off
     - +115.2
     - +7.0
     - 0
     - 0
     - 3,596.6
   * - rtu_queue pass 3, ECO round
     - routed, SIGNOFF PASS
     - +115.3
     - +7.0
     - 0
     - 0
     - 3,597.0
   * - rtu_top pass 3, first global route
     - incremental route failed
     - 
     - 
     - 471
     - not run
     - 
   * - rtu_top pass 3
     - routed to GDS
     - 
     - 
     - 0
     - 21 router markers, cut by the strap trim
     - 

Fourth pass
-----------

One box-test unit, the activity counters and the new outlines (``pass4.rst``). The lane's trial at
its derived outline landed at 55.6% and became the final lane. The queue is signed off after an ECO
round that moved three clock pins off a slow leaf wire. The top is placed on the 373.410 um die and
globally routed with the repair that follows, at 0 overflow.

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - WNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
   * - rtu_lane pass 4
     - routed, sign-off
     - -34.2
     - -5.8
     - 0
     - 0
     - 6,182.7
   * - rtu_lane pass 4, ECO round
     - routed, full sign-off run SIGNOFF FAIL (ir, clocks), open on slack and electrical
     - -26.0
     - +6.3
     - 0
     - 0
     - 
   * - rtu_lane pass 4, second ECO round with the clock-pin move
     - routed, full sign-off run SIGNOFF OPEN on slack and electrical
     - -32.3
     - +6.1
     - 0
     - 0
     - 
   * - rtu_queue pass 4, ECO round
     - routed, SIGNOFF PASS
     - +104.0
     - +5.9
     - 0
     - 0
     - 3,539.5
   * - rtu_top pass 4, input registers fixed at the pins
     - global route failed
     - 
     - 
     - 412
     - not run
     - 
   * - rtu_top pass 4
     - global route with repair
     - met (flow SDC)
     - met (flow SDC)
     - 0
     - not run
     - 
   * - rtu_lane pass 4, ECO round with wire splits
     - ECO detailed route stopped
     - 
     - 
     - 
     - unrouted nets
     - 
   * - rtu_top pass 4, on the partitions' ECO views
     - routed, sign-off (setup, hold, slew)
     - -52.1
     - +0.8
     - 0
     - 0 (router)
     - 7,698.9
   * - rtu_top pass 4, ECO round with wire splits
     - killed for memory in its detailed route
     - 
     - 
     - 
     - 
     - 
   * - rtu_top pass 4, ECO round with wire splits, alone
     - detailed route stopped on DRT-1231 in its third iteration; its retry was stopped
     - 
     - 
     - 
     - 
     - 
   * - rtu_top pass 4, sign-off at one job, then --only
     - every check but drc, levels and goals (pass4.rst, Top, sign-off run and own checks)
     - -52.1
     - +0.8
     - 
     - drc not judged
     - 7,698.9
   * - rtu_top pass 4, sign-off --only drc,levels,goals
     - drc passes; levels and goals open (pass4.rst, Top, sign-off run and own checks)
     - 
     - 
     - 
     - 0 (signoff drc)
     - 
   * - rtu_top pass 4, ECO round padded
     - detailed route stopped on DRT-1231 in its third iteration, as before
     - 
     - 
     - 
     - 
     - 
   * - rtu_top pass 4, ECO round routing every net
     - routed, own figures on the flow's extraction (321 slew pins)
     - -147.3
     - -7.5
     - 0
     - 0 (router)
     - 
   * - rtu_top pass 4, second ECO round on it, incremental
     - DRT-1231 in the third iteration; its retry ended at 158 router markers, none found again on the final wires (own figures, 115 slew pins)
     - -96.4
     - +3.9
     - 
     - 0 (158 left-over markers)
     - 
   * - rtu_top pass 4, full sign-off run at 4 jobs
     - every check judged in one run (--record): SIGNOFF OPEN on slack, clocks, electrical, levels, goals (pass4.rst, Top, sign-off run and own checks)
     - -52.1
     - +0.8
     - 
     - 0 (signoff drc)
     - 7,698.9

The top was built again from its placement, with its clock tree and global route on the
partitions' ECO views (0 overflow, flow-SDC setup +0.9 ps after the repair), routed in 74 minutes
at 6 threads to 0 violations, and finished to GDS. Sign-off's run on it is recorded in
``pass4.rst`` (Top, routed).


Fifth pass
----------

The lane and the top built again with the RTL timing restructures, the corrected estimate of the
repair after global routing and the top's new clock tree settings (``pass5.rst``). Slack is
sign-off's, in ps, slow corner for setup and fast corner for hold.

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - WNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - slew pins
   * - rtu_lane pass 5, first build (step count not yet changed)
     - global route with repair; not routed
     - +0.15 (corrected estimate)
     - met (estimate)
     - 0
     - not run
     - 
   * - rtu_lane pass 5
     - routed, sign-off (slack, electrical, clocks)
     - +14.2
     - -5.7
     - 0
     - 0 (router)
     - 0
   * - rtu_lane pass 5, ECO round
     - routed, sign-off (slack, electrical, clocks): 1 clock pin at 69.9 ps
     - +14.2
     - +6.6 (own figure)
     - 
     - 0 (router)
     - 0
   * - rtu_top pass 5, on the fourth pass's lane views
     - routed, sign-off (slack, electrical, clocks): every clock item passes
     - +20.5
     - -5.5
     - 0
     - 2 shorts (router)
     - 2
   * - rtu_top pass 5, ECO round keeping the guides, every net routed again
     - detailed route completed; stopped on the two shorts that the router's checker confirmed
     - 
     - -21.2 before (own figure)
     - 
     - 2 shorts (router)
     - 4 before
   * - flat timing, pass 5 (top before its ECO round)
     - every mode: setup met, hold missed at the fast corner
     - +14.2
     - -21.0
     - 
     - 
     - 

Sixth pass
----------

Further ECO rounds on the fifth pass's lane and top, and the bench's mutant rounds (``pass6.rst``).

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - WNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - slew pins
   * - rtu_lane pass 6, second ECO round
     - one clock pin moved; full sign-off run: SIGNOFF PASS (29 checks)
     - +14.2
     - +5.7
     - 
     - 0 (signoff drc)
     - 0
   * - rtu_top pass 6, ECO round with the M7 strips after pin access
     - every net routed again; the same two shorts as the fifth pass
     - 
     - -21.0 before (own figure)
     - 
     - 2 shorts (router)
     - 4 before
   * - rtu_top pass 6, ECO round with the M7 strips before pin access
     - 116 hold buffers, every net routed again, no violation; full sign-off run: macros and lvs
       fail on the moved lane pins
     - +14.3
     - +4.2
     - 
     - 0 (router)
     - 4 (slow), 2 (typical, fast)
   * - flat timing, pass 6
     - every mode: setup and hold met (top routed to the fourth pass's lane pins)
     - +14.2
     - +4.2
     - 
     - 
     - 
   * - rtu_top pass 6, built again from the floorplan
     - global route: no overflow, setup repaired to +5.5 ps at the 20 ps margin; routed in 53
       minutes at 8 threads to no violation; still on the old lane master of ``1_synth.odb``
     - 
     - 
     - 0
     - 0 (router)
     - 
   * - rtu_top pass 6, built again from ``1_synth.odb`` on the lane's final LEF
     - through the clock tree at the end of the pass; routed in the seventh pass (below)
     - 
     - 
     - 
     - 
     - 

Seventh pass
------------

The top built again on the lane's final views, its ECO round with the slew-limit wire split, and
the partitions' ``--release`` runs (``pass7.rst``).

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - WNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - slew pins
   * - rtu_lane, ``--release`` of the sixth pass's second ECO round
     - SIGNOFF PASS (30 checks)
     - +14.2
     - +5.7
     - 
     - 0 (signoff drc)
     - 0
   * - rtu_queue, full run to renew the record, then ``--release``
     - SIGNOFF PASS (29, then 30 checks)
     - +104.0
     - +5.9
     - 
     - 0 (signoff drc)
     - 0
   * - rtu_top pass 7, from ``1_synth.odb`` to GDS
     - routed in 50.2 minutes at 8 threads to no violation; macros, lvs and clocks pass
     - +12.2
     - -5.7 (92 endpoints)
     - 0
     - 0 (router)
     - 2
   * - rtu_top pass 7, ECO round
     - one wire-split buffer, 333 hold buffers, every net routed again, no violation
     - +21.5
     - +4.8
     - 
     - 0 (router)
     - 0

Release run and the eighth pass
-------------------------------

The release run ``make signoff`` from a clean checkout (``release.rst``), the base records of the
partitions renewed from its builds, the bench's paced round for the top's mutants, the third
throughput attempt (``throughput_attempt3.rst``) and a trial of delay cells for the lane's hold
repair (``lane_hold_cells.rst``).

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - WNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - slew pins
   * - release run, rtu_lane and rtu_queue base configurations
     - routed to GDS side by side; sign-off fails on the old records only (and the queue's 3 clock
       pins before its ECO round); records renewed with ``--record`` from these builds
     - +14.2, +104.1
     - -5.7, +5.9
     - 0
     - 0 (router)
     - 0
   * - release run, rtu_lane and rtu_queue ECO configurations
     - SIGNOFF PASS (30 checks each), every recorded figure equal to the records; ``--release``
       passes on both builds
     - +14.2, +104.0
     - +5.7, +5.9
     - 
     - 0 (signoff drc)
     - 0
   * - release run, rtu_top flow to GDS
     - routed to no violation, wire length 869,332 um, the same at every router iteration as the
       seventh pass's build
     - 
     - 
     - 0
     - 0 (router)
     - 
   * - rtu_top mutants with the paced round (CI, e8b2ace)
     - 27 of 30 and 16 of 20 control mutants, proof complete
     - 
     - 
     - 
     - 
     - 
   * - throughput, third RTL attempt (branch ``throughput-attempt-3``)
     - bench only: 999 with seeds 1 to 3, no replay; not adopted
     - 
     - 
     - 
     - 
     - 
   * - rtu_lane, delay cells for hold repair, from ``3_place.odb``
     - global route only: 55.17% utilization against 56.14%; not adopted
     - +0.1 (estimate)
     - met at 10 ps
     - 
     - 
     - 

Eighth pass
-----------

The register port's mend for its resets (``register_port_resets.rst``), the partitions rebuilt from
a clean build folder, and the top built again from its RTL (``pass8.rst``).

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - WNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - slew pins
   * - rtu_lane and rtu_queue, flows and ECO rounds
     - SIGNOFF PASS (30 checks each), every recorded figure equal to the records
     - +14.2, +104.0
     - +5.7, +5.9
     - 0
     - 0 (signoff drc)
     - 0
   * - rtu_top flow to GDS (12 threads)
     - routed to no violation, 860,933 um; sign-off in part: hold and slew misses for the ECO round
     - +26.3
     - -2.9
     - 0
     - 0 (router)
     - 2
   * - rtu_top ECO round (12 threads)
     - three ``--only`` runs: every check passes but the throughput goal
     - +17.3
     - +4.7
     - 
     - 0 (signoff drc)
     - 0

Ninth pass
----------

The top built again from the register port's power-up mend (ad8b1ab), on the partitions'
eighth-pass ECO views (``pass9.rst``).

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - WNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - slew pins
   * - rtu_top flow, route after clock tree synthesis at 17% (12 threads)
     - failed in global route
     -
     -
     - 568
     -
     -
   * - rtu_top route again, adjustment set in fastroute_top.tcl
     - failed in global route: the floorplan's 17% still held
     -
     -
     - 568
     -
     -
   * - rtu_top route at 11% (global_route_pre.tcl) to GDS
     - routed to no violation, 856,815 um; sign-off in part: clocks, hold and slew misses for the
       ECO round
     - +6.2
     - -2.4
     - 0
     - 0 (router)
     - 3
   * - rtu_top ECO round, first
     - stopped: no clock pin moved (branch nets)
     -
     -
     -
     -
     -
   * - rtu_top ECO round, second
     - stopped: two split nets without guides
     -
     -
     -
     -
     -
   * - rtu_top ECO round, third (12 threads)
     - ``--only`` runs: every check passes but the throughput goal
     - +3.8
     - +0.8
     -
     - 0 (signoff drc)
     - 0
   * - rtu_lane ECO round, signed off again on the top's new RTL
     - SIGNOFF PASS (30 checks), every recorded figure unchanged
     - +14.2
     - +5.7
     -
     - 0 (signoff drc)
     - 0

Tenth pass
----------

A second ECO round on the ninth pass's top, with the partitions' cells derated for the round, for
flat timing's miss through lane 3's output (``pass10.rst``).

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - WNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - slew pins
   * - rtu_lane ECO round, signed off again on the top's RTL of 231ea96
     - SIGNOFF PASS (30 checks), every recorded figure unchanged
     - +14.2
     - +5.7
     -
     - 0 (signoff drc)
     - 0
   * - rtu_top second ECO round, first attempt (12 threads)
     - killed by the out-of-memory handler in its detailed route, with the mutant check beside it
     -
     -
     -
     -
     -
   * - rtu_top second ECO round (12 threads, derate 1.17 on the partitions)
     - whole run SIGNOFF OPEN on the throughput goal alone (31 checks pass); flat timing passes
       (+7.6 / +3.3)
     - +7.6
     - +5.4
     -
     - 0 (signoff drc)
     - 0
