Eighth pass: the top built again for the register port's resets
=================================================================

Commit a14d3f6 changed the top's register port (``register_port_resets.rst``), so this pass builds
the top again from its RTL, takes it through its ECO round and signs it off. The partitions' RTL is
unchanged. The machine's build folder of the earlier sessions was not kept, so both partitions
were built again from their committed files first, with their ECO rounds.

Changes
-------

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
     - Record
   * - Register port: no access in the ``clk`` side's reset, the acknowledge kept through it until
       the request drops, the ``csr_clk`` side's request reset from its synchronizer (a14d3f6)
     - a read acknowledged while ``rst_n`` crossed returned a reloaded word, and both resets at
       their minimum lengths served a power-up state as an access
     - ``register_port_resets.rst``
   * - The top's flow and ECO round at 12 threads instead of 8 (cc86160)
     - the top runs alone after the partitions' rounds
     - below

Partitions
----------

The partitions were built from a clean build folder in /work/main at 8 (lane) and 4 (queue)
threads side by side, and each ECO round took its input from sign-off's extraction of the routed
database (``signoff run signoff/LEVEL.toml --only parasitics``), in place of the base
configuration's full run that the release run makes.

.. list-table::
   :header-rows: 1

   * - step
     - seconds
     - result
   * - rtu_lane flow to GDS (8 threads)
     - about 3,460
     - with the bench's builds on the machine as well
   * - rtu_queue flow to GDS (4 threads)
     - about 3,410
     -
   * - rtu_queue extraction and ECO round (3 threads)
     - 1,305
     -
   * - rtu_lane extraction and two ECO rounds (3 threads)
     - 5,566
     -
   * - ``signoff run signoff/rtu_queue_eco.toml -j 4``
     - 734
     - SIGNOFF PASS, 30 checks: setup +104.0 ps, hold +5.9 ps, cell area 3,539.5 um2, 26,739
       cells at synthesis, 22.65 mW
   * - ``signoff run signoff/rtu_lane_eco.toml -j 4``
     - 1,347
     - SIGNOFF PASS, 30 checks: setup +14.2 ps, hold +5.7 ps, cell area 6,246.8 um2, 40,467
       cells at synthesis, 61.62 mW

Both runs pass their record check, so every figure equals the record of the runs that signed the
partitions off. Their benches are the top's, with this pass's RTL and the new sweep of run
``resets``.

Top
---

The top's flow ran from synthesis to GDS at 12 threads in 5,350 s, with the partitions' views
written from their ECO databases. Global placement took 288 s. The first global route needed 12
extra iterations and ended with no overflow on any layer (982,128 um). The repair after it inserted
977 buffers for slew and capacitance, 223 for setup and 812 hold buffers. The detailed route took
2,745 s (19.7 GB) and ended with no violation at 860,933 um, against 869,332 um in the seventh pass.

Sign-off's extraction of the base database (``signoff run signoff/rtu_top.toml --only
parasitics``, 126 s) fed the ECO round. The round's script read it as::

   eco: before  func   slow  setup    26.26 ps, hold   24.99 ps
   eco: before  func   fast  setup   226.41 ps, hold   -2.51 ps
   eco: before  func   slew misses 2, capacitance misses 0

Sign-off on the base database (``signoff run signoff/rtu_top.toml --only
parasitics,slack,electrical,clocks,macros,lvs -j 3``, ``excerpts/pass8_top_base_check.txt``)
passes macros, lvs and clocks. Setup is met at +26.3 ps, hold misses at the fast corner by 2.9 ps
on 55 endpoints at the lanes' AXI data inputs (``axi1_rdata[11]`` to ``u_lane1/axi_rdata[11]``),
and two pins miss the slew limit at the slow corner (``_50797_/A`` at 323.8 ps and ``_57721_/A``
at 323.7 ps). The pending rows of the base configuration now give these figures.

The ECO round (``make eco-rtu_top ECO_SPEF=build/signoff_spef/rtu_top/parasitics``, 12 threads,
3,210 s) split three nets with four ``BUFx6f`` (``net16570``, ``treelet_base[17]`` and
``net16671``), inserted 168 ``BUFx2`` hold buffers, routed every net again on the kept guides and
ended without a violation::

   eco: cells inserted 172, resized 0, removed 0
   eco: router violations found again on the final wires: 0
   eco: after   func   slow  setup    17.27 ps, hold   25.61 ps
   eco: after   func   fast  setup   220.23 ps, hold    4.84 ps
   eco: after   func   slew misses 0, capacitance misses 0

Sign-off of the round
---------------------

The round's checks ran in three ``--only`` runs of the same build instead of one whole run, so
that the function checks could run while the partitions were still being built:

- ``--only design,bench,coverage,mutants -j 3`` on the RTL of a14d3f6 and the bench of 207af17,
  beside the partitions' ECO rounds (1,319 s, ``excerpts/pass8_top_func.txt``): mutants 27 of 30
  (90%) and 16 of 20 control mutants (80%), coverage 99.65% of lines and 99.49% of branches;
- every other check but drc, ``--record -j 5`` (1,872 s, ``excerpts/pass8_top_eco_checks.txt``)::

     SIGNOFF PARTIAL rtu_top_eco (not signed off): 28 passed; open: goals; not applicable:
     antenna, faults, record; not run: mutants, drc

- ``--only drc``, first at 2 jobs beside it, which did about two of its 251 windows a minute and
  was stopped, then at 8 jobs (2,303 s, ``excerpts/pass8_top_eco_drc.txt``): drc passes on 251 of
  the die's 1,254 windows, with 179,652 markers in the 18 rules that stock blocks break too.

Setup is +17.3 ps (``u_leaf.parked[0]`` to ``u_table.group_ray[0][10]``), hold +4.7 ps at the fast
corner, and shift setup +5,426.8 ps (an output). ``crossings`` passes with 12 items: the
synchronizer ``u_csr_port.u_reset_sync`` and its crossing entry are gone, and the read data's
reason now holds. The one open item is the throughput goal (980), as in ``signoff/pending``. The
power figure is 312.84 mW and the static drop 1.36% on ``VDD`` and 1.59% on ``VSS``, as in the
seventh pass. Synthesis gives 52,046 cells against 52,314.

Own checks
----------

``FLAT_JOBS=2 make flat-timing`` (``excerpts/pass8_flat_timing.txt``) passes in every mode, with
setup +1.9 ps at the slow corner on ``launch_valid`` to ``u_launch.t_max[8]``, an input path of the
top at its port budget, and hold +2.8 ps at the fast corner. Both are thinner than in the seventh
pass (+14.3 and +5.6 ps), and the cause was not looked into. ``make scan-shift`` passes on all 85
chains (``excerpts/pass8_scan_shift.txt``). ``make check-targets``
(``excerpts/pass8_check_targets.txt``) passes every target but the lane's utilization (56.14%); the
chip's static drop is 1.903% on ``VDD`` and 2.106% on ``VSS`` of the 3%.

``make floorplan-final-rtu_top`` failed on the routed top in this clean build: the top's outline
was read from the lane's base LEF, which only the ECO round's views hold, and the scan rule flagged
every scan output that a partition drives, which is each partition's own chain. 672a241 mends the
script, which then passes on the top; a dump with a top flop moved behind lane 0's scan output still
fails it. ``floorplan-final-rtu_queue`` passes, and ``floorplan-final-rtu_lane`` fails on the
lane's utilization as above.

Closure table
-------------

Sign-off's figures of the top, slow corner for setup and fast corner for hold.

.. list-table::
   :header-rows: 1

   * - Figure
     - top, seventh pass (ECO round)
     - top, eighth pass (before its ECO round)
     - top, eighth pass (ECO round)
   * - setup WNS (ps)
     - +21.5
     - +26.3
     - +17.3
   * - hold WNS (ps)
     - +4.8
     - -2.9 (55 endpoints)
     - +4.7
   * - slew pins
     - 0
     - 2 (slow)
     - 0
   * - routed wire length (um)
     - 869,791
     - 860,933
     - 861,301
   * - crossings
     - pass (13 items)
     - not run
     - pass (12 items)
   * - drc
     - pass
     - not run
     - pass
   * - verdict
     - OPEN (mutants, goals)
     - PARTIAL (--only)
     - PARTIAL (--only runs): open on goals alone

Not run
-------

A whole run of ``signoff/rtu_top_eco.toml``, ``--release`` on the top, ``make views`` and
``make views-check``, and the clock report of the round.
