Third pass: the whole chip to detailed routing
==============================================

The build cache was empty at the start of this pass, so every level was built again from the
checkout (commit 6f3c1cf for the partitions, 9ef7bf7 for the top) with ``make final-rtu_lane``,
``make final-rtu_queue`` and, for the top, ``make -f flow/flow.mk resume-rtu_top`` with the ORFS
steps of each stage. The RTL is the frozen RTL of commit b576e7d, read from ``rtl/``.

Partitions
----------

The partitions' flow files had not changed since the second pass, and at their pinned thread
counts (8 for the lane, 4 for the queue) both came out as before. Their full ``signoff run -j 3
--record`` runs gave the same figures as in ``partitions_pass2.rst``: lane setup -20.4 ps on six
endpoints, hold +1.3 ps, IR drop 0.54%, 26 slew pins, and queue setup +115.2 ps, hold +7.0 ps, 12
slew pins. The lane reached GDS in 74 minutes and the queue in 69, with their routed views
written one corner at a time. The lane's routed view puts its clock-tree latency at 126.8 to
163.9 ps (fast) and 198.8 to 259.5 ps (slow), about 40 ps below the view from its clock-tree
stage.

ECO rounds
----------

``make -f flow/flow.mk eco-rtu_lane ECO_SPEF=...`` ran on the routed lane with the parasitics of
its sign-off run. Its first detailed route stopped on a pin without access point
(``DRT-1231`` at ``g_unit[1].u_unit.distance[89]/SE``, a net that the round had not touched).
The script looked for the pin's name in the error text only, where the router does not give it.
It now reads the pin from the router's log and destroys that net's wires too. The second attempt
routed. From the script's report (estimated on sign-off's parasitics)::

   eco: before  func   slow  setup   -20.36 ps, hold   15.44 ps
   eco: before  func   fast  setup   279.14 ps, hold    1.36 ps
   eco: before  func   slew misses 26, capacitance misses 0
   eco: after   func   slow  setup    -1.30 ps, hold   16.09 ps
   eco: after   func   fast  setup   278.53 ps, hold    6.40 ps
   eco: after   func   slew misses 2, capacitance misses 0

The round rerouted 54 nets and the scan-enable net of the unreachable pin. Its result is judged
by ``signoff/rtu_lane_eco.toml``, which holds the same checks and limits with a ``[frozen]`` table
against the routed lane (ports, logic, pins, pin order and outline).

The queue's round took its 12 slew misses to none, with setup +115.3 ps and hold +7.0 ps, and
``signoff run signoff/rtu_queue_eco.toml -j 3 --record`` gave the project's first sign-off::

   SIGNOFF PASS rtu_queue_eco: 28 passed; not applicable: antenna, rebuilt, levels, goals, faults, record

That run used the queue's own bench (below), whose workload gives 22.8 mW. The top is still built
on the queue's routed database from before the round.

Two earlier attempts of both rounds were lost: one to the same pin-access stop, and one to the
out-of-memory killer while the lane's round (20 GB in its detailed route) ran beside the top's
detailed route (15 GB) and the queue's round (10 GB).

Top clock tree
--------------

The top's tree was first built on the partitions' clock-tree-stage views and read before any
repair. The top's registers have a mean clock arrival of 505.8 ps (slow) and 307.6 ps (fast).
The tree builder had joined each partition's clock pin to a buffer of its macro branch up to
113 um away, and that wire alone clocked lane 1 about 32 ps after lane 0. ``cts_post.tcl`` now
puts a clock buffer halfway along every partition clock wire over 50 um:

.. list-table:: Partition clock pins, fast corner, before hold repair (views from the clock-tree stage)
   :header-rows: 1

   * - pin
     - wire (um)
     - arrival before (ps)
     - arrival with the buffer (ps)
     - worst AXI4 hold before (ps)
     - with the buffer (ps)
   * - u_lane0/clk
     - 52.5
     - 156.4
     - 139.8
     - -28.0
     - -10.1
   * - u_lane1/clk
     - 113.4
     - 188.5
     - 157.8
     - -63.5
     - -30.1
   * - u_lane2/clk
     - 83.1
     - 136.2
     - 129.8
     - -6.3
     - -0.1
   * - u_lane3/clk
     - 73.2
     - 151.6
     - 149.8
     - -23.2
     - -21.6
   * - u_queue/clk
     - 75.9
     - 125.8
     - 125.0
     - 
     - 

The tree of the run was then built again on the routed views. Hold repair added 1,295 buffers
(2,545 in the second pass), 175 of them in the north band and 46 in the south band (745 over lane
1 alone before). Setup repair stopped at -159.6 ps with 117 endpoints missing, the worst at
``u_lane2/mbist_en``. The flow SDC gives that static pin no outside delay, and every sign-off mode
holds it by case analysis, so no sign-off mode times that path. The other endpoints were not read
out at this stage.

Global route
------------

The first global route of this pass overflowed by 471 (M3 235, M4 166, M6 52, M7 17), and the
incremental route after the stage's repair then stopped after 32 minutes (``GRT-0232``). All but
one of the 236 gcells in the congestion report carried one net, ``net6105``, routed on M3 down
through lane 1, where the lane's obstruction leaves M3 no capacity::

   violation type: Vertical congestion
           srcs: net:net6105
           comment: capacity:0 usage:1 overflow:1
           bbox = (210.9000, 335.1600) - (211.4700, 335.7300) on Layer -

The net runs from a repair buffer in the north AXI4 band (``wire6119`` at 218.9, 434.3) to a scan
flop in the strip (233.6, 281.5). Nine nets in all joined the north band to the strip across a
lane, each through such a buffer. ``cts_post.tcl`` now moves every repair buffer in a band whose
nets reach the far side of its partition into the channel beyond it, so that only the port's
own M7 crossing is left (29 buffers in this run). The top also skips the repair after global
routing (``SKIP_INCREMENTAL_REPAIR``), since its incremental route stops on any overflow. The
global route then had no overflow at all and took 3 minutes::

   Total          6719908       1386513           20.63%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 913558 um

Detailed route
--------------

The detailed route ran at 6 threads in 2 hours 23 minutes (17.8 GB at most). It came down from
23,470 violations after the first iteration to 4,231 after the second and to 21 by the stubborn-tile
iterations, and ended with those 21. Every one lies on M7 at the north or south die edge, between
an M7 signal pin and the end of an M7 supply strap, which the grid script ran on to the die edge
(``-extend_to_boundary``)::

   violation type: Short
           srcs: net:axi2_arid[3] net:VSS
           bbox = (143.7440, 0.0000) - (143.7520, 0.1070) on Layer M7
   violation type: Metal Spacing
           srcs: net:axi1_rdata[239] net:VDD
           bbox = (219.8080, 436.9810) - (219.8520, 437.1300) on Layer M7

Nothing joins the M7 straps outside the core: the first M6 and M8 straps lie inside it. A hook
after the route's fill step cut the 60 strap ends and 120 supply pin shapes on M7 back to the core
edge, 1.08 um from the die edge, and the fill, the final report and the GDS merge followed. The
cut did not reach the final database, though: the flow writes the fill step's database before
its POST hook runs, and sign-off still found the 21 markers. The hook now runs before the fill
(``flow/scripts/fillcell_pre_top.tcl``, ``PRE_FILLCELL_TCL``); the top has not been rebuilt with
it yet.

.. image:: rtu_top_final_pass3.png
   :width: 400

The flow's own drop analysis of the finished top, which feeds the grid from its own source
points rather than the bumps, read 5.54% on VDD; sign-off's figure uses the bumps of
``signoff/rtu_top_power.toml``.

Top sign-off
------------

The first full ``signoff run signoff/rtu_top.toml -j 6 --record`` of the routed top took 85
minutes (the DRC deck most of it, over 291 windows). Its verdict was SIGNOFF FAIL, most of it from
pending rows of checks that now pass. Lock, design, bench, coverage (99.6% of lines, 99.5% of
branches), mutants (86.7%, control 70%), gate simulation, equivalence, placement, macros, grid,
antenna, power, IR drop, parasitics, corners, clocks, SDC and exceptions passed. The rest:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack
     - setup -258.2 ps (slow, func and bist, ``u_leaf.count_ray[0]`` to ``u_leaf.check_limit``,
       101 endpoints), output setup -17.1 ps at ``finish_data[16]``, hold -22.5 ps (fast, 48
       endpoints)
   * - electrical
     - 421 slew pins at the slow corner, worst 651.9 ps at ``wire6119/A``
   * - routing, lvs, drc
     - the 21 M7 markers at the die edge (two of them shorts of VSS to ``axi0_arid[3]`` and
       ``axi2_arid[3]``), and 11 deck markers at the same places
   * - structure
     - 45 constant outputs and 9 unread inputs not yet under ``[[allow]]``
   * - crossings
     - 113 crossings without a ``[[crossing]]`` entry (the registered core reset into
       ``csr_clk`` and the lanes' fixed AXI4 fields; entries now written)
   * - constrained
     - 112 outputs unconstrained, the same fixed AXI4 fields
   * - rtl
     - did not run: yosys was killed for memory while the ECO rounds ran beside it
   * - size, goals, levels
     - 45,477 cells of the top's own logic against 36,000; 747.5 steps per kilocycle per unit
       against 1,000; the partitions' own routed runs are OPEN

.. list-table:: Figures of the run
   :header-rows: 1

   * - figure
     - value
   * - placed cells (top), all levels
     - 54,400; 297,067
   * - utilization of the top's core (cells and macros)
     - 77.4%
   * - power on the workload, macros included
     - 339.4 mW
   * - static IR drop, worst net (bumps as sources)
     - 1.39% (8.7 mV)
   * - clock latency and skew (slow)
     - 453.6 ps, 93.5 ps
   * - wire length
     - 802,672 um

The setup misses and most slew pins come from skipping the repair after global routing: the
moved band buffers now drive wires across a lane, and nothing resized them. An ECO round on the
top, like the partitions', is the next step.

The trim before the fill was then checked on a copy of the routed database (variant ``trim``,
``do-5_3_fillcell`` onward): ``signoff run --only routing,lvs -D results=.../trim`` found no
router marker and no short, so only the pending rows of those checks failed. Its DRC has not run.

Own scripts
-----------

``make scan-shift`` shifted through all 85 chains that it traced in the final netlists and passed:
12 in the lane alone, 6 in the queue alone and 67 through the whole chip (the partitions' 54 and
the top's 13). ``make flat-timing`` linked the routed levels under the top with
each level's extracted parasitics from sign-off::

   mode   corner   WNS (ps)     TNS (ps)  hold (ps)  result
   func   slow      -258.2      -3024.1       -3.3  FAIL
   func   fast       143.0          0.0      -22.5  FAIL
   bist   slow      -258.2      -1513.3       -3.3  FAIL
   bist   fast       143.0          0.0      -22.5  FAIL
   shift  slow      5320.0          0.0       -3.3  FAIL
   shift  fast      5514.8          0.0      -22.5  FAIL

``make check-targets`` passed every target but the channel widths: the store's origin macro stands
9.97 um from the queue, against channels of at most 8 um. The IR-drop split reads 1.76% on VDD
and 1.90% on VSS (top plus lane, at most 3%), SLVT is 9.0% of the chip's cells, the longest chain
has 710 flops, and the requeue loop writes the table in cycle 5.

Queue bench
-----------

The queue partition now has a bench of its own at its ports (``tb/queue``), written from the
specification and the interface, in place of the top-level bench at ``dut.u_queue``. Two backlog rounds and a requeue storm at the end of the top-level bench's run ``one_entry``
took the queue's own-level mutants from 20 to 23 of 30, and the seven survivors change nothing at
the top's ports. Those rounds were taken out again: with them the top's own mutant check caught
25 of 30 (83.3%, bar 85%), since the lane-3 retire mutant 8 (``third_key`` bit 5) was no longer
caught, and the check's proof of the survivors was lost to the out-of-memory killer on the loaded
machine (``yosys exited with -9``). The queue's bench catches 26 of 30 and 18 of 20 control mutants, with 99.1% of lines
and 99.0% of branches (tb/README.rst, Queue partition testbench). It finds one gap against the
specification: the queue takes a lane request made in the first cycle after ``rst`` falls, while
its logic is still in reset. A lane in the same reset cannot send such a request.

Lane power grid study
---------------------

The lane's drop of 0.54% sits at the slot-file register files. A study of the lane's floorplan
with the grid's resistance network from the power analysis and the workload's power spread over
the macros and cells (an estimate, not a sign-off run) put most of that drop in the register
files' M4 supply bars and the single-cut V4 vias between them and the 0.12 um M5 straps. Straps
of 0.216 um at the same 2.16 um pitch, set from each register file's own origin in a macro grid
of their own, take two bar vias per crossing and came out at 0.34% in that study, for about 3
more points of M5 over the slot row. The change also reaches the queue, whose register-file table
shares the script. It is not applied yet: it needs both partitions and the top built again.
