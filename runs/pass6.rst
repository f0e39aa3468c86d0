Sixth pass: the lane signed off, the top's ECO round
===================================================

This pass takes the fifth pass's routed lane and top through further ECO rounds, without a new
build of either. The RTL and the outlines are unchanged; the bench gained two rounds in run
``equal_t`` and a fix to one of them. The queue keeps its fourth-pass build.

Changes
-------

.. list-table::
   :header-rows: 1

   * - Change
     - Reason (report)
     - Record
   * - M7 blockage 1 um inside each partition's east and west edges, at the top's global route and
       before the ECO round's pin access (14047e4, 5b4e5ae)
     - two M6 shorts of ``request_free[6]`` at the queue's east edge in the fifth pass's route and
       ECO round
     - ``pass6_top_shorts.rst``
   * - A second ECO round for the lane, from the first round's database and sign-off's extraction
       of it (``ECO_ROUNDS_rtu_lane = 2``, b954fd4)
     - sign-off clocks: ``u_retire.dec_word2[55]`` at 69.9 ps typical, left on a leaf whose net the
       first round rerouted
     - below
   * - The ECO round routes the nets of confirmed router violations once more before it stops
       (5b4e5ae)
     - a whole top round was lost to two shorts on one net
     - ``pass6_top_shorts.rst``
   * - Run ``equal_t`` ends with a rounding round and an order round (32610a0, e55ba89), and the
       rounding round's search for rays is bounded (1fbdf33)
     - lane mutants 25 of 30; then a time-out of ``equal_t`` in sign-off's gatesim of the routed
       lane
     - ``tb/README.rst``, below

Lane
----

The second round read sign-off's extraction of the first round's database and moved one clock
pin. It added no cell, rerouted the two leaf nets incrementally and took 40 minutes at 3 threads::

   eco: clock pin u_retire.dec_word2\[55\]$_DFF_P_/CLK at 60.2 ps moved from clknet_leaf_469_clk
        to clknet_leaf_468_clk, 2.2 um away
   eco: nets rerouted 2
   eco: router violations found again on the final wires: 0
   eco: after   func   slow  setup    14.21 ps, hold   22.91 ps
   eco: after   func   fast  setup   212.32 ps, hold    5.69 ps

Sign-off's clocks check then passes, with the slowest register clock pin at 58.7 ps at the typical
corner (``g_unit[0].u_unit.side4[18]``, limit 60 ps).

The first full run of the round (``signoff run signoff/rtu_lane_eco.toml --record -j 4``) failed
gatesim only: run ``equal_t`` gave no verdict within 20 minutes on the routed netlist, while it
passed on the synthesized one. The rounding round searched for rays of every pair of far and near
axes on one random root node, without a bound. On the routed netlist the earlier rounds end at
other cycles (the count round drained at cycle 41,007 against 42,032), so the random state at the
round differs, and the root drawn there had no ray for one pair. The round now draws roots until one
gives a ray for every pair and fails after a bounded search. With that, the routed netlist passes
``equal_t`` from every initial state, the RTL passes at seeds 1 to 6, and hand-made copies of the
two bound mutants still fail at seeds 1 to 6.

The second full run passes every check (20.6 minutes at 4 jobs beside the top's run, 12.8 GB peak
for the run's process tree)::

   SIGNOFF PASS rtu_lane_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its mutants check catches 27 of 30 (90%) and its gatesim passes 24 of 24 runs.

Top
---

The first ECO round of this pass added the M7 strips after pin access and ended on the same via
inside the queue as the fifth pass (82 minutes at 6 threads). The strips now go in before pin
access. The second round (63.5 minutes at 8 threads, 21.3 GB) on sign-off's extraction of the
fifth-pass top read hold -21.0 ps at the fast corner on the lanes' AXI data inputs, inserted 116
``BUFx2`` hold buffers, routed every net again on the kept guides and ended without a violation::

   cells inserted 116, resized 0, removed 0
   nets rerouted 231
   route all: wires destroyed on 63028 nets
   route all: the routed database's guides kept
   router violations found again on the final wires: 0
   after   func   slow  setup    14.26 ps, hold    7.86 ps
   after   func   fast  setup   236.43 ps, hold    4.20 ps
   after   func   slew misses 4, capacitance misses 0

The four slew misses were left because the round's ``repair_design`` judges every net by its
placement estimate (the resizer can't rebuild its trees on a routed database's guides), which sees
none of them. The two worst are the loads of ``net19917``, which ``wire19931`` (a ``BUFx16f`` at
x 128.6 um) drives 74 um east across the state macros of both banks to two ``OAI22x1`` gates at
x 202 um (386 ps at the slow corner, limit 320). The repair these nets need is a buffer in the
channel between the macros, chosen from the extracted slew. The round's wire-split step does this,
but its threshold is a slew excess over the driver's, which picked 559 nets on the top; selecting
the nets whose extracted load slew misses the limit is the next change.

The full run of the top's round (``signoff run signoff/rtu_top_eco.toml --record -j 4``, 96.5
minutes beside the lane's runs and the top's new build, 43.5 GB peak for the run's process tree,
while the mutant check held two Yosys processes of 14 GB) passes 24 checks, among them slack
(setup +14.3 ps, hold +4.2 ps), clocks, drc, ir (0.72% and 0.74%), gatesim and frozen, and fails
seven (``excerpts/pass6_top_eco_signoff.txt``)::

   SIGNOFF FAIL rtu_top_eco (not signed off): 24 passed; failed: mutants, crossings, macros, lvs,
   electrical, levels, goals

- macros and lvs: the moved lane pins, below (207 of 63,314 nets open at the lanes' pins).
- electrical: the four slew pins above.
- crossings: the scan inputs into the partitions' chains, which the SDC's false path makes
  asynchronous in func and bist. They are now listed as static crossings in those modes, where
  ``scan_en`` is held low, and ``--only crossings`` passes.
- levels: the lane's signed-off run folder had been emptied by a later run (a ``make -n signoff``,
  which runs the recipe's commands because the recipe calls make) before the check read it.
- mutants (83.3%) and goals (980 steps per kilocycle), as in ``signoff/pending``.

The top does not match the lane's pins
--------------------------------------

Sign-off's macros check of the top's ECO round fails on the lane's view::

   fail lef/rtu_lane: 897 differences from the LEF that the layout was made with: pin axi_araddr[0],
        pin axi_araddr[10], pin axi_araddr[11], pin axi_araddr[12], pin axi_araddr[13] and 892 more

The fifth pass built the top on the fourth pass's lane views, taking the lane's pins to be
unchanged since its outline was. They are not: the fifth pass's lane was built again from
synthesis, and the pin placer put 897 of its 904 pins elsewhere on the same edges (median 2.8 um,
at most 56.4 um for ``axi_arsize[2]``, from the two LEFs). The top's wires therefore end at the
old pin positions, its lvs check fails (6 of 7 items), and every figure of the top and of the flat
timing in this record reads the top's wires to the old positions against the lane's new ones. They
are estimates near the lane's pins until the top is built on the lane's own views.

The fix is the flow's own order: the top's database and every later stage read the partitions'
final views, which ``make`` gives (``floorplan-rtu_top`` depends on ``abstract-rtu_lane``, and
ORFS builds ``1_synth.odb`` again when a LEF of ``ADDITIONAL_LEFS`` is newer). A first rebuild,
started by hand at the floorplan (``resume-rtu_top`` with ``do-floorplan`` onwards), still read
the old lane master, which ``1_synth.odb`` carries from the LEF of its own time: it routed in 53
minutes at 8 threads to no violation, and sign-off's macros check still found the 897 differences.
The second rebuild starts at ``do-1_synth``, whose log reads the lane's final LEF, and its
floorplan holds the new pin positions (``axi_araddr[0]`` at x 113.472 um). It runs to GDS with the
M7 edge strips made at its global route; its ECO round and sign-off are next.

Flat timing
-----------

``scripts/flat_timing.tcl`` on the databases of this pass (the top's and the lane's ECO rounds of
this pass, the queue's of the fourth; sign-off's netlists and extraction, ``FLAT_JOBS=2``, 9.8
minutes). The script joins each net across a partition's edge by name, so it reads the top's wire
to the old pin position together with the lane's wire from the new one::

   mode   corner   WNS (ps)     TNS (ps)  hold (ps)  result
   func   slow        14.2          0.0       22.1  PASS
   func   fast       201.4          0.0        4.2  PASS
   bist   slow        14.2          0.0       22.1  PASS
   bist   fast       201.4          0.0        4.2  PASS
   shift  slow      5385.0          0.0       22.1  PASS
   shift  fast      5561.3          0.0        4.2  PASS

Scan shift
----------

``scripts/scan_shift/scan_shift.py`` passes on every chain of the final netlists: the lane's 12
(7 of 522 flops, 5 of 521), the queue's 6 (one of 562, 5 of 561), and the top's 67 with the
partitions as chain models (12 of 644 flops on ``clk`` and one of 79 on ``csr_clk`` of its own)
(``excerpts/pass6_scan_shift_partitions.txt``, ``excerpts/pass6_scan_shift_top.txt``).

Targets
-------

``scripts/check_targets.py`` on this pass's databases (``excerpts/pass6_check_targets.txt``)
passes every target but one: the lane's routed utilization is 56.14% (6,246.8 um2 of cells and
62.3 um2 of taps over 11,237.7 um2 of core less macros), over the 56.0% that the check allows. The
fifth pass's lane build ended with more repair buffers than the fourth's (55.59%). The queue reads
55.05%, SLVT is 9.0%, 18.8% and 5.7% (9.3% for the chip), the chip's static drop is 1.266% on VDD
and 1.256% on VSS, and the top's channels are at most 8.00 um.

Closure table
-------------

Sign-off's figures, slow corner for setup and fast corner for hold, from the fifth pass's runs
(``pass5.rst``, which carries the fourth pass's too) to this pass's.

.. list-table::
   :header-rows: 1

   * - Figure
     - lane, fifth pass (ECO round)
     - lane, sixth pass (second ECO round)
     - top, fifth pass (before its ECO round)
     - top, sixth pass (ECO round)
   * - setup WNS, TNS (ps)
     - +14.2, 0
     - +14.2, 0
     - +20.5, 0
     - +14.3, 0
   * - hold WNS (ps)
     - +5.6
     - +5.7
     - -5.5 (on the fourth pass's lane views)
     - +4.2
   * - slew pins
     - 0
     - 0
     - 2
     - 4 (slow), 2 (typical, fast)
   * - capacitance pins
     - 0
     - 0
     - 0
     - 0
   * - clock pins over 60 ps (typical)
     - 1
     - 0
     - 0
     - 0
   * - port registers over the port skew
     - 0
     - 0
     - 0
     - 0
   * - global-route overflow
     - 0
     - 0
     - 0
     - 0
   * - DRC
     - 0 (signoff drc)
     - 0 (signoff drc)
     - 2 router shorts
     - 0 (signoff drc); lvs 207 nets open at the moved lane pins
   * - IR drop, VDD and VSS (limit 1.0% partition, 2.0% top)
     - 0.54%
     - 0.54%, 0.52%
     - not run
     - 0.72%, 0.74%
   * - throughput (steps per kilocycle per unit)
     - 980
     - 980
     - 980
     - 980
   * - verdict
     - FAIL (clocks, mutants)
     - PASS
     - not run in full
     - FAIL (7 checks, above)

The queue keeps its fourth-pass build, signed off at +104.0 ps setup and +5.9 ps hold. Flat timing
of this pass meets setup (+14.2 ps) and hold (+4.2 ps) in every mode, against -21.0 ps of hold in
the fifth.
