Release run
===========

The release run builds every level from a clean checkout with ``make signoff``: each level to GDS,
a full ``signoff run`` of its base configuration, its ECO round on sign-off's extraction and a full
run of the ECO configuration, and then the project's own checks. The partitions run side by side,
and the top follows when both partitions' ECO rounds are done. Each step leaves a stamp with its
seconds and verdict in ``build/release/``, so a stopped run goes on from the first unfinished step.

The run was started in a fresh clone of e8408e3 with an empty ``build/`` on this machine (15 cores,
48 GB), at 04:16 UTC on 2026-12-26. The machine's swap file was switched off first, so the run had
the 48 GB alone. It is not finished: this record covers the partitions, the top's flow, its base run
and its ECO round, and the run of the top's ECO configuration and the own checks follow in a later
session.

Partitions
----------

Both partitions' final configurations give SIGNOFF PASS, and every figure that sign-off records
equals the record of the runs that signed them off (``runs/signoff.csv``, e06384c and a297af5), so
the flow rebuilds them exactly at its pinned thread counts.

.. list-table::
   :header-rows: 1

   * - step
     - seconds
     - verdict and figures
   * - rtu_lane flow to GDS (8 threads)
     - 2,864
     -
   * - rtu_queue flow to GDS (4 threads), beside the lane's
     - 2,912
     -
   * - ``signoff/rtu_lane.toml`` (4 jobs)
     - 1,251
     - FAIL on its record only (the first pass's), and open on slack and clocks as in
       ``signoff/pending``: setup +14.2 ps, hold -5.7 ps, cell area 6,246.3 um2
   * - ``signoff/rtu_queue.toml`` (4 jobs)
     - 721
     - FAIL on its record (the second pass's) and on 3 clock pins at 95.5 ps at the typical corner
       (``u_pick.stage2_count[1][9]``), which its ECO round moves: setup +104.1 ps, hold +5.9 ps
   * - rtu_queue ECO round (3 threads)
     - 1,249
     -
   * - rtu_lane ECO round, two rounds (3 threads)
     - 5,126
     -
   * - ``signoff/rtu_queue_eco.toml`` (4 jobs)
     - 681
     - PASS, 30 checks: setup +104.0 ps, hold +5.9 ps, cell area 3,539.5 um2, 26,739 cells at synthesis
   * - ``signoff/rtu_lane_eco.toml`` (4 jobs)
     - 1,143
     - PASS, 30 checks: setup +14.2 ps, hold +5.7 ps, cell area 6,246.8 um2, 40,467 cells at
       synthesis, 980 steps per kilocycle per unit

The release bars hold on both builds as well: ``signoff run signoff/LEVEL_eco.toml --release -D
results=FOLDER`` on the release run's ECO databases gives SIGNOFF PASS for the lane and the queue.

The two base configurations failed on records that dated from early passes. Their records were
renewed from the release run's own base builds with ``signoff run signoff/LEVEL.toml --record -D
results=FOLDER`` (999b55c for the queue, e8b2ace for the lane), and the queue's three clock pins got
a pending row as the lane's had. The top's base record is still the fourth pass's, which its pending
row states.

Stop and resume
---------------

The first form of the recipe named each ECO configuration's run after the stem of its prerequisite
rule, which is the level alone, so the step meant for ``signoff/rtu_queue_eco.toml`` judged
``signoff/rtu_queue.toml`` a second time::

   == rtu_queue: signoff run signoff/rtu_queue.toml -j 4
   make[1]: *** [Makefile:162: build/release/rtu_queue_eco.signoff] Error 1

That run was stopped after 8 minutes, and c20b84b takes the configuration from the target's name.
The whole run was then stopped at 06:51, as soon as the lane's ECO round had left its stamp, and
its clone was brought forward to 3957e1f before ``make signoff`` went on. The commits between change
the bench, ``signoff/pending``, the base records, the documents and the Makefile's release recipe, and
no input of a flow stage, so no finished stage was built again. The top's folder, which its flow had
just begun to fill, was cleared before the run went on.

Memory
------

``build/release/memory.log`` samples the machine's used memory and, from the resumed run on, the
resident memory of the run's own processes. The machine reached 46.0 GB at 05:07, while both
partitions' base runs started beside a mutants check of the bench work whose proof was killed for
memory. The run's own processes held at most 21.7 GB, at 06:56, with both partitions' ECO
configurations judged side by side.

Top
---

The top's flow started at 07:02, when both partitions' ECO rounds were done, and wrote its views of
the partitions from their ECO databases. It routed to no violation, with a total wire length of
869,332 um after every router iteration, the same figures as the seventh pass's build of the top
(``build/rtu_top/logs/.../5_2_route.log`` of each), so the top's flow repeats exactly as well.

The top's flow took 5,436 s at 8 threads. The full run of its base configuration
(``signoff/rtu_top.toml``, 3 jobs, 7,590 s) gives SIGNOFF OPEN with 27 checks passed and only the
items of ``signoff/pending`` open:

.. code-block:: text

   OPEN  electrical   16 of 19 items passed, 1321 s
           fail slew/func/SS: 2 pins over; worst _81430_/A 0.3613 ns (at most 0.32)
   OPEN  slack        51 of 54 items passed, 1322 s
           fail hold/func/FF: -0.005707 ns (at least 0), axi0_rdata[174] to u_lane0/axi_rdata[174]; 92 of 18845 endpoints miss
   PASS  mutants      2 of 2 items passed, 6960 s
   PASS  levels       2 of 2 items passed, 0 s
   OPEN  goals        2 of 3 items passed, 0 s
           fail node_steps_per_kcycle_per_unit: 980 (at least 1000)
   OPEN  record       19 of 24 items passed, 0 s
   SIGNOFF OPEN rtu_top (not signed off): 27 passed; open: slack, electrical, goals, record

Setup is +12.2 ps and the power figure 312.87 mW, as in the seventh pass's check of the same
database. It is the first full run of the top with the bench's paced round, and its mutants check
passes. The record check compares with the fourth pass's figures (its pending row).

The run's own processes reached 46.5 GB at 08:41, in the first minutes of this run, while its
mutant check held two Yosys processes, and the machine 47.2 of its 48 GB. No process was killed,
but the margin is too small, so the top's later runs take 2 jobs (ad8c997).

The top's ECO round (8 threads, 3,829 s) made the seventh pass's edits again: one wire-split
buffer on ``net15488``, 333 hold buffers and one repair buffer, every net routed again on the kept
guides with no violation. Its script reads setup +21.48 ps and hold +4.74 ps on sign-off's
extraction of the base database, with no slew or capacitance miss, as in the seventh pass.

Steps left
----------

The full run of ``signoff/rtu_top_eco.toml`` and the own checks (``make signoff-scripts``) did not
run. The session stopped while the ECO configuration's run had just started, and the machine's
build folder was not kept, so the release run starts again from a clean checkout. Since a14d3f6
changed the top's register port, the next release run builds the eighth pass's top
(``pass8.rst``). The partitions' RTL is unchanged, and their flows and ECO rounds were rebuilt once
more in the eighth pass with every recorded figure unchanged.
