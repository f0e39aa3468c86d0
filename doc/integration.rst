============================
Bowsaw-RTU integration notes
============================

Bowsaw-RTU is delivered as one hard block, ``rtu_top``, which holds the ray store, the four
``rtu_lane`` partitions and the ``rtu_queue`` partition. You place one per streaming multiprocessor.
What the ports carry and the register map are in *Bowsaw-RTU interface*.

Figures are from the tenth pass: the top's second ECO round, with the lane's second ECO round
(sixth pass) and the queue's ECO round (fourth pass), both rebuilt in the eighth pass, as recorded
in ``runs/pass10.rst``, and the views written from those databases (``runs/views.rst``, section
Tenth pass). The block is not signed off (section Open items). Figures that rest on the SRAM macros' Liberty are
estimates, because the kit gives those macros a typical view only.

Outline and pins
================

The block is 323.244 x 373.410 um with its origin at the lower left corner, and its core is inset
1.08 um on every side. Each port group sits on the edge that faces its partner. The counts and
spans below are read from the written ``rtu_top.lef`` (``runs/views.rst``).

.. list-table:: Pins by edge
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layers
     - Span (um)
   * - west
     - ``launch_*``, ``finish_*``, ``csr_*``, ``clk``, ``csr_clk``, ``rst_n``, ``csr_rst_n``
     - 435
     - M4, M6
     - y 116.6 to 162.8
   * - east
     - ``leaf_*``, ``hit_*``
     - 404
     - M4, M6
     - y 109.2 to 255.4
   * - north
     - ``axi0_*``, ``axi1_*``
     - 648
     - M5, M7
     - x 88.8 to 156.5 (lane 0), 166.8 to 234.5 (lane 1)
   * - north
     - ``scan_en``, ``scan_in``, ``scan_out``, ``mbist_en``, ``mbist_done``, ``mbist_fail``
     - 138
     - M5, M7
     - x 146.7 to 176.7
   * - south
     - ``axi2_*``, ``axi3_*``
     - 648
     - M5, M7
     - x 88.8 to 156.5 (lane 2), 166.8 to 234.5 (lane 3)

``clk`` enters at y = 144.0 um, ``csr_clk`` at y = 135.1 um and ``csr_rst_n`` at y = 131.7 um on
M4, and ``rst_n`` at y = 154.6 um on M6.

The block routes its signals on M1 to M7, and only on M7 over the partitions, and its power grid
takes M8 and M9. The LEF abstract therefore blocks M1 to M9 over the whole outline, so your wires
must go round the block and reach each pin from outside the outline on the pin's own layer.

Power
=====

The block has one supply, ``VDD`` and ``VSS``. Its upper grid (``flow/scripts/pdn_top.tcl``) has
M7 straps inside the core, M8 straps 1.6 um wide at a 12.5 um pitch across the full width, and M9
straps 1.6 um wide at a 25 um pitch up the full height, in pairs 6 um apart (``VSS`` at
x = 10.78 + 25k um, ``VDD`` at x = 16.78 + 25k um, k = 0 to 12). The strap ends at the outline are
the ``VDD`` and ``VSS`` pins of the LEF, M8 on the east and west edges and M9 on the north and south
edges.

The supply enters at the bumps. Your bump grid must put a 16 um pad over each pair of M9 straps, in
rows at y = 12.5 + 25r um (r = 0 to 14), with ``VDD`` where r + k is even and ``VSS`` where it is
odd. That is 195 bumps, 98 ``VDD`` and 97 ``VSS``, and each pad feeds its own rail's strap
(``flow/scripts/bumps.tcl``, which writes ``signoff/rtu_top_power.toml``).

The static IR-drop limit of 3% per rail is counted from the bump pads and belongs to the block
alone: 2.0% from the bumps to the partitions' pins and 1.0% inside each partition. Every pad was an
ideal source in the analysis, so none of the 3% is left to the chip, and your package and bump
connection must hold the supply at the pads. The tenth pass uses 2.106% of it on the worst path
(``VSS``), so 0.894% stays unused.

.. list-table:: Static IR drop, tenth pass (``signoff ir``, summed by ``scripts/check_targets.py``)
   :header-rows: 1

   * - Part
     - Share
     - ``VDD``
     - ``VSS``
   * - top, bumps to partition pins
     - 2.0%
     - 1.36%
     - 1.59%
   * - ``rtu_lane``
     - 1.0%
     - 0.54%
     - 0.52%
   * - ``rtu_queue``
     - 1.0%
     - 0.25%
     - 0.28%
   * - block, worst path
     - 3.0%
     - 1.903%
     - 2.106%

The top's full sign-off run gives 312.9 mW on the testbench's workload, of which 29.8 mW is drawn by
the top's own cells and macros (the sum of its ``power/instances.tsv``). The partitions' own runs give 61.6 mW for a lane
and 22.6 mW for the queue.

Clocks
======

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period (func, bist)
     - Period (shift)
     - Register insertion delay, slow (min, mean, max)
     - Mean, fast
     - Skew, slow
   * - core clock
     - ``clk``
     - 1,066.7 ps (937.5 MHz)
     - 10 ns
     - 384.0, 439.5, 487.6 ps
     - 273.6 ps
     - 103.6 ps
   * - register clock
     - ``csr_clk``
     - 10 ns, asynchronous to ``clk``
     - 10 ns
     - 74.4, 77.3, 79.7 ps
     - 45.2 ps
     - 5.3 ps

The insertion delays are those of ``make -f flow/flow.mk clock-report-rtu_top`` on the top's ECO
round, with the flow's extraction (``runs/excerpts/pass10_clock_report.txt``). The partitions' clock
pins are reached at 238.5 ps (slow) and 148.2 ps (fast) on average, and the four state and origin
macros at 461.5 and 286.9 ps. The SDC gives both clocks 32 ps of setup and 10 ps of hold uncertainty.

Every port budget counts from the clock at a register near the mean arrival of the top's registers,
which the hand-off SDC names as its reference pin (``u_leaf.slot[0][44]`` for ``clk``,
``u_csr_reset_sync.first_stage`` for ``csr_clk``). The mean arrival is 411.9 ps at the slow corner and
250.2 ps at the fast one for ``clk``, and 71.0 and 38.6 ps for ``csr_clk``, midway between early and
late, as the views' SDC writer reports them (``runs/views.rst``). Your tree must clock the partner registers that much later than the
block's clock pins, so balance each pin as a sink with that insertion delay. The slow Liberty view
gives ``clk`` a clock tree path of 214.3 to 472.9 ps, which is not the registers' insertion delay,
so do not balance on it.

Resets
======

Both resets are active low and asynchronous to their clocks. Each passes a two-flop synchronizer in
the top, so its assertion and release take effect two clock edges after the pin changes. You can
apply them together, each for its own minimum length with its own clock running, and start the
clocks in either order. ``csr_rst_n`` also passes a synchronizer on ``clk``, which keeps the
register block from serving an access while the ``csr_clk`` side is in reset. After power-up, make
the first register access only once ``rst_n`` has been released, because until then the register
block holds its power-up state.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
   * - ``rst_n``
     - 32 ``clk`` cycles with ``clk`` running
     - every ``clk``-domain flop of every level: rays and their IDs, the sequence counter, the
       queues, the lanes' slots and loaders, the BIST engines and every register of the register
       map. The macro contents are kept but no longer used.
   * - ``csr_rst_n``
     - 8 ``csr_clk`` cycles with ``csr_clk`` running
     - the ``csr_clk`` side of the register port only; rays and registers are kept

While ``rst_n`` is low every ready and valid output of the ``clk`` domain is low, AXI4 bursts in
flight are abandoned, and a transfer accepted up to five cycles after ``rst_n`` falls is lost. The
triangle unit and the L1 port must be reset by the same ``rst_n`` and must discard their pending hit
responses and R beats before ``rst_n`` rises, because a ray launched after the reset may reuse the
ray ID of an old response. The 32 cycles include the time that they get for it. A register access
that the ``clk`` side served before ``rst_n`` reached it can still be acknowledged up to six ``clk``
cycles and three ``csr_clk`` cycles after ``rst_n`` falls, with its result from before the reset.
Every other access in flight during ``rst_n`` is served after the reset on the reset values. During
``csr_rst_n`` ``csr_ack`` is low, and an access that the ``clk`` side served before it saw the
reset completes there without an acknowledge; any other is dropped.

Modes
=====

.. list-table::
   :header-rows: 1

   * - Mode
     - SDC
     - ``scan_en``
     - ``mbist_en``
     - ``clk``
     - ``csr_clk``
   * - functional
     - ``rtu_top_func.sdc``
     - 0
     - 0
     - 1,066.7 ps
     - 10 ns
   * - scan shift
     - ``rtu_top_shift.sdc``
     - 1
     - 0
     - 10 ns
     - 10 ns
   * - memory BIST
     - ``rtu_top_bist.sdc``
     - 0
     - 1
     - 1,066.7 ps
     - 10 ns

``mbist_en`` is a static pin. Change it only while ``rst_n`` is low, and keep the functional ports
idle while it is 1. Each mode holds both pins constant by case analysis, so the switch of
``scan_en`` between shift and capture is timed in no mode, and the capture cycle is timed as the
functional mode.

Scan
====

The block has 67 scan chains, each with its own bit of ``scan_in`` and ``scan_out``, and shifts them
at 100 MHz on ``clk`` and ``csr_clk`` with ``scan_en`` at 1. Chains stay inside their level and on
one clock, and the scan pins reach the partitions' chains without passing a top-level flop. Each
stage is an SDFH, whose inverting output inverts the shifted bit, so a chain of odd length returns
the complement of what you shift in. The longest chain takes 6.45 us to load at 100 MHz.

.. list-table:: Chains (``scripts/scan_shift/scan_shift.py`` on the final netlists, ``runs/excerpts/pass10_scan_shift.txt``)
   :header-rows: 1

   * - Bits of ``scan_in``, ``scan_out``
     - Level
     - Clock
     - Length (flops)
     - Output
   * - [0]
     - ``rtu_top``
     - ``clk``
     - 645
     - inverted
   * - [11:1]
     - ``rtu_top``
     - ``clk``
     - 644 each
     - true
   * - [12]
     - ``rtu_top``
     - ``csr_clk``
     - 78
     - true
   * - [13], [18:14]
     - ``rtu_queue``
     - ``clk``
     - 562, then 561 each
     - true, then inverted
   * - [19 + 12L] to [25 + 12L]
     - lane L (L = 0 to 3)
     - ``clk``
     - 522 each
     - true
   * - [26 + 12L] to [30 + 12L]
     - lane L
     - ``clk``
     - 521 each
     - inverted

The scan and BIST pins take 40% of their clock's period as their budget (426.7 ps in func, 4 ns in
shift), ``scan_in[12]`` and ``scan_out[12]`` against ``csr_clk``. In the functional mode setup from
``scan_in`` is cut, because ``scan_en`` is held at 0, and hold stays checked.

Memory BIST
===========

Every one of the 35 macros has a BIST collar, and one March C- engine per level drives all collars
of its level in parallel at 937.5 MHz. A run takes 2,562 ``clk`` cycles (2.73 us). You start and
read it through the register port:

1. Hold ``rst_n`` low, set ``mbist_en`` to 1, and release ``rst_n``. 2. Read ``BIST_STATUS`` until
   busy is 0, then write 1 to bit 0 of ``BIST_CONTROL``. 3. Wait for done in ``BIST_STATUS``, which
   rises 2,566 ``clk`` cycles after the write is served, or for ``mbist_done`` one cycle later. ``mbist_fail`` and bit 1 of ``BIST_STATUS`` give the overall result. 4.
   Read ``BIST_FAIL_LANES`` and ``BIST_FAIL_OTHER`` for the failing macros. 5. Hold ``rst_n`` low,
   set ``mbist_en`` to 0, and release ``rst_n`` to return to the functional mode.

.. list-table::
   :header-rows: 1

   * - Address
     - Register
     - Contents
   * - 0x10
     - ``BIST_CONTROL``
     - write 1 to bit 0 to start every engine
   * - 0x14
     - ``BIST_STATUS``
     - [0] done, [1] any fail, [2] busy
   * - 0x18
     - ``BIST_FAIL_LANES``
     - lane L macro m at bit 7L + m (node buffers 0 and 1, slot words 0 to 4)
   * - 0x1C
     - ``BIST_FAIL_OTHER``
     - [2:0] queue (link 0, link 1, table), [6:3] top (origin 0, origin 1, state 0, state 1)

Port budgets
============

The SDC gives each port group an outside delay against the reference pin (section Clocks), with a
minimum of 0. Every input is driven by ``BUFx2_ASAP7_75t_R``, and every output sees 5 fF (10 fF on
AXI4). Setup is timed at the slow corner (SS, 0.63 V, 100 C) with 5% OCV on cells and nets and 10%
more on the SRAM macros, and hold at every corner. The slack is that of the reference session of
``make views-check`` at the slow corner (``runs/views.rst``), which reproduces sign-off's
slow figures on the same build. Hold at the fast corner is +5.4 ps over the whole block
(``signoff run signoff/rtu_top_eco.toml``) and +3.3 ps in flat timing.

.. list-table:: Budgets in func and bist, and the worst slack of the tenth pass
   :header-rows: 1

   * - Ports
     - Clock
     - Outside delay
     - Setup slack, slow
     - Hold slack, slow
   * - shader inputs (``launch_valid``, ``launch_data``, ``finish_ready``)
     - ``clk``
     - 430 ps
     - 43.1 ps
     - 49.6 ps
   * - shader outputs (``launch_ready``, ``finish_valid``, ``finish_data``)
     - ``clk``
     - 430 ps
     - 194.5 ps
     - 83.1 ps
   * - triangle unit inputs (``leaf_ready``, ``hit_valid``, ``hit_data``)
     - ``clk``
     - 430 ps
     - 70.1 ps
     - 28.1 ps
   * - triangle unit outputs (``leaf_valid``, ``leaf_data``, ``hit_ready``)
     - ``clk``
     - 430 ps
     - 389.8 ps
     - 83.8 ps
   * - AXI4 inputs
     - ``clk``
     - 530 ps
     - 203.4 ps
     - 35.5 ps
   * - AXI4 outputs
     - ``clk``
     - 530 ps
     - 258.2 ps
     - 138.0 ps
   * - register port inputs
     - ``csr_clk``
     - 4 ns
     - 5,636.7 ps
     - 44.8 ps
   * - register port outputs
     - ``csr_clk``
     - 4 ns
     - 5,816.5 ps
     - 93.5 ps
   * - ``mbist_done``, ``mbist_fail``, ``scan_out``
     - ``clk`` (``scan_out[12]``: ``csr_clk``)
     - 426.7 ps (4 ns)
     - 87.8 ps
     - 202.8 ps

``rst_n`` and ``csr_rst_n`` are bounded to their synchronizers by one period of the
synchronizer's clock with ``-ignore_clock_latency``, and their hold is not checked.

Views
=====

``make views`` writes every view of every level under ``build/views/LEVEL/`` from the level's final
database and prints the list with each view's source. The top's netlist instantiates ``rtu_lane``
and ``rtu_queue``, so you need their folders as well.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``LEVEL.gds``
     - layout; the top's includes both partitions
   * - ``LEVEL.lef``
     - abstract with the pins and the blocked layers
   * - ``LEVEL_slow.lib``, ``LEVEL_typ.lib``, ``LEVEL_fast.lib``
     - timing views, one session a corner, written without the SDC's driving cells
   * - ``LEVEL.v``
     - logical netlist without taps, fill or decaps
   * - ``LEVEL_physical.v``
     - netlist with every cell and the supply connections
   * - ``LEVEL_SS.spef``, ``LEVEL_TT.spef``, ``LEVEL_FF.spef``
     - parasitics of the level's own nets
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``, ``LEVEL_bist.sdc``
     - constraints of each mode, resolved on the routed database, in ps and fF

The views leave these out:

* The kit has no layout for its SRAM macros, so the 35 macros are empty cells in the GDS, and no LVS
  deck exists for ASAP7 (sign-off traces the metal to the cells' pins instead).
* The SRAM macros have a typical Liberty view only, which every corner reads with a 10% derate. Slow
  and fast figures through a macro are estimates.
* The kit has one set of extraction rules, so the three SPEF files of a level hold the same
  extraction.
* The Liberty views carry timing only, no power. Their arcs are written at nominal delay, so the
  chip's OCV derate applies to their delay arcs but not to their setup and hold checks. On the top's
  slow view the input checks read up to 40.6 ps optimistic in setup and 24.2 ps in hold against the
  routed top, and the outputs up to 14.7 ps (``runs/views.rst``, section Tenth pass).
* A view's clock-to-output arc is indexed by the load alone and lumps the level's own wire behind
  the pin into it, so it reads a path through an output optimistic where that wire is long. The
  top's sign-off reads the path from lane 3's ``scan_out[2]`` (38 fF of the lane's wire) 44.4 ps
  better than flat timing does (``runs/pass10.rst``). Keep that much room on paths from the top's
  outputs that you time on the top's view, or time them flat.
* The view folds the synchronizer's insertion delay into the arcs of ``rst_n`` and ``csr_rst_n``, so
  a bound set with ``-ignore_clock_latency`` reads about 383 ps too loose on it.


Open items
==========

The block is not signed off. The lane and the queue are signed off (``signoff/rtu_lane_eco.toml``
and ``signoff/rtu_queue_eco.toml``, SIGNOFF PASS, also with ``--release``). On the top's second ECO
round every check that sign-off makes passes but one, which stands in ``signoff/pending``:
throughput is 980 ray-node steps per kilocycle per unit against 1,000. A whole ``signoff run`` gives
SIGNOFF OPEN with that item alone open (``runs/pass10.rst``). Setup slack is +7.6 ps at
the slow corner and hold +5.4 ps at the fast corner, and flat timing across the levels passes in
every mode (+7.6 ps setup, +3.3 ps hold).

The project's own check of the partitions' utilization also misses: the lane's routed utilization
is 56.14% against at most 56.0%. The top's static drop is 1.36% and 1.59% against 0.72% and 0.74%
in the sixth pass, within its 2.0% share, and the cause of the rise was not traced.
