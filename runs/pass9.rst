Ninth pass: the top built again for the register port's power-up mend
=======================================================================

Commit ad8b1ab changed the top's register port again (``register_port_resets.rst``, section
``csr_clk`` starting late): the ``clk`` side samples ``csr_rst_n`` through a synchronizer of its own
and serves no access while it sees it low. This pass builds the top from that RTL, takes it through
its ECO round and signs it off. The partitions' RTL is unchanged, and the top reads the views of
their eighth-pass ECO databases, which were kept in the build folder.

Changes
-------

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
     - Record
   * - ``u_csr_reset_seen`` on ``clk`` gates the register block's access, and the SDC bounds
       ``csr_rst_n`` to it by one ``clk`` period (ad8b1ab)
     - with ``csr_clk`` starting after ``clk``, the request flop could still hold its power-up
       value when the ``clk`` side left reset
     - ``register_port_resets.rst``
   * - The route after clock tree synthesis at an 11% layer adjustment (52a2a62)
     - the route at 17% ended with an overflow of 568
     - below

Global route
------------

The flow ran from synthesis at 12 threads. Placement ended at +9.1 ps of setup, and its trial route
found 5 global-routing cells with overflow, against 1 in the eighth pass. The route after clock tree
synthesis then failed at the 17% layer adjustment that the floorplan stores::

   [INFO GRT-0096] Final congestion report:
   M4             1079530        283731           26.28%             2 /  0 / 241
   M5             1134279        241559           21.30%             0 /  5 / 104
   M6              888471        231540           26.06%             3 /  0 / 167
   M7              902147         96289           10.67%             0 /  3 / 56
   Total          6656928       1553290           23.33%             5 /  8 / 568
   [INFO GRT-0018] Total wirelength: 1033863 um
   [WARNING GRT-0704] Try reduce the layer adjustment from 17% to 11%
   [ERROR GRT-0116] Global routing finished with congestion.

The router had run its 20 extra iterations three times, dropping the non-default rule of
``clknet_0_clk`` and then of ``net17652`` between them (29 minutes). Its congestion reports put
the last overflowing cells at the west pin edge of bank 0's state macro (x = 150 um, y = 145 to
227 um), where the macro leaves 6 or 7 tracks a cell, and at the north-east corner of lane 2 beside
the channel between the southern lanes (x = 158 um, y = 107 to 111 um). The cell counts around both
spots are within 5% of the eighth pass's placement, so the overflow is not a change of the logic.
The layout picture (``rtu_top_final_pass9.png``) shows the top's logic spread further east along the
north band of the strip than in the eighth pass.
The eighth pass had needed 12 extra iterations at the same setting.

A first retry with the adjustment lowered in ``fastroute_top.tcl`` changed nothing, because the
flow reads that file only at the floorplan, which stores the setting in the database. The second
retry sets ``GRT_LAYER_ADJUSTMENT`` (0.11) in ``global_route_pre.tcl`` before the route, and the
floorplan's 17% stays for placement's congestion estimate. It ended without overflow after 10 extra
iterations::

   Total          7345989       1474334           20.07%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 966009 um

The repair after it inserted 849 buffers for slew and capacitance, 106 for setup and 684 hold
buffers, and ended at +20.1 ps against the corrected wire estimate. The detailed route took 3,150 s
(21.0 GB) and ended with no violation at 856,815 um.

Sign-off's extraction of the base database (``signoff run signoff/rtu_top.toml --only parasitics``,
104 s) fed the ECO round. Sign-off on the base database (``--only
parasitics,slack,electrical,clocks,macros,lvs -j 3``, 2,005 s, ``excerpts/pass9_top_base_check.txt``)
passes parasitics, macros and lvs. Setup is met at +6.2 ps
(``g_lane_port[3].u_port.report_held`` to ``u_done.done_ray[7]``), hold misses at the fast corner by
2.4 ps on 4 endpoints of the ray table's scan path, and three pins miss the slew limit at the slow
corner (``_70615_/A1`` at 359.2 ps the worst). The clocks check failed, which it had not in the
eighth pass::

   FAIL  clocks       21 of 24 items passed, 2003 s
           fail slew/func/TT: 125.64 ps (at most 60), u_table.count[1][80]$_DFF_P_/CLK; 2 of 7812 pins over

The clock tree had hung two registers on branch nets above the leaves (``u_table.count[1][80]`` on
``clknet_7_73_0_clk``, which drives five leaf buffers, and ``u_table.group_ray[1][4]`` on
``clknet_7_75_0_clk``). The round's clock-pin mover looked only at leaf nets, so a first ECO round
reported ``clock pins moved 0`` and was stopped after 37 minutes. c8216c4 lets the top's round move
such pins as well (``ECO_CLOCK_BRANCH``), and the round that followed moved both::

   eco: clock pin u_table.count\[1\]\[80\]$_DFF_P_/CLK at 119.2 ps moved from clknet_7_73_0_clk to clknet_leaf_286_clk, 2.4 um away
   eco: clock pin u_table.group_ray\[1\]\[4\]$_DFFE_PP_/CLK at 74.0 ps moved from clknet_7_75_0_clk to clknet_leaf_323_clk, 1.0 um away

That round then stopped in its detailed route. Two of the four nets that its wire splits made
(``eco_wire_net21057`` and ``eco_wire_net21058``, the splits of ``net15727`` and ``net15086``) came
out without wires, and the two extra routing passes of ``eco.tcl`` changed nothing::

   eco: routing pass 1: 2 nets without wires: eco_wire_net21057 eco_wire_net21058
   eco: routing pass 2: 2 nets without wires: eco_wire_net21057 eco_wire_net21058
   [INFO DRT-0157] Number of guides:     635189

The router read the same 635,189 guides in every pass, so these nets never had a guide. The round
made them before it started the incremental global route, which routes only the nets that change
after its start, so a split net gets a guide only if a later step moves or changes it. Which later
step did so for the other two split nets, and for the eighth pass's four, was not looked into. The
round was stopped, and ``ECO_INCREMENTAL_FIRST`` (209152e) now starts the incremental route ahead
of the round's first edit at the top. The partitions' recorded rounds keep the old order.

The third round (``make eco-rtu_top ECO_SPEF=build/signoff_spef/rtu_top/parasitics``, 12 threads,
3,592 s) made the same edits, and its router read 635,070 guides and routed every net::

   eco: cells inserted 31, resized 0, removed 0
   eco:   inserted 4 x BUFx6f_ASAP7_75t_L
   eco:   inserted 27 x BUFx2_ASAP7_75t_R
   eco: router violations found again on the final wires: 0
   eco: after   func   slow  setup     3.76 ps, hold   22.26 ps
   eco: after   func   fast  setup   234.13 ps, hold    0.83 ps
   eco: after   func   slew misses 0, capacitance misses 0

Sign-off of the round
---------------------

The round's checks ran in three ``--only`` runs of one build, as in the eighth pass:

- ``--only design,bench,coverage,mutants -j 3`` on the RTL of ad8b1ab while the flow ran (1,439 s,
  ``excerpts/pass9_top_func.txt``): 27 of 30 mutants (90%) and 16 of 20 control mutants (80%), the
  same seven survivors as in the eighth pass, and coverage of 99.65% of lines and 99.49% of
  branches;
- every other check but drc, ``--record -j 5`` (2,064 s, ``excerpts/pass9_top_eco_checks.txt``)::

     SIGNOFF FAIL rtu_top_eco (not signed off): 27 passed; failed: levels; open: goals; not
     applicable: antenna, faults, record; not run: mutants, drc

- ``--only drc -j 8`` beside it (2,463 s, ``excerpts/pass9_top_eco_drc.txt``): drc passes on 251
  of the die's 1,254 windows, with 176,571 markers in the 18 rules that stock blocks break too.

Setup is +3.8 ps at the slow corner (``g_lane_port[3].u_port.report_held`` to
``u_done.done_ray[7]``), against +17.3 ps in the eighth pass, and hold +0.8 ps at the fast corner
(``u_table.count[1][576]`` to ``u_table.state[268][0]``). Shift setup is +5,409.5 ps (``u_lane3`` to
``scan_out[57]``). Electrical and clocks pass, so the round repaired the three slew pins and the two
clock pins of the base database. ``crossings`` passes with 12 items, the new synchronizer
``u_csr_reset_seen`` under the reset entries. Power is 312.9 mW and the static drop 1.36% on
``VDD`` and 1.59% on ``VSS``, as in the eighth pass. Synthesis gives 52,070 cells, 24 more than the
eighth pass's RTL.

``levels`` failed because the lane's sign-off predates the RTL change::

   FAIL  levels       1 of 2 items passed, 0 s
           fail rtu_lane: build/signoff/rtu_lane_eco/report.json says PASS, but changed since: rtl/rtu_top.sv, rtl/rtu_top_registers.sv

The lane has no bench of its own: it is tested where it stands, by the top's bench, so every change
of the top's RTL makes its sign-off stale. ``signoff run signoff/rtu_lane_eco.toml -j 4`` was run
again on the unchanged lane database (1,375 s, ``excerpts/pass9_lane_eco_signoff.txt``). It gives
SIGNOFF PASS with 30 checks, and its record check passes, so every recorded figure of the lane is
unchanged. ``--only levels`` on the top afterwards passes (``excerpts/pass9_top_levels.txt``), so
every check of the top's ECO round passes but the throughput goal.

Own checks
----------

``make scan-shift`` passes on all 85 chains (``excerpts/pass9_scan_shift.txt``). ``make
check-targets`` (``excerpts/pass9_check_targets.txt``) passes every target but the lane's
utilization (56.14%); the chip's static drop is 1.904% on ``VDD`` and 2.106% on ``VSS`` of the 3%.
``make floorplan-final-rtu_top`` passes (13 chains, 7,807 flops on them, 5 off: the first stages of
the synchronizers, ``u_csr_reset_seen`` among them). The first ``make flat-timing`` ran while the
lane's sign-off was emptying its folder and stopped on the missing lane SPEF::

   Error: flat_timing.tcl, 394 couldn't open "/work/main/build/signoff/rtu_lane_eco/parasitics/FF.spef": no such file or directory

Run again after the lane's sign-off (``FLAT_JOBS=4 make flat-timing``, 459 s,
``excerpts/pass9_flat_timing.txt``), flat timing fails setup in func and bist by 2.3 ps on one
path, where the eighth pass had passed at +1.9 ps::

   mode   corner   WNS (ps)     TNS (ps)  hold (ps)  result
   func   slow        -2.3         -2.3       22.3  FAIL
   func   fast       191.4          0.0        0.8  PASS
   shift  slow      5357.7          0.0       22.3  PASS

The path runs from lane 3's last scan-chain flop (``u_lane3/g_unit[0].u_unit.side2[7]``) through
the lane's output buffer and the top's wire buffers (``wire17663``, a ``BUFx16f`` with 244.5 ps of
wire behind it) to ``scan_out[57]``, which the SDC holds to the test outputs' budget of 40% of the
``clk`` period in every mode. The top's sign-off, which times the lane by its slow Liberty view,
passes it, and that view reads the lane's outputs up to 25.2 ps optimistic (``views.rst``). The
miss stands in ``signoff/pending`` and was not repaired in this pass.

Closure table
-------------

Sign-off's figures of the top, slow corner for setup and fast corner for hold.

.. list-table::
   :header-rows: 1

   * - Figure
     - top, eighth pass (ECO round)
     - top, ninth pass (before its ECO round)
     - top, ninth pass (ECO round)
   * - setup WNS (ps)
     - +17.3
     - +6.2
     - +3.8
   * - hold WNS (ps)
     - +4.7
     - -2.4 (4 endpoints)
     - +0.8
   * - slew pins
     - 0
     - 3 (slow)
     - 0
   * - clock pins over 60 ps (typical)
     - 0
     - 2
     - 0
   * - routed wire length (um)
     - 861,301
     - 856,815
     - 856,600
   * - crossings
     - pass (12 items)
     - not run
     - pass (12 items)
   * - drc
     - pass
     - not run
     - pass
   * - verdict
     - PARTIAL (--only runs): open on goals alone
     - FAIL (--only): clocks, with slack and electrical open
     - PARTIAL (--only runs): open on goals alone

Not run
-------

A whole run of ``signoff/rtu_top_eco.toml``, ``--release`` on the top, ``make views`` and
``make views-check``, the clock report of the round, and the release run (``make signoff`` from a
clean checkout).
