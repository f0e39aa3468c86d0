Fourth pass: one box-test unit and new outlines
===============================================

This pass sets ``BOX_UNITS`` to 1, adds the activity counters that count throughput where it
happens, fixes the queue's acceptance of a request while its logic is in reset, lets the top drive
the fixed AXI4 read fields, and redraws the lane's outline and the die from the 1-unit netlist. The
RTL is frozen again at the commit named in the specification (Outlines). Every level was built from
an empty build folder with ``make final-rtu_lane``, ``make final-rtu_queue`` and, for the top,
``make -f flow/flow.mk resume-rtu_top`` with the ORFS steps of each stage.

First synthesis
---------------

.. list-table:: Cells at first synthesis (yosys, ``synth_stat.txt``)
   :header-rows: 1

   * - Level
     - Two units (first pass)
     - One unit (this pass)
     - Planned (specification)
   * - ``rtu_lane``, each
     - 60,410
     - 40,672 (41,023 in the scan netlist, 5,769.7 um2)
     - 40,700
   * - ``rtu_queue``
     - 27,500
     - 26,742
     - 27,500
   * - ``rtu_top``, own logic
     - 45,477 (sign-off size check)
     - 52,109 (47,370 counted as the sign-off size check counts)
     - 46,000
   * - chip
     - about 314,600
     - 241,539
     - 119,000 stated

The top grew by 584 registers for the activity counters (8 input flops, 288 counters and 288
snapshot registers). The chip stays about twice its stated size, because the lane is nearly twice
its stated 22,000 cells without its second unit and the top's per-ray tables are four times its
stated 12,000.

Before and after
----------------

The third pass built the RTL of the first full pass (frozen at b576e7d) at its outlines. Figures
are sign-off's unless marked.

.. list-table::
   :header-rows: 1

   * - Figure
     - third pass (two units)
     - this pass (one unit)
   * - lane routed cells (no taps, no filler)
     - 65,013, 8,953.1 um2
     - 45,055, 6,182.7 um2
   * - lane die (um)
     - 157.518 x 133.920
     - 157.518 x 102.060
   * - lane setup WNS and TNS, routed
     - -20.4 ps, -69.4 ps
     - -34.2 ps, -179 ps; -26.0 ps after the first ECO round, -32.3 ps after the second
   * - lane hold, routed
     - +1.3 ps
     - -5.8 ps; +6.3 and +6.1 ps after the two ECO rounds
   * - lane slew pins (slow, fast)
     - 26
     - 14 and 18; 3 and 18 after the ECO round
   * - lane IR drop
     - 0.54% (limit 0.5%)
     - 0.54% (limit 1.0%)
   * - queue routed cells
     - 27,560, 3,596.6 um2
     - 27,011, 3,539.5 um2
   * - queue setup and hold
     - +115.2 ps, +7.0 ps
     - +104.0 ps, +5.9 ps
   * - queue slew pins, clock slew
     - 12, passed
     - 0, 95.5 ps before the ECO round, 56.1 ps after
   * - top die (um)
     - 323.244 x 437.130
     - 323.244 x 373.410
   * - top cells
     - 54,400 routed
     - 58,471 routed (7,698.9 um2), 7,267 taps
   * - top overflow at global route
     - 471, then 0 without the repair
     - 0 with the repair
   * - top setup, hold
     - -258.2 ps, -22.5 ps routed (TNS -3,024.1 ps, flat timing)
     - -52.1 ps (29 endpoints, -574 ps in all), +0.8 ps routed
   * - top slew pins, DRC
     - 421, 11 markers
     - 378 (slow), 75 (typical), 66 (fast); 0 router violations, signoff drc 0 violations
   * - top IR drop
     - 1.39% (limit 2.5%)
     - 0.72% VDD, 0.74% VSS (limit 2.0%)
   * - throughput per unit
     - 748, estimated from finished rays
     - 986, counted over the window

Lane
----

The lane keeps its width of 157.518 um and takes its height from the 1-unit scan netlist
(41,023 cells, 5,769.7 um2). The growth to the routed cells was taken in two parts from the routed
lane of the third pass: hold buffers at 0.294 um2 for each of the 918 macro input pins, and 2.5% of
the scan netlist for the tree and repair. At 99.90 um of core (370 rows) that projects 55.6%
(specification, Outlines). The trial at that outline came out of the repair after global routing
at 6,245.0 um2 of cells and taps, 55.6%, and so it became the final lane::

   clock 1,054 cells 174.1 um2, hold 3,249 cells 236.9 um2, repair 2,403 cells 199.1 um2,
   logic 38,349 cells 5,572.6 um2, taps 2,138 cells 62.3 um2, core 155.358 x 99.900 um

The lane was placed at +33.5 ps (flow SDC, slow corner) with 8.1% SLVT cells, and it routed in
47 minutes at 8 threads to 0 violations. The first build of this pass was repeated from synthesis,
because the top's RTL files changed while it ran and ORFS judges the lane's netlist by the dates of
every file in ``rtl/``; the second build also carries the output delay of the new ``stat_`` ports,
which the lane's SDC lacked in the first. ``FLOW_RTL`` names a snapshot for such runs.

Sign-off's parasitics of the routed lane gave setup -34.2 ps on 8 endpoints (``u_batch.half_loaded[1]``
to ``u_slots.issue_node[1]``, the path of the earlier passes), hold -5.8 ps at the fast corner (six
endpoints at node-buffer data inputs and ``ray_data``) and 32 slew misses. The ECO round
(``make -f flow/flow.mk eco-rtu_lane``) inserted 30 buffers and resized 3 cells::

   eco: before  func   slow  setup   -34.17 ps, hold    9.06 ps
   eco: before  func   fast  setup   255.59 ps, hold   -5.80 ps
   eco: before  func   slew misses 32, capacitance misses 0
   eco: after   func   slow  setup   -26.02 ps, hold   20.70 ps
   eco: after   func   fast  setup   255.49 ps, hold    6.28 ps
   eco: after   func   slew misses 21, capacitance misses 0

The round mended hold but left most slew misses, whose drivers it judges on wires estimated from
placement while the misses exist only on the extracted wires. Its first detailed route stopped on
a pin without access point (``origin_q[9]/SE``) and the second routed. The round's last lines failed
only because its script was edited while it ran (a Tcl script is read as it runs); its database was
already written, and the finish steps were run by hand with the same commands as ``eco-rtu_lane``.

The full ``signoff run signoff/rtu_lane_eco.toml -j 3 --record`` of that round::

   SIGNOFF FAIL rtu_lane_eco (not signed off): 24 passed; failed: ir, clocks; open: slack, electrical

IR drop (0.54% and 0.52% of the 1.0% share) failed only on its stale pending row, now removed.
Setup is -26.0 ps on six endpoints, 3 pins miss the slew limit at the slow corner and 18 at the
fast one, and 17 register clock pins are over 60 ps at the typical corner (worst 73.6 ps), on leaf
wires routed round the slot-file macros. Bench (15 runs), coverage (100/100%) and mutants (86.7%
and 90%) pass with the top bench at one unit, and its power is 61.5 mW on the workload. A second
round from the routed lane with the clock-pin move (12 pins) was judged by
``signoff run signoff/rtu_lane_eco.toml --only clocks,slack,electrical``: the clock checks pass,
hold is +6.1 ps, setup is -32.3 ps on seven endpoints (the moved pins changed the skew on the issue
path), and 3 and 18 slew pins remain.

The full ``signoff run signoff/rtu_lane_eco.toml --record -j 6`` of the second round, alone on the
lane's results of the build folder::

   SIGNOFF OPEN rtu_lane_eco (not signed off): 26 passed; open: slack, electrical; not applicable:
   antenna, rebuilt, levels, goals, faults, record

Every check passes but setup (-32.3 ps, 7 of 13,301 endpoints, -174.5 ps in all) and slew (3 pins
at the slow corner, worst 344.6 ps at ``mbist_fail[5]/SI``; 18 at the fast corner, worst 325.3 ps),
which stand in ``signoff/pending``. Hold +6.1 ps (fast), IR drop 0.54% VDD and 0.52% VSS of the
1.0% share, power 61.5 mW on the workload, clock slew 59.5 ps at the typical corner and port skew
28.9 ps, coverage 100/100%, mutants 86.7% and 90% (control), gatesim (6 runs from four reset fills
each), rtl (6,194 registers and 1,250 macro inputs proved equal), routing (0 of 46,068 nets open),
drc (258 rules) and lvs (metal traced to the cells' pins) pass. 27 cells were added and 3 resized
against the base build, and 84 nets were routed again.


Queue
-----

The queue keeps its outline. Its only RTL change is the request mask in ``rtu_queue_grant``. It
placed at +144.7 ps with 19.1% SLVT cells, routed in 57 minutes at 4 threads, and landed at 55.05%
(3,539.5 um2 of cells and 37.6 um2 of taps). Sign-off's parasitics gave setup +104.1 ps, hold
+6.1 ps and no slew miss, so the ECO round had nothing to repair; its pending slew row was removed.

Its first full ``signoff run signoff/rtu_queue_eco.toml`` failed only the clock slew: three clock
pins at 95.5 ps against 60 ps at the typical corner. They hang on one leaf net whose route reaches
them round the link macro (1.6 kOhm from the leaf buffer). The ECO script now moves any register
clock pin whose slew at the fast corner is above 55 ps to the nearest other leaf buffer of its
clock, and both leaf nets are routed again::

   eco: clock pin u_pick.stage2_count\[1\]\[8\]$_SDFF_PP0_/CLK at 90.0 ps moved from clknet_leaf_73_clk to clknet_leaf_72_clk, 4.0 um away
   eco: clock pin u_pick.stage2_count\[1\]\[9\]$_SDFF_PP0_/CLK at 90.0 ps moved from clknet_leaf_73_clk to clknet_leaf_72_clk, 4.4 um away
   eco: clock pin u_pop.queued_ray\[3\]\[1\]$_DFFE_PP_/CLK at 57.9 ps moved from clknet_leaf_73_clk to clknet_leaf_74_clk, 3.1 um away
   eco: after   func   slow  setup   103.99 ps, hold   22.38 ps
   eco: after   func   fast  setup   285.53 ps, hold    5.95 ps

The full run on that round::

   SIGNOFF PASS rtu_queue_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

with setup +104.0 ps, hold +5.9 ps, clock slew 56.1 ps at worst, IR drop 0.25% and 0.28%, 22.6 mW
on its own bench's workload, coverage 99.1/99.0% and mutants 86.7% and 90%.


Top
---

The die follows the lane's view (``flow/rtu_top/config.mk``): two lanes and a 6.048 um channel
across, and two lanes, their channels and bands and the 141.13 um strip up, so it is 323.244 x
373.410 um. The ray store stands one 8 um channel east of the queue (7.97 um, from 9.97 um), and
``scripts/check_targets.py --only b`` on the globally routed top passes with 8.00 um at most.

Port registers. The synthesis is flat, and a port register joins its pin by one net but the
strip's logic by several (data, hold mux, scan), so global placement had put ``finish_data[16]``'s
register 200 um from its west pin. ``global_place_pre_top.tcl`` now fixes every output bus bit's
register beside its pin during global placement and ``global_place_post_top.tcl`` releases them.
Input registers were fixed too in a first run: 416 registers stood on the 48 um of west edge below
the queue, and the global route overflowed there by 412 (M5 133, M4 121), so inputs are left free.
The run of this pass fixed 123 west and 280 east registers.

Power grid. The M7 straps stop at the core edge in ``pdn_top.tcl``, and the M8 offset of 1.6 um
keeps the last M8 strap, to which an M7 strap runs on, inside the core; the strap trim before the
fill is gone.

Clock tree. The partitions' clock pins are taken off the tree before it is built, and each gets its
own branch from the clock pin's first repeater, with delay buffers until it arrives within 15 ps
of the registers' mean arrival less the partition's own insertion delay read from its slow view.
The tree builder's three balancing buffers (about 88 ps) went with the partitions' own tree::

   cts_post: u_lane0/clk 224.3 ps, target 228.4 ps (registers 450.7 ps, insertion 222.4 ps), 3 buffers
   cts_post: u_lane1/clk 263.0 ps, target 228.4 ps (registers 450.7 ps, insertion 222.4 ps), 3 buffers
   cts_post: u_queue/clk 261.0 ps, target 276.0 ps (registers 450.7 ps, insertion 174.8 ps), 7 buffers

The registers' mean slow arrival at the clock-tree stage fell from 494.5 ps to 450.7 ps. The lane's
own insertion delay (222 ps) and the feed from the west clock pin set a floor near 400 ps. Lane 1,
300 um from the feed, still arrives 35 ps after its target, because the branch is timed on the
placement estimate.

Global route. The repair after global routing runs again (``SKIP_INCREMENTAL_REPAIR`` removed) and
the first route ends without overflow after up to 20 extra iterations::

   repair_design: 75 slew violations
   repair_timing: 235 setup endpoints repaired to none, 192 hold endpoints with 236 buffers
   Total overflow 0, wire length 947,099 um (1,049,199 um in the run with the input registers fixed)

At that stage the top holds 58,487 cells and 7,267 taps (clock 1,390, hold 2,375, repair 6,694).
The mode pins ``scan_en`` and ``mbist_en`` are cut from every path in the flow SDC alone, since each
sign-off mode holds them constant, and they had set the flow's worst slack at every stage.

The count lookup ``u_leaf.count_ray[0]`` to ``u_leaf.check_limit`` that failed by 258.2 ps in the
third pass has the same logic as at its placed +27 ps: the routed loss came from three nets routed
at two to three times their length and a 403 ps slew that nothing repaired, with no repair after
global routing. The RTL was left as it is, and the repair after global routing now covers those
nets.

.. image:: rtu_top_grt_pass4.png


Top, routed
-----------

The partitions' views were written again from their ECO rounds (``make -f flow/flow.mk
views-rtu_lane views-rtu_queue``, one session a corner; their LEFs are unchanged), and the top was
taken again from its placement: clock tree, global route with its repair, detailed route, fill and
GDS (``make -f flow/flow.mk resume-rtu_top`` with ``do-cts do-5_1_grt``, then ``do-5_2_route
do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds``). The repair after global routing
inserted 90 buffers for 117 slew misses, repaired 221 setup endpoints to +0.9 ps in the flow SDC and
added 137 hold buffers, with no overflow (wire 966,612 um). The router took 74 minutes at 6 threads
and ended with 0 violations. The routed top holds 58,471 cells (7,698.9 um2) and 7,267 taps.

``signoff run signoff/rtu_top.toml`` was started twice at 8 and 3 jobs, and both runs were killed
by the kernel for memory (sign-off's own process held 22 and 27 GB, the second time with nothing
else running beside it but a clock report). Before that, each had judged::

   PASS  lock, rebuilt, design, size, placement, grid, equiv, bench, parasitics, corners, coverage
   FAIL  structure    constant outputs (157) and unread inputs (9) without [[allow]] entries
   FAIL  crossings    three entries that matched nothing (the lanes' fixed AXI4 fields, which the
                      top now drives itself; rst_core, merged into rst_lane[0]; the handshake data in
                      shift mode)
   FAIL  slack        setup/func/SS: -0.052053 ns, u_leaf.count_ray[0] to u_leaf.check_full;
                      29 of 18754 endpoints miss, by 0.5741 ns in all (bist: 19 endpoints)
   FAIL  electrical   slew: 378 pins at SS (worst _60581_/Y 0.5061 ns), 75 at TT, 66 at FF;
                      capacitance: 1 pin (_60581_/Y 93.19 fF against 92.16)

Hold is met at every corner in every mode (+0.8 ps at the fast corner, +23.5 ps slow). The
``[[allow]]`` entries (the fixed AXI4 read fields, the reserved bits of ``finish_data`` and
``leaf_data``, ``csr_wdata[10:8]`` that no register reads, ``hit_data[15:10]``) and the crossing
entries were written from these lists. The checks that the killed runs had not reached, and the
two mended ones, were then run without the memory-heavy ones (``signoff run signoff/rtu_top.toml
--only structure,crossings,clocks,sdc,constrained,exceptions,macros,levels,goals,faults,power,ir
-j 3``, 46 minutes)::

   PASS  structure    7 of 7 items passed (157 constant outputs and 9 unread inputs listed)
   PASS  crossings    12 of 12 items passed
   PASS  macros, power, ir, exceptions, constrained, sdc
   FAIL  clocks       port_skew/func/SS/clk: 0.054674 ns (at most 0.053335), u_finish.finish_data[21]
                      at 0.4706, mean 0.4159; 14 of 815 port registers over
                      slew/func/TT: 76.406 ps (at most 60), u_dispatch.ray_data[175]/CLK; 6 of 7764 pins over
   FAIL  levels       rtu_lane: no run of its own has judged this GDS
   OPEN  goals        node_steps_per_kcycle_per_unit (pending: 986 per unit)
   figures: power_mw=64.64 timed_endpoints=58097 exceptions=14 excepted_endpoints=2460

IR drop is 0.72% on VDD and 0.74% on VSS of the 2.0% share (feed points at the 195 bumps that
``bumps.tcl`` writes for this die; the committed copy had been that of the third pass's die and
was replaced). The lane's full run stands for its first ECO round, whose GDS the second round
replaced, so ``levels`` fails until the lane's full run is repeated. The checks routing, drc, lvs,
gatesim, rtl and mutants have not been judged on this build of the top.

The setup miss is the count lookup again, now to ``check_full``: ``place15887`` (BUFx6f, fanout 40,
57.6 fF) reaches ``_84821_`` over a routed wire that adds about 170 ps. The slew misses are long
nets of the same kind, though they were not examined net by net. The repairs of the flow and of
the ECO round judge wires estimated from placement, which read such nets far too fast: on the lane,
a fanout-59 net read 141 ps of slew at its far loads estimated and 265 ps
extracted (the issue-pick path, ``net3454``).

ECO with wire splits. ``flow/scripts/eco.tcl`` gained a step that, on the extracted wires, gives
each net whose slowest load's slew exceeds its driver's by more than ``ECO_WIRE_SLEW`` (100 ps) a
buffer for each 15 um cluster of its far loads. On the lane it split 25 nets with 95 buffers, but
its detailed route stopped twice on a pin without access point beside a new buffer (DRT-1231,
``origin_q[9]/SE`` and a ``product_sum`` flop) and its third attempt left unrouted nets, so the
lane keeps its second round; the step is off for the partitions. On the top it split 158 nets with
388 buffers, and its detailed route was killed for memory while the sign-off run held 27 GB beside
it. Neither result is used.

The top's round was run again alone (``make -f flow/flow.mk eco-rtu_top``, 6 threads, on sign-off's
extraction of the base top). Before its edits it read setup -52.05 ps, hold +0.38 ps (fast) and 385
slew misses in func; it moved 6 register clock pins to nearer leaf buffers, split 158 nets with 388
buffers, and inserted 517 cells and resized 86 in all, so that 959 nets were routed again. The
detailed route passed its first two iterations (9,779 and 407 violations, 19 GB) and stopped in the
third on DRT-1231 at ``u_table.count[13][15]/SI``, a register that the round had not touched; its
retry began again from the first iteration, and it was stopped after 44 minutes so that the top's
full sign-off run could have the memory. ``eco.tcl`` now keeps ``ECO_INSERT_PAD`` sites clear on
each side of every inserted cell at legalization (1 for the top, 0 for the partitions, whose
recorded rounds ran without it), on the reading that an inserted buffer abutting an unchanged
register takes the only access point of one of its pins; this reading has not been checked in a
layout, and the padded round has not run. A route that leaves nets without wires after the retries
now names them, routes them globally again and runs the router twice more before it fails.

The padded round ran in the next session (``ECO_INSERT_PAD=1``, alone but for the top's drc run in
its first 28 minutes). Its edits were the same (6 clock pins, 388 wire-split buffers, 517 cells
inserted, 86 resized; 12 resized cells and no unchanged cell moved at legalization) and it stopped
the same way: 11,595 and 495 violations after the first two iterations, then DRT-1231 at
``u_table.count[13][15]/SI`` as the third began. A look at the base database found nothing of the
round near that pin: none of the register's five nets was changed or rerouted, its ``SI`` pin had
one access point (on M2) in the base route, and the padding kept inserted cells off its row
neighbours, so the reading behind the padding does not hold. The router reaches the pin when it rips up the untouched net ``_00566_``
beside a new violation; its pin access at the start had covered 8,937 pins of new and changed
cells and reported none without access. Why it then finds no access point for this pin was not
found out. The retry was stopped, and
``eco.tcl`` gained ``ECO_ROUTE_ALL`` (1 for the top): after the edits it destroys every wire and
routes the whole level again with the flow's global route settings and a fresh pin access, as the
base route did (79 minutes, 0 violations). The logs of both stopped rounds are not kept in the
repository.

The round with ``ECO_ROUTE_ALL=1`` completed (``make -f flow/flow.mk eco-rtu_top``, 6 threads, 1 h
55 min). Its edits were those above; the global route of all 61,913 nets ended without overflow
(22% of the tracks), and the detailed route converged like the base route (25,111, 4,164, 3,236,
127, 14, 2, 2, 0 violations). Its own figures, on the flow's extraction of the result against
sign-off's extraction of the base before the edits (6_eco.rpt)::

   before  func   slow  setup   -52.05 ps, hold   23.54 ps
   before  func   fast  setup   247.94 ps, hold    0.38 ps
   before  func   slew misses 385, capacitance misses 1
   after   func   slow  setup  -147.28 ps, hold   15.09 ps
   after   func   fast  setup   242.62 ps, hold   -7.50 ps
   after   func   slew misses 321, capacitance misses 0
   after   bist   slow  setup   -38.53 ps, hold   15.09 ps

The wire splits took the slew misses from 385 to 321 and the bist mode's worst path to -38.5 ps,
but the new route made the functional write of the state macro 165 ps slower: on
``g_bank[1].u_bank.read_word[48]`` to ``g_bank[1].u_state.u_macro/wd_in[33]`` the same cells that
reach it at +17.9 ps in the base build (same script and extraction) reach it at -147.3 ps, the time
lost on three nets (``place12960`` to ``_51490_`` 35 to 87 ps, ``place12941`` 12 to 27 fF,
``place12939`` 45 to 110 ps) whose new routes are longer. A full route of the top is not timing
driven, so it can lose any net that the repairs had met on the old wires, and hold at the fast
corner went from +0.4 to -7.5 ps. The result is therefore not used for the top.

A second round on it (``ECO_SOURCE=eco ECO_VARIANT=eco2 ECO_ROUTE_ALL=0 ECO_WIRE_SLEW_rtu_top=``,
on the flow's extraction of the first) inserted 180 buffers and resized 49 cells, so that 454 nets
were routed again incrementally. Its detailed route passed two iterations (5,813 and 254
violations) and stopped as the third began on DRT-1231 at ``u_activity.steps[49]/SE`` and
``u_table.count[15][19]/SE``, two registers that the round had not touched. Every incremental
round on the top has stopped this way at the third iteration, with or without wire splits and
padding, while the partitions' rounds routed incrementally to the end. Its retry, with the wires of
those two pins' nets destroyed, passed the third iteration but ended its 64 iterations at 158
violations (39 shorts, 44 metal spacing, 35 cut spacing, 35 end-of-line keep-out, 5 end-of-line
spacing, on V4 to V6 among others), unchanged since the fifth. Its own figures on the flow's
extraction::

   after   func   slow  setup   -96.38 ps, hold   22.79 ps
   after   func   fast  setup   252.47 ps, hold    3.92 ps
   after   func   slew misses 115, capacitance misses 0
   after   bist   slow  setup   -25.64 ps, hold   22.79 ps

The repair on the full route's own wires brought hold back (+3.9 ps) and the slew misses down to
115, but not the functional write path, which rules the result out. Its router's violations
were later found to be markers left over from the attempt that stopped (Lane ECO round, router
markers).

That round wrote its database although its router seemed to have given up, so ``eco.tcl`` was made
to count the markers of the router's report after the route and stop the round when any remained.
Reading the other rounds' reports the same way found that the lane's recorded second round had
ended the same way: its retry after DRT-1231 left 194 markers (99 shorts, 66 end-of-line keep-out,
20 metal spacing, 7 end-of-line spacing, 2 cut shorts), unchanged over its last 60 iterations,
while the queue's round left none. Sign-off's full run of that lane round passed routing
(0 violations, 0 shorts), lvs (0 shorts) and drc (36 of 176 windows; another draw, ``--only drc
--seed 2``, passed as well). Which was right is settled under "Lane ECO round, router markers"
below.

Clock insertion delay and skew, from ``make -f flow/flow.mk clock-report-LEVEL`` (the routed
database with the flow's extraction, func mode, one corner a session; skew is the spread of the
late arrivals, max less min)::

   level      clock   corner sinks        count    min    mean     max   skew (ps)
   rtu_lane   clk     slow   registers     6194  268.9   279.5   319.2   50.3
   rtu_lane   clk     fast   registers     6194  152.1   159.5   185.9   33.7
   rtu_queue  clk     slow   registers     3367  217.7   226.9   251.4   33.7
   rtu_queue  clk     fast   registers     3367  119.8   127.2   141.9   22.1
   rtu_top    clk     slow   registers     7682  422.0   443.6   501.7   79.6
   rtu_top    clk     slow   partitions       5  198.8   234.8   272.5   73.7
   rtu_top    clk     slow   macros           4  444.0   455.2   467.2   23.2
   rtu_top    clk     fast   registers     7682  259.1   275.8   328.1   69.0
   rtu_top    csr_clk slow   registers       82   81.5    82.3    83.5    2.0

The lane and queue figures are of their ECO rounds, the top's of its base build. The top's
registers arrive at 443.6 ps on average at the slow corner (450.7 ps at the clock-tree stage,
505.8 ps in the third pass).

.. image:: rtu_top_final_pass4.png

The picture shows the top's logic still gathered round the ray-store macros in the middle of the
strip; east of them only the leaf and hit port registers stand at their pins, and the long nets to
them are among the slew misses.

Lane ECO round, router markers
------------------------------

The router's markers after a retry are left over from the attempt that stopped, not found on the
final wires:

- In both rounds the count at which the first attempt stopped on DRT-1231 is the count that the
  retry starts from and ends at: the lane's first attempt stood at 194 when it stopped, and its
  retry began its 0th iteration at 194, climbed to 722 and came back to 194 by its 39th iteration,
  unchanged to the 64th; the top's second round stopped at 158, began again at 158 and ended at 158.
  The router keeps its markers from one ``detailed_route`` call to the next in a session.
- The first lane marker is a short on M3 between ``_05056_`` and ``net8156`` at
  (42.264, 3.955)-(42.282, 3.999) um. In the round's ``6_final.def`` ``net8156`` has no M3 wire on
  that track near that point: its M3 wires at x = 42.273 um end at y = 3.051 um.
- ``drt::check_drc -box``, the router's own checker run on the final database, was run on every
  marker's area, 1 um round it (194 markers in 67 areas): 0 violations. The same check on the same
  database, after a 1 um M3 wire of ``net8156`` had been drawn through that first marker, found 6
  (a short with ``_05056_``, spacing and end-of-line keep-out), so it does see a real short there.
- The top's second round (158 markers in 88 areas, its ``6_1_fill.odb``): 0 violations on the same
  check. That round is routed clean after all; it stays unused for its timing (func -96.4 ps on
  its own figures, against -52.1 ps on the base wires).

So ``eco.tcl`` now checks each marker's area again on the final wires with that checker
(``flow/scripts/router_markers.tcl``) and stops the round only on what that finds. A check of the
whole lane with ``drt::check_drc`` was not used: it held over 26 GB after four minutes and was
stopped. ``tests/checks/run_router_markers.sh`` runs the clean and failing inputs on the lane's
recorded round (6 min 38 s)::

   PASS clean: router markers: 194 in the router's report, 67 areas checked again, 0 violations found on the final wires
   PASS short: FAIL router markers: 6 violations found on the final wires, listed in build/checks/router_markers/short/check.rpt
   PASS missing: Error: router_markers_case.tcl, 42 router markers: report build/checks/router_markers/no_such_report.rpt is missing
   router marker cases: 3 passed, 0 failed

The lane's round was then built again with this check, by ``make -f flow/flow.mk eco-rtu_lane
ECO_SOURCE=base ECO_VARIANT=eco_r ECO_SPEF=...`` on the same sign-off extraction (49 minutes at its
pinned 3 threads). It stopped on DRT-1231 at ``origin_q[9]/SE`` as before, retried, and the check
found none of the 194 markers again (``router markers: 194 in the router's report, 67 areas checked
again, 0 violations found on the final wires``). Its own figures equal the recorded round's
(func -32.25 ps, hold +6.10 ps at the fast corner, 21 slew misses), its ``6_final.def`` and
``6_final.v`` are identical to the recorded round's, and its GDS differs only in the dates of its
190 library and structure headers, read record by record. So ``make`` rebuilds the lane's recorded
round.

Top, incremental ECO rounds on the base build
---------------------------------------------

With the markers explained, the top's incremental round with wire splits (``ECO_SOURCE=base
ECO_ROUTE_ALL=0``, padded, 388 wire-split buffers) was run again on the base build, at 6 threads
beside the full sign-off run, variant ``eco_inc``. It stopped on DRT-1231 at
``u_table.count[13][15]/SI`` (as in the padded round) and, in its retry, at
``u_table.count[15][19]/SE``; its third attempt finished its iterations, but 101 nets of the wire
splits (``eco_wire_net*``) were left without wires. The script's routing pass, which marked such
nets for the incremental global route by placing their cells where they stood, added only 9 guides
(637,461 to 637,470), so the pass would have routed few of them, and the round was stopped. The mark
was changed to a pin of each net taken off and put back; in the next round (below) the same 101 nets
were left without wires and the guides grew by the same 9, so that did not help either. Why the
incremental global route gives these nets no guides after a retry is open; a round with wire splits
therefore does not complete.

``u_table.count[15][19]`` stands in the row above a new ``BUFx16f`` wire-split buffer
(``wire20417``, in the second round's database), so the router's stored access points of untouched
cells next to new ones were suspected. ``ECO_PIN_ACCESS=1`` computes the access points of every pin
again (``pin_access``, 170 s) before the incremental route. A round with it (variant ``eco_inc2``)
stopped on DRT-1231 at ``u_table.count[13][15]/SI`` all the same, in the third iteration, so that
was not the cause, and no level uses the option by default. Its retries took the same course as
``eco_inc``'s (a second stop at ``u_table.count[15][19]/SE``, then 101 nets without wires), and it
was stopped in its routing pass once the guide count showed the same 9.

Top, placement with an east fence
---------------------------------

The top's logic gathers round the store macros, not toward the east edge, for reasons found in its
placed database. The leaf request registers (``count_ray``, ``check_*``, ``park``, ``select``, about
290 flops) read the four lanes' leaf requests at the lanes' inner corners, and ``check_full`` and
``check_limit`` each fan in from all 1,536 ``u_table.count`` registers, which sit in the band below
the store macros. The 148 input registers of ``u_hit`` feed the bank stages, and their only tie east
is 74 two-pin nets from the ``hit_data`` pins. The leaf record (``leaf_data``) reads the origin
macros in the middle by its nature. At 23% utilization against a density target of 0.50 nothing
pushes cells outward. Of the 44 slew misses at placement, 43 are the ``ray_data`` broadcast from
dispatch to the lanes, not leaf or hit nets.

A placement trial fenced the leaf, hit and leaf-count logic (15,193 cells, registers by name and
the gates whose loads all lie in the set) into the strip east of the store macros during both
global placements, as a region and group made in the database, which this OpenROAD's global
placement honours (``create_power_domain`` on the flat netlist makes no group). The fence was
removed before repair and legalization. It ran at placement only, at 4 threads, on the partitions'
ECO views; its script is not part of the flow. Figures from the placed review and the modes'
reports, against a placement of the base flow rebuilt on the same views:

.. list-table::
   :header-rows: 1

   * - placed figure
     - base flow
     - east fence
   * - setup func and bist, worst
     - -71.9 ps
     - -49.1 ps
   * - setup TNS func, failing endpoints
     - -117.4 ps, 2
     - -265.7 ps, 20
   * - ``check_full``, ``check_limit``
     - -71.9 ps, -45.5 ps
     - -49.1 ps, -38.8 ps
   * - signal HPWL, scan chain HPWL
     - 690,330 um, 107,361 um
     - 735,334 um, 127,405 um
   * - slew misses
     - 44
     - 81
   * - leaf, hit and count registers east of the macros
     - 432, 0, 295
     - 833, 151, 1,534

.. image:: rtu_top_place_east_fence.png

The fence shortens the count lookup, but the launch paths then fail at 20 endpoints (down to
-20.6 ps, a cause not traced) and the wires grow, so placed timing is worse than the base flow's
and the fence was not adopted. The HPWL and register counts come from a script run on the trial's
database, not from the placed review. A first trial that fenced the whole ray table
made the error-flag lookup in ``u_finish`` a round trip east (-497.9 ps). Not tried: fencing the
count table alone, and routing either trial.

Top, sign-off run and own checks
--------------------------------

``signoff run signoff/rtu_top.toml --record -j 4`` judged every check of the top's base build in
one run, at commit 78f711f, in 1 h 55 min (``excerpts/rtu_top_signoff_pass4_full.txt``)::

   PASS  lock, rebuilt, design, size, placement, grid, structure, equiv, crossings, bench (16 runs),
         coverage (lines 99.6%, branches 99.5%), macros, power, parasitics, corners, lvs, ir,
         routing, gatesim, rtl, exceptions, constrained, sdc, mutants (26 of 30, 86.7%; control
         15 of 20, 75%), drc (0 violations on 251 of 1,254 windows)
   OPEN  electrical   378 slew pins at the slow corner, 1 capacitance pin
   OPEN  slack        setup -52.1 ps (u_leaf.count_ray[0] to u_leaf.check_full), 29 endpoints in func
   OPEN  clocks       14 of 815 port registers over the port skew, 6 clock pins over 60 ps (typical)
   OPEN  levels       rtu_lane: its full run of the second ECO round says OPEN (slack, electrical)
   OPEN  goals        node_steps_per_kcycle_per_unit 986 (at least 1000)
   N/A   frozen, antenna, faults; record (22 figures written to runs/signoff.csv)
   SIGNOFF OPEN rtu_top (not signed off): 25 passed; open: slack, clocks, electrical, levels, goals

Every open item is on its pending row. Hold is met (+0.8 ps at the fast corner), and the figures
equal those of the three runs below on the same build. For this run the machine had a 32 GB swap
file: at 4 jobs sign-off's own process (24 to 28 GB) and two Yosys proofs (15 and 10 GB) fill its
47 GB, and the kernel had killed three earlier runs at that count. With the swap file the kernel
moved most of sign-off's own process (27 GB) out while its tools ran, and the run finished. Its
mutants check ended 1 h 43 min and its drc 1 h 54 min after the start, each running beside other
checks.

Before that, every check had been judged on the same build in three runs.
``signoff run signoff/rtu_top.toml --record -j 1`` was run alone on the top's base build, since at
4 jobs sign-off's own process (24 GB) and two Yosys proofs (15 and 10 GB) together filled the
machine's 47 GB within 12 minutes and the kernel killed it a third time. At one job its own process
held 27 to 29 GB. It was stopped after 3 h 25 min in its drc check (39 of 251 windows), before
gatesim, rtl and mutants, to leave time to land; the lines it printed are in
``excerpts/rtu_top_signoff_pass4_j1.txt``::

   PASS  lock, rebuilt, design, size, structure, equiv, grid, crossings, placement, power, parasitics,
         corners, macros, ir, exceptions, constrained, sdc, lvs, coverage, bench (16 runs), routing
   OPEN  electrical, slack, clocks (the pending rows of the routed top)

The checks that it had not reached were then run by ``signoff run signoff/rtu_top.toml --only
drc,gatesim,rtl,mutants,levels,goals -j 8 --out build/signoff/rtu_top_c``::

   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed (mutants.csv: the "all" draw 26 caught, 4 survived,
                      1 equivalent; the control draw 14 caught, 5 survived, 1 hung, 1 equivalent)
   PASS  rtl          6 of 6 items passed (compared with scan_en = 0)

It was stopped after 39 minutes in its drc check (69 of 251 windows, none reported yet), before
levels and goals, to land within the session (``excerpts/rtu_top_signoff_pass4_only2.txt``).

In the next session the remaining checks were run on the same build, alone but for the top's ECO
round in the last 28 minutes, by ``signoff run signoff/rtu_top.toml --only drc,levels,goals -j 12
--out build/signoff/rtu_top_drc`` (42 minutes; ``excerpts/rtu_top_signoff_pass4_drc.txt``)::

   PASS  drc          3 of 3 items passed (0 violations of 258 rules on 251 of the die's 1,254
                      windows; 174,492 markers in 18 rules that stock blocks break too, not judged;
                      the GDS holds every wire, via, pin and cell of the database)
   OPEN  levels       rtu_lane: its full run of the second ECO round says OPEN (slack, electrical)
   OPEN  goals        node_steps_per_kcycle_per_unit: no bench ran in this run, so no figure

``--only faults,frozen,antenna`` gave N/A for all three (no ``[[fault]]`` entry, nothing frozen, no
antenna rules in the kit). So every check of the top has now been judged on this build, in three
runs of the same configuration and build: all pass but slack, electrical and clocks (their pending
rows), levels (the lane's open run) and goals (throughput 986, judged with the bench by the earlier
``--only`` run). At one job, the only count at which sign-off's 27 to 29 GB process then fitted
beside its Yosys proofs, a run would have taken about 3 h 25 min before drc and about 8 core-hours
in drc, longer than a session of the machine; the run with the swap file above replaced it. Setup at the slow corner is -52.1 ps in func and bist
and +5,364.8 ps in shift; hold is +0.8 ps at the fast corner and +23.5 ps at the slow one.

Own checks on the routed chip (the top's base build with the partitions' ECO rounds):

- ``scripts/check_targets.py`` (with ``--odb`` and ``--ir`` naming the top's base build and its
  ``--only`` run): PASS. Utilization 55.59% (lane) and 55.05% (queue); channels at most 8.00 um
  (the store 7.97 um from the queue); SLVT 7.8%, 18.8%, 6.6% and 8.7% for the chip; static IR
  1.265% VDD and 1.260% VSS of 3% (top 0.722% and 0.744% plus the lane's 0.543% and 0.516%); the
  requeue loop writes in cycle 5 (median over 6,672 exits); chains at most 640 flops; signal layers
  up to M6 in the partitions and M7 at the top.
- ``scripts/scan_shift/scan_shift.py``: the lane's 12 and the queue's 6 chains on their ECO
  netlists, and the top's 67 chains (13 own, 54 through a partition, with the partitions as chain
  models) on its base ``6_final.v``, all pass.
- ``scripts/flat_timing.tcl`` (``FLAT_OUT_rtu_top=build/signoff/rtu_top``, 2 jobs): FAIL::

     mode   corner   WNS (ps)     TNS (ps)  hold (ps)  result
     func   slow       -66.0      -1511.9       22.4  FAIL
     func   fast       207.7          0.0        0.3  PASS
     bist   slow       -66.0      -1259.4       22.4  FAIL
     bist   fast       207.7          0.0        0.3  PASS
     shift  slow      5294.0          0.0       22.4  PASS
     shift  fast      5567.7          0.0        0.3  PASS

  The worst path runs from ``scan_in[59]`` to the ``SI`` pin of ``u_lane3``'s
  ``g_unit[0].u_unit.side2[21]``, a scan input timed in the functional mode at its 40% port budget;
  then come the count lookup (-52.1 ps) and ``g_bank[0].u_bank.read_word[59]`` to the state macro
  (-45.2 ps). 2,855 nets were joined across the partitions' edges. A probe in ``sta`` on the lane's
  own ECO netlist with its func constraints showed why the scan input is timed at all: the ``SE``
  pin of that register reads constant 0 by case analysis, and the ``SI`` setup check stays
  (``scan_in[4]``, +289.4 ps there); ``sta::set_cond_default_arcs_enabled 0`` removed it, but
  removed the ``D`` check as well, so it is no remedy. The constraints carry no exception for these
  paths; the probe's script was not kept in the repository.
- ``tests/xprop/run.sh`` (the four-state reset test, on the RTL): PASS, 11,027 samples of 15
  control outputs, none unknown.

What is open
------------

- The top's setup miss (-52.1 ps) and slew misses (378 pins at the slow corner) on long routed
  nets. The ECO round's wire splits cut the slew misses to 321, but its incremental detailed route
  stops on DRT-1231 at untouched registers in its third iteration, and its full route lost the
  state macro's write path (-147.3 ps) and hold (-7.5 ps). A second round on the full route
  (115 slew misses, hold +3.9 ps, func -96.4 ps on its own figures) routed clean once its
  left-over markers were checked again. Incremental rounds on the base build stop on DRT-1231 in
  their third iteration whether or not every pin's access points are computed again; their retries
  complete, but then leave 101 wire-split nets without wires that the incremental global route
  gives no guides (Top, incremental ECO rounds on the base build). The base build stands.
- The flat timing's misses: the scan input paths in the functional mode (the SI checks that stay
  with scan_en held at 0) and the top's read of the state macro, besides the count lookup.
- The lane's setup miss on its issue pick (-32.3 ps, the same long-wire kind) and its slew misses;
  the wire-split ECO stopped in its detailed route on the lane.
- The placement of the top's leaf and hit logic, which still gathers round the store macros in the
  middle of the strip rather than toward the east edge; a fence that moved it east made placed
  timing worse (Top, placement with an east fence).
- Throughput 986 per unit against 1,000: the idle unit-cycles in the window are treelet loads
  (1.0%) and lanes whose every ray is in a step (0.3%); no RTL change was made for them.

Status at the end of the pass
-----------------------------

The queue passes ``signoff run signoff/rtu_queue_eco.toml`` on its ECO round. The lane's second ECO
round and the top's base build are SIGNOFF OPEN on their rows of ``signoff/pending``, so the design
is not signed off.

The SLVT share stays well under the specification's 25% at every level. The place reviews of this
pass (``3_place_review.rpt`` of each level's base build) gave 8.1% for the lane, 19.1% for the queue
and 6.4% for the top::

   threshold mix: LVT 15487, RVT 35767, SLVT 3521 (SLVT 6.4% of cells)

On the routed levels ``scripts/check_targets.py`` gives 7.8%, 18.8% and 6.6%, and 8.7% for the chip
(Top, sign-off run and own checks).
