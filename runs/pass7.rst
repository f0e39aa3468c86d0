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
