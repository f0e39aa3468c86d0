CI run time
===========

CI runs ``.ci/run`` on a clean checkout, which installs pytest and numpy and then runs ``make ci``.
That target runs sign-off's lock, design and bench checks and its coverage on every level, the top's
mutants, the lane through placement with ``check_placed`` in four modes, ``check_floorplan`` and the
failing cases of both, ``signoff run --early`` on every level, the unit benches, the four-state reset
test and the model's tests. Clean-clone CI runs of the earlier Makefile took 2,041 to 2,315 s,
against an aim of 20 minutes.

Every figure below was measured in clean clones of commit 2ee8b79 on the project machine (15 cores,
47 GB) while two place-and-route runs of 6 to 14 threads and 17 to 35 GB shared it, at a load average
of 8 to 18. The times are therefore longer than on an idle machine. Memory is the peak of the summed
resident size of a target's processes, sampled every second.


Cause
-----

The earlier ``ci`` ran every check but the mutants at ``make -j 4`` and then the top's mutant check
alone, because its proof had once been killed for memory (yosys -9) beside the lane's placement and
the other checks. The two long chains therefore ran one after the other. Each target was timed
alone in a clean clone, or beside at most two others:

.. list-table:: Earlier targets, timed alone
   :header-rows: 1

   * - Target
     - Time
     - Peak memory
   * - ``ci-mutants`` (signoff ``-j 4``)
     - 1,534 s
     - 30.4 GB
   * - ``place-rtu_lane`` (synthesis 164 s, floorplan 84 s, placement 329 s, placed review 106 s)
     - 686 s
     - 1.4 GB
   * - ``ci-design``, lane, queue, top
     - 41, 12, 81 s
     - 1.4 GB
   * - ``ci-coverage``, lane, queue, top
     - 48, 13, 115 s
     - 1.5 GB
   * - ``ci-place``, func, shift, bist, flow
     - 56, 55, 45, 53 s
     - 1.2 GB
   * - ``ci-floorplan``
     - 5 s
     - 0.2 GB
   * - ``ci-checks`` (``tests/checks/run.sh`` after the four ``ci-place`` runs)
     - 289 s, about 75 s of its own
     - 4.6 GB
   * - ``ci-early-rtu_lane``
     - 123 s
     - 2.3 GB
   * - ``synth-rtu_queue``, ``ci-early-rtu_queue``
     - 117 s, 77 s
     - 2.0 GB
   * - ``synth-rtu_top``, ``ci-early-rtu_top``
     - 140 s, 132 s
     - 2.4 GB
   * - ``ci-tests`` (alone from a clean build: lane 86 s, queue 9 s, sram 9 s, xprop 26 s, model 25 s)
     - 225 s
     - 0.9 GB

The mutant check is the longest target. Its first 633 s go to preparing the mutants and to two Yosys
conversions of the whole design for its proofs (565 s, 15.3 GB each, both running from the first
minute). Then it runs the bench on the mutants for 867 s at four jobs and writes its report in 32 s.
Each conversion is one Yosys process, while the mutant runs are single-threaded Verilator runs that
share the jobs.


Fix
---

``make ci`` now starts a make of its own, ``make -k -j $(CI_JOBS) ci-all``, so that every check
starts at once and a failure no longer hides the checks after it:

- The mutant check is the first prerequisite of ``ci-all`` and starts at once, beside the rest.
  Its signoff run takes ``CI_MUTANT_JOBS`` (10) jobs, so that its bench runs, which start only after
  the proof phase, use the cores that the other checks have freed by then.
- The lane's stages run in a make of their own (``ci-lane``), which holds one slot from synthesis to
  the placed review. In a first trial the stages were prerequisites of ``ci-all``, and the lane's
  floorplan started 117 s after its synthesis had ended, behind the short checks.
- ``ci-tests`` is split into a target for each unit bench and one for the model's tests, so that
  they share the free slots.
- ``CI_JOBS`` stays at 4. Beside the mutant check's 30.4 GB, the other three slots peak at 4.7 GB,
  so the run should stay below 36 GB, within 47 GB without swap.


Results
-------

Everything but the mutant check was run in a clean clone with ``make -k -j 3`` and the targets of
``ci-all``, which is the three slots that it leaves. The mutant check at 10 jobs and a whole
``make ci`` were not run, because the machine had 14 to 29 GB available, and the mutant check alone
needs 31 GB. Its time at 10 jobs is an estimate from the run at 4 jobs, with the 867 s of bench runs
scaled by the number of jobs.

.. list-table:: CI time, earlier and new Makefile
   :header-rows: 1

   * - Part
     - Earlier
     - New
   * - lane through placement (``place-rtu_lane``, ``ci-lane``)
     - 686 s
     - 735 s, measured
   * - lane chain to the end of ``ci-checks`` and ``ci-early-rtu_lane``
     - about 870 s, from the times above
     - 873 s, measured
   * - short checks (design, coverage, unit benches, early checks of queue and top)
     - beside the lane
     - done at 592 s, measured
   * - all but the mutants
     - about 870 s, from the times above
     - 874 s, measured, peak 4.7 GB
   * - mutant check
     - 1,534 s at 4 jobs, after the rest
     - about 1,010 s at 10 jobs, from the start (estimate)
   * - whole CI
     - 2,041 to 2,315 s in CI, about 2,400 s from the times above
     - about 1,020 s, peak below 36 GB (estimate)

The lane's placement took 735 s instead of 686 s, with the short checks beside it. The mutant
check is still the longest chain, and its proof phase alone takes about ten minutes.


Failures and open points
------------------------

Two checks failed at commit 2ee8b79. The new Makefile reports both, while the earlier one stopped at
the first failure before it reached the mutant check:

- ``ci-mutants`` failed in its one run: 25 of 30 mutants caught (83.3%, at least 85), while the
  control draw passed. The survivor that ``tb/README.rst`` does not list is mutant 21,
  ``granted_half == 1'(h)`` stuck at 1 in the logic of ``u_lane2.u_batch.half_busy``
  (``rtl/rtu_lane_batch.sv`` line 142), which passed all twelve bench runs. The RTL changed after the
  third run recorded there, which moves the draw. It was not checked whether the mutant's proof
  decides on an idle machine.
- ``ci-early-rtu_queue`` failed in all three runs, on the queue's synthesized netlist::

     FAIL  exceptions   2 of 3 items passed, 75 s
             fail paths: 2 of 8 exceptions match no path in any mode: set_false_path at
             constraints/rtu_queue/func.sdc:16, set_false_path at constraints/rtu_queue/bist.sdc:15

  These are the setup false paths from ``scan_in*``, and the scan chains are stitched only after the
  first global placement, so ``scan_in`` drives nothing in that netlist.

The install step was timed only on this machine, where the packages are already present (4 s).
Whether ten jobs change any mutant's verdict was not tested.
