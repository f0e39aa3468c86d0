Seventh pass: the top built again on the lane's final views
===========================================================

The sixth pass found the top routed to the lane pins of the fourth pass (``pass6.rst``). This pass
builds the top again from its synthesis database on the lane's final views, takes it through an
ECO round with a new wire split for slew, and runs sign-off on it. The RTL, the bench and the
outlines are unchanged, and the partitions keep their databases (the lane's of the sixth pass, the
queue's of the fourth).

Changes
-------

.. list-table::
   :header-rows: 1

   * - Change
     - Reason (report)
     - Record
   * - The top built again from ``do-1_synth`` (``resume-rtu_top``), whose database reads the
       lane's final LEF
     - sign-off's macros and lvs checks of the sixth-pass top: 897 lane pins moved, 207 nets open
     - ``pass6.rst``, below
   * - The ECO round splits nets whose extracted slew misses a limit (``ECO_WIRE_LIMIT``, 300 ps
       on the top), with a buffer halfway between the driver and the far loads, moved along that
       line off any macro (aa412a3)
     - four slew pins after the sixth-pass round (386 ps on ``net19917``, limit 320 ps), which the
       round's design repair, judging placement estimates, did not see
     - below
   * - The top's hand-off views come from its ECO round (527bfcd)
     - the top's sign-off configuration is now ``signoff/rtu_top_eco.toml``
     - below
   * - The queue's record renewed by a full run (a297af5)
     - ``--release`` failed the queue's record check: 8 exceptions and 12 excepted endpoints
       since the scan inputs' setup cut of the fifth pass, against 6 and 0 recorded
     - ``excerpts/pass7_queue_eco_record.txt``

Wire split by the slew limit
----------------------------

The round already split wires whose far loads' extracted slew exceeds the driver's by a set amount
(``ECO_WIRE_SLEW``), but that picked 559 nets on the top. The new selection takes a net when the
extracted slew of its driver or of a load, at the slowest corner, exceeds ``ECO_WIRE_LIMIT``.
A buffer beside the far loads would read the slow wire itself, so the buffer stands halfway
between the driver and the loads' centre.

A trial of the selection alone on the sixth-pass top and its extraction (a copy of ``eco.tcl``
that stops after the split, not kept) first counted every load and picked 256 nets for 525
buffers: most were macro pins (the SRAMs' and the partitions' inputs), which have no slew limit in
sign-off's check. Counting only the standard cells' pins, it picked 6 nets for 10 buffers, among
them ``net19917`` (364 ps over its driver's 22 ps, one buffer at x 169.5, y 160.5 um).

Top
---

The rebuild ran from ``1_synth.odb`` to GDS at 8 threads: placement and clock tree in 10 minutes,
global route with its repairs 15.8 minutes (no overflow on any layer, 992,621 um), detailed route
50.2 minutes (19.0 GB) to no violation.

Sign-off on the rebuilt top before its ECO round (``signoff run signoff/rtu_top.toml --only
parasitics,slack,electrical,clocks,macros,lvs -j 3``, ``excerpts/pass7_top_base_check.txt``)
passes macros (19 items), lvs (7 items) and clocks (24 items), so the top now matches the lane's
pins. Setup is met at +12.2 ps; hold misses at the fast corner by 5.7 ps on 92 endpoints at the
lanes' AXI data inputs, and two pins miss the slew limit (``_81430_/A`` and ``_81560_/A``, 361.3
ps at the slow corner, the far loads of ``net15488``).

The ECO round on that extraction (``make -f flow/flow.mk eco-rtu_top
ECO_SPEF=build/signoff/rtu_top/parasitics``, 62 minutes at 8 threads for the round's script)
split ``net15488`` with one ``BUFx6f``, inserted 333 ``BUFx2`` hold buffers and one ``BUFx16f``
from the design repair, routed every net again on the kept guides and ended without a violation::

   eco: wire split (between): net15488, load slew 81.0 ps over its driver's 280.3 ps, 2 far loads
        in 1 clusters, buffers at (173.0, 168.0)
   eco: cells inserted 335, resized 0, removed 0
   eco: route all: wires destroyed on 62361 nets
   eco: router violations found again on the final wires: 0
   eco: after   func   slow  setup    21.48 ps, hold   20.35 ps
   eco: after   func   fast  setup   191.28 ps, hold    4.74 ps
   eco: after   func   slew misses 0, capacitance misses 0

Sign-off's extraction of the round (``--only parasitics,slack,electrical``) passes slack
(setup +21.5 ps, hold +4.8 ps) and electrical, whose pending row was then removed, with those of
macros, lvs and levels.

The full run of the round (``signoff run signoff/rtu_top_eco.toml --record -j 3``, 7,556 s, 45.0 GB
peak for the run's process tree by ``scripts/memory_sampler.sh``, beside the views and the flat
timing for part of the time) gives SIGNOFF OPEN (``excerpts/pass7_top_eco_signoff.txt``)::

   SIGNOFF OPEN rtu_top_eco (not signed off): 29 passed; open: mutants, goals; not applicable:
   antenna, faults, record

Setup is +21.5 ps (``u_table.alloc_taken`` to ``u_table.state[4][54]``), hold +4.8 ps at the fast
corner (``axi1_rdata[144]`` to ``u_lane1/axi_rdata[144]``), and shift setup +5,390.0 ps (an output).
The two open items are those of ``signoff/pending``: mutants 25 of 30 (83.3%) and 15 of 20 control
mutants (75%), as in the sixth pass, and 980 steps per kilocycle per unit against 1,000.

Two figures moved against the sixth pass without a change that was meant to move them. The power
check gives 312.9 mW against 66.5 mW, which is the fourth pass's order (310.5 mW) again: the top's
own instances draw 29.8 mW (the sum of ``power/instances.tsv``), so the sixth pass's figure left
out most of the partitions' power. The static drop of the top is 1.36% on ``VDD`` and 1.59% on
``VSS`` (8.6 and 10.0 mV, both worst at ``u_lane2``), against 0.72 and 0.74% in the sixth pass,
still within the top's 2.0%. Neither cause was traced. With the lane's own drop the chip's worst
path is 1.903% and 2.106% of the 3% (``scripts/check_targets.py``).

Partitions
----------

``signoff run signoff/rtu_lane_eco.toml --release`` gives SIGNOFF PASS with 30 checks
(``excerpts/release_rtu_lane_eco.txt``). The queue's first ``--release`` run failed its record
check only: the scan inputs' setup cut of the fifth pass gave the queue 8 exceptions and 12
excepted endpoints, against the 6 and 0 of its fourth-pass record. A full run with ``--record``
renewed it (SIGNOFF PASS, 29 checks, ``excerpts/pass7_queue_eco_record.txt``), and ``--release``
then passes with 30 checks (``excerpts/release_rtu_queue_eco.txt``).

Flat timing, scan shift, views
------------------------------

``make flat-timing`` on sign-off's netlists and extraction of the final levels (``FLAT_JOBS=2``,
``excerpts/pass7_flat_timing.txt``)::

   mode   corner   WNS (ps)     TNS (ps)  hold (ps)  result
   func   slow        14.3          0.0       20.4  PASS
   func   fast       185.6          0.0        5.6  PASS
   bist   slow        14.3          0.0       20.4  PASS
   bist   fast       185.6          0.0        5.6  PASS
   shift  slow      5395.5          0.0       20.4  PASS
   shift  fast      5545.6          0.0        5.6  PASS

``make scan-shift`` passes on all 85 chains of the final netlists: 12 of the lane, 6 of the queue
and 67 of the top (``excerpts/pass7_scan_shift.txt``). The clock report of the top's round
(``excerpts/pass7_clock_report.txt``) gives ``clk`` at the registers 370.2 to 449.3 ps at the slow
corner (skew 79.1 ps) and ``csr_clk`` 75.7 to 77.5 ps. The views and their check are in
``views.rst``, section Seventh pass.

Closure table
-------------

Sign-off's figures of the top, slow corner for setup and fast corner for hold.

.. list-table::
   :header-rows: 1

   * - Figure
     - top, sixth pass (ECO round, old lane pins)
     - top, seventh pass (before its ECO round)
     - top, seventh pass (ECO round)
   * - setup WNS, TNS (ps)
     - +14.3, 0
     - +12.2, 0
     - +21.5, 0
   * - hold WNS (ps)
     - +4.2
     - -5.7 (92 endpoints)
     - +4.8
   * - slew pins
     - 4 (slow), 2 (typical, fast)
     - 2 (slow)
     - 0
   * - clock checks
     - pass
     - pass
     - pass
   * - macros, lvs
     - fail (897 pins moved, 207 nets open)
     - pass
     - pass
   * - drc
     - pass
     - not run
     - pass
   * - IR drop, VDD and VSS (limit 2.0%)
     - 0.72%, 0.74%
     - not run
     - 1.36%, 1.59%
   * - mutants
     - 83.3%
     - not run
     - 83.3%
   * - throughput (steps per kilocycle per unit)
     - 980
     - not run
     - 980
   * - verdict
     - FAIL (7 checks)
     - PARTIAL (--only)
     - OPEN (mutants, goals)

Open
----

- Top mutants (83.3%) and throughput (980), as in ``signoff/pending``; both need RTL or bench work,
  not layout.
- The lane's routed utilization, 56.14% against the own check's 56.0%.
- The rise of the top's static drop and power figure against the sixth pass, not traced.
- ``--release`` on the top, and the release run ``make signoff`` from a clean checkout, were not run.

Targets
-------

``make check-targets`` on the final databases (``excerpts/pass7_check_targets.txt``) passes every
target but the lane's routed utilization (56.14%, unchanged since the sixth pass). SLVT is 9.0%,
18.8% and 5.8% (9.3% for the chip), the chip's static drop is 1.903% on ``VDD`` and 2.106% on
``VSS`` of the 3%, and the top's channels are at most 8.00 um.
