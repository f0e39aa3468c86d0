Tenth pass: a second ECO round on the top for the flat timing miss through a lane's output
==========================================================================================

The ninth pass's top met its own sign-off but missed flat timing by 2.3 ps in func and bist, on
the path from lane 3's last scan-chain flop (``u_lane3/g_unit[0].u_unit.side2[7]``) to
``scan_out[57]`` (``pass9.rst``, section Own checks). This pass finds why the top's sign-off passed
that path, repairs it by a second ECO round on the routed top, and signs the top off again. The RTL
changed by a comment alone (231ea96, the register port's comment under ``csr_rst_n``), and the
partitions' databases are those of the eighth pass.

Changes
-------

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
     - Record
   * - The register port's comment in ``rtu_top.sv`` says what ``csr_rst_n`` alone does since ad8b1ab
       (231ea96)
     - it still gave the rule from before ad8b1ab
     - none; no logic changed
   * - ``ECO_PARTITION_DERATE`` in ``eco.tcl``: a late cell-delay derate on the partitions' instances
       for the round alone; the top takes a second round with 1.17 (``ECO_ROUNDS_rtu_top = 2``,
       ``ECO_ROUND2_PARTITION_DERATE_rtu_top``)
     - a partition's Liberty view reads the paths through its outputs optimistic where the
       partition's own wire behind the pin is long
     - below

Why the top's sign-off passed the path
--------------------------------------

Two ``sta`` sessions of the probe in ``pass10_probe/`` timed the ninth pass's top in func at the
slow corner:

- as the top's sign-off loads it: sign-off's netlist of the top (``layout/final.v``), the partitions'
  slow Liberty views, sign-off's SS extraction and ``constraints/rtu_top/func.sdc`` with the tree
  built (worst slack +3.8 ps, sign-off's figure);
- flat, by ``scripts/flat_timing.tcl`` (worst slack -2.3 ps, the ``make flat-timing`` figure).

For every port of each partition, each session reported the worst setup slack at the top's pins on
the port's net, and ``compare.py`` sets the two side by side
(``excerpts/pass10_partition_outputs.txt``). In lanes 0, 2 and 3, half of the 279 timed outputs
differ by at most 4.3 ps. The path to ``scan_out[57]`` reads
+49.0 ps in the first session and -2.3 ps flat, 51.3 ps apart, and the ``report_checks`` of both
show where::

   top with the lane's view                         flat
   230.7 ^ u_lane3/clk (rtu_lane)                   226.5 ^ clkfeed_u_lane3_3/Y
   736.0 ^ u_lane3/scan_out[2]  slew 237.1, 46.4 fF 544.2 ^ .../side2[7]$_DFF_P_/QN
   742.1 ^ wire17663/A          slew 237.4          627.3 ^ u_lane3/output1218/Y  slew 260.1, 46.4 fF
   818.6 ^ wire17663/Y                              766.1 ^ wire17663/A          slew 454.4
                                                    871.8 ^ wire17663/Y

Lane 3's output buffer ``output1218`` (a ``BUFx3``) stands far from its port: its net inside the
lane holds 38.0 fF and 4.8 kOhm of resistance in all (sign-off's extraction of the lane), against a median of 0.9 fF on
the lane's 315 output nets. Flat timing gives that wire 138.8 ps of delay and a slew of 454 ps at
the top's buffer. The lane's Liberty view has a clock-to-output arc indexed by the load alone,
written with the wire inside; at the top it gives the pin 237 ps of slew and the top's 6 fF of wire
6.1 ps. The top's ``BUFx16f`` then switches 29 ps sooner than flat, and the arc itself reads 28 ps
sooner. The lane is the database that the eighth pass used too, where flat timing met at +1.9 ps;
the top's buffers on this path were not compared with the eighth pass's.

The lane's next longest output nets are ``stat_busy`` (32.7 fF) and ``scan_out[8]`` (15.5 fF); ten
of the 315 exceed 10 fF. At every partition output other than lane 3's ``scan_out[2]``, the view
session reads at least +96.9 ps and flat timing at least +59.8 ps. At lane 1's outputs the
sessions differ by 13.6 ps or more at every port, which was not traced, and at some of the lanes'
data outputs by up to 66.7 ps, where the worst path goes on into another partition's inputs, whose
setup checks the views also read optimistic (``views.rst``). None of those paths is within 50 ps
of failing.

The repair
----------

The top cannot shorten a wire inside a lane. Its own ECO round can make the paths through a lane's
output faster than the view alone asks. ``ECO_PARTITION_DERATE`` gives the partitions' instances a
late cell-delay derate in place of the SDC's 5% for the round's repairs; sign-off still reads the
SDC's. At 1.17 the view's arc on the miss grows from 505.3 to 563.0 ps, 57.7 ps more, which covers
the 51.3 ps that the view left out. In the same session the derate makes that path the only one
that fails (-8.8 ps), so the round touches nothing else for it.

The round (``make -f flow/flow.mk eco-round2-rtu_top``, 12 threads) read sign-off's extraction of
the ninth pass's ECO database (``--only parasitics``, 128 s). Its first attempt was killed by the
kernel's out-of-memory handler 25 minutes in, during the detailed route (21.7 GiB resident), while
the top's mutant check ran beside it with two Yosys processes of 11.5 and 12.8 GiB; the mutant
check finished and passed. Run again alone, the round took 3,945 s with its report and GDS
(``excerpts/pass10_top_eco_round2.txt``)::

   before  func   slow  setup    -9.13 ps, hold   22.26 ps
   before  func   fast  setup   210.58 ps, hold    0.83 ps
   cells inserted 4, resized 2, removed 0
     inserted 4 x BUFx2_ASAP7_75t_R
     resized _52304_: AND4x1_ASAP7_75t_SL to AND4x2_ASAP7_75t_L
     resized wire17663: BUFx16f_ASAP7_75t_R to BUFx16f_ASAP7_75t_SL
   router violations found again on the final wires: 0
   after   func   slow  setup     7.61 ps, hold   22.28 ps
   after   func   fast  setup   216.95 ps, hold    5.40 ps

Its figures are read with the derate, so its setup is not sign-off's. It swapped the ``BUFx16f``
behind the lane's long wire for its SLVT twin, upsized a gate on the path to ``u_done.done_ray[7]``,
and put four hold buffers on the ray table's scan path. Every net was routed again on the kept
guides (3,106 s of detailed route), with no violation.

Flat timing on sign-off's extraction of the round (``FLAT_OUT_rtu_top=build/signoff_spef/rtu_top_eco
FLAT_LOG_DIR=build/flat_timing_pre``, 365 s) passes before the round's sign-off::

   mode   corner   WNS (ps)     TNS (ps)  hold (ps)  result
   func   slow         7.6          0.0       22.3  PASS
   func   fast       198.8          0.0        3.3  PASS
   bist   slow         7.6          0.0       22.3  PASS
   bist   fast       198.8          0.0        3.3  PASS
   shift  slow      5382.2          0.0       22.3  PASS
   shift  fast      5558.8          0.0        3.3  PASS

The worst setup path is now the top's own (``u_leaf.check_full``), and the path through lane 3's
``scan_out[2]`` reads +42.9 ps flat (its falling edge), against +87.2 ps in the session with the
views: the ``BUFx16f_SL`` takes 73.2 ps where the ``BUFx16f`` took 105.8 ps behind the same wire. The
views still read that path 44.4 ps better than flat timing, and every other partition output at
least as well as before: flat timing gives them at least +60.2 ps.

Sign-off of the round
---------------------

The round's checks ran in three ``--only`` runs of one build:

- ``--only design,bench,coverage,mutants -j 3`` on the RTL of 231ea96, while the round's first
  attempt ran (1,306 s, ``excerpts/pass10_top_func.txt``): 27 of 30 mutants (90%) and 16 of 20
  control mutants (80%), with the same survivors as in the ninth pass, and coverage of 99.65% of
  lines and 99.49% of branches;
- every other check but mutants and drc, ``--record -j 5`` (2,450 s,
  ``excerpts/pass10_top_eco_checks.txt``)::

     SIGNOFF PARTIAL rtu_top_eco (not signed off): 28 passed; open: goals; not applicable: antenna,
     faults, record; not run: mutants, drc

- ``--only drc -j 8`` beside it (2,538 s, ``excerpts/pass10_top_eco_drc.txt``): drc passes on 251
  of the die's 1,254 windows, with 176,590 markers in the 18 rules that stock blocks break too.

The lane was signed off again first (``signoff run signoff/rtu_lane_eco.toml -j 3``, 1,627 s,
``excerpts/pass10_lane_eco_signoff.txt``), because the lane is tested by the top's bench and the
top's RTL had changed: SIGNOFF PASS with 30 checks, its record check passing, so every recorded
figure of the lane is unchanged. The top's ``levels`` check then passes.

Setup is +7.6 ps at the slow corner (``u_table.group_ray[0][0]`` to ``u_leaf.check_full``), against
+3.8 ps in the ninth pass, and hold +5.4 ps at the fast corner (``u_table.state[325][1]`` to
``u_table.state[338][0]``), against +0.8 ps. The path from lane 3's ``scan_out[2]`` to
``scan_out[57]`` has +87.3 ps. Shift setup is +5,446.4 ps (``scan_in[45]`` to ``u_lane2``).
Electrical, clocks and crossings (12 items) pass. Power is 312.9 mW and the static drop 1.36% on
``VDD`` and 1.59% on ``VSS``, as in the ninth pass. The routed wire is 856,723 um.

Own checks and views
--------------------

``FLAT_JOBS=3 make flat-timing`` on sign-off's files of the three ECO configurations (399 s,
``excerpts/pass10_flat_timing.txt``) gives the figures of the run before sign-off, and passes::

   mode   corner   WNS (ps)     TNS (ps)  hold (ps)  result
   func   slow         7.6          0.0       22.3  PASS
   func   fast       198.8          0.0        3.3  PASS
   bist   slow         7.6          0.0       22.3  PASS
   bist   fast       198.8          0.0        3.3  PASS
   shift  slow      5382.2          0.0       22.3  PASS
   shift  fast      5558.8          0.0        3.3  PASS

The worst flat hold (+3.3 ps) runs from ``axi1_rdata[112]`` through the top into lane 1's loader.
``make scan-shift`` passes on all 85 chains (``excerpts/pass10_scan_shift.txt``). ``make
check-targets`` (``excerpts/pass10_check_targets.txt``) passes every target but the lane's
utilization (56.14%); the chip's static drop is 1.904% on ``VDD`` and 2.106% on ``VSS`` of the 3%.
``make floorplan-final-rtu_top`` passes (13 chains, 7,807 flops on them, 5 off;
``excerpts/pass10_floorplan_final_top.txt``). ``make -f flow/flow.mk clock-report-rtu_top``
(``excerpts/pass10_clock_report.txt``) gives the registers of ``clk`` 384.0 to 487.6 ps of
insertion delay at the slow corner (mean 439.5 ps, 103.6 ps of skew), against 370.2 to 449.3 ps in
the seventh pass. The hand-off views were written again and ``make views-check`` run on them
(``views.rst``, section Tenth pass). The layout picture is ``rtu_top_final_pass10.png``.

Closure table
-------------

Sign-off's figures of the top, slow corner for setup and fast corner for hold; flat timing's below.

.. list-table::
   :header-rows: 1

   * - Figure
     - top, ninth pass (ECO round)
     - top, tenth pass (second ECO round)
   * - setup WNS (ps)
     - +3.8
     - +7.6
   * - hold WNS (ps)
     - +0.8
     - +5.4
   * - path through lane 3's ``scan_out[2]`` (ps, setup; sign-off's loading)
     - +49.0 (the session with the views)
     - +87.3 (sign-off)
   * - flat timing setup / hold (ps)
     - -2.3 / +0.8 (FAIL)
     - +7.6 / +3.3 (PASS)
   * - slew pins, clock pins over 60 ps
     - 0, 0
     - 0, 0
   * - routed wire length (um)
     - 856,598
     - 856,723
   * - drc
     - pass
     - pass
   * - verdict
     - PARTIAL (--only runs): open on goals alone
     - OPEN (whole run): goals alone

Whole run
---------

Once those checks had passed, ``signoff run signoff/rtu_top_eco.toml -j 3`` ran on the same build
with nothing beside it (6,916 s, ``excerpts/pass10_top_eco_whole.txt``; the machine peaked at
46.5 GB used, 47 minutes in)::

   SIGNOFF OPEN rtu_top_eco (not signed off): 31 passed; open: goals; not applicable: antenna, faults

Its record check passes on the figures that the ``--record`` run wrote, so the whole run repeats
them.

Not run
-------

``--release`` on the top (it cannot pass with the
throughput goal open), and the release run (``make signoff`` from a clean checkout), which now
includes the top's second round. The derate of 1.17 was set from the one path that failed (51.3 ps
on an arc of 505 ps), and no other value was tried. The probe was run on func at the slow corner
alone; bist, whose flat figures equal func's, was not probed.
