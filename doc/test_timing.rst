===============================
Bowsaw-RTU BIST and scan timing
===============================

Bowsaw-RTU is timed in three modes: functional, scan shift and memory BIST. Every level (the four
``rtu_lane`` instances, ``rtu_queue`` and ``rtu_top``) has one SDC per mode in
``constraints/LEVEL/``, and the modes differ only in the clock period and in the values that case
analysis holds on ``scan_en`` and ``mbist_en``. Each level is signed off alone with its own SDCs,
the partitions by their own layout and the top with the partitions' Liberty views. The whole
hierarchy is then timed flat in each mode by ``scripts/flat_timing.tcl``, with the top's SDCs and
the extracted parasitics of every level.

Modes and clocks
================

.. list-table::
   :header-rows: 1

   * - Mode
     - SDC
     - ``clk``
     - ``csr_clk``
     - ``scan_en``
     - ``mbist_en``
   * - functional
     - ``func.sdc``
     - 1.0667 ns (937.5 MHz)
     - 10 ns
     - 0
     - 0
   * - scan shift
     - ``shift.sdc``
     - 10 ns (100 MHz)
     - 10 ns
     - 1
     - 0
   * - memory BIST
     - ``bist.sdc``
     - 1.0667 ns (937.5 MHz)
     - 10 ns
     - 0
     - 1

In every mode the two clocks are asynchronous, with 32 ps of setup and 10 ps of hold uncertainty,
5% on-chip variation on cells and nets, and a further 10% derate on the SRAM macros, whose Liberty
is a typical view read at every corner. Figures that rest on the SRAM views are therefore
estimates. Case analysis holds both pins in every mode, so neither is timed as a switching signal.
This is exact for ``mbist_en``, which may change only while ``rst_n`` is asserted. For ``scan_en``
it means that the switch between shift and capture is timed in no mode. The flow's own SDC
(``flow.sdc``) leaves both pins free, so that repair sees the functional, shift and BIST paths in
one session. Sign-off and the flat script never use it.

Paths in each mode
==================

Functional mode
   ``scan_en`` = 0 selects the functional input of every scan flop, and ``mbist_en`` = 0 lets every
   BIST collar pass the functional SRAM inputs. All functional paths are timed at 937.5 MHz,
   including the SRAM paths through the collar multiplexers and the node-buffer read, which must
   reach a register in one cycle. The capture cycle of a scan test runs with ``scan_en`` low and is
   covered by this mode.
Scan shift
   ``scan_en`` = 1 selects the scan input of every scan flop, and ``clk`` runs at 100 MHz. The mode
   times the chain paths from one flop's ``QN`` to the next flop's ``SI``, the paths from the
   ``scan_in`` ports to the first flops and from the last flops to the ``scan_out`` ports, and every
   other register path at the shift clock.
Memory BIST
   ``mbist_en`` = 1 makes each collar take its address, data and enables from the level's March C-
   engine. The mode times the engine through the collar multiplexers to the macro inputs, and the
   macro outputs to the collar's comparator register, at 937.5 MHz. These paths are neither
   false-pathed nor multicycled.

The top's ports keep their functional budgets in the test modes. The scan and BIST pins, which
the specification gives no budget, take 40% of the period of their clock (``scan_in[12]`` and
``scan_out[12]`` against ``csr_clk``, all others against ``clk``). The partitions' scan ports take
(T + W) / 2 with T = 10 ns in shift mode, which is 5,090 ps for a lane and 5,030 ps for the queue.

Scan chains
===========

Scan flops are inserted after the floorplan and stitched by location after global placement
(``flow/scripts/scan_insert.tcl``). ASAP7's scan flop (SDFH) has only an inverting output, so the
shifted bit is inverted once per stage, and a chain of odd length returns the complement of what
you shift in. Chains stay inside their level and on one clock, and the chip's scan ports reach the
partitions' chains through the top without passing any top flop. The flow lists each level's
chains in ``build/LEVEL/scan_chains.txt``.

.. list-table:: Chains of the final databases (``build/LEVEL/scan_chains.txt``)
   :header-rows: 1

   * - Level
     - Clock
     - Chains
     - Length (flops)
     - Flops
     - Output
   * - ``rtu_lane`` (each)
     - ``clk``
     - 12
     - 7 x 522, 5 x 521
     - 6,259
     - 522: true, 521: inverted
   * - ``rtu_queue``
     - ``clk``
     - 6
     - 1 x 562, 5 x 561
     - 3,367
     - 562: true, 561: inverted
   * - ``rtu_top``
     - ``clk``
     - 12
     - 1 x 645, 11 x 644
     - 7,729
     - 645: inverted, 644: true
   * - ``rtu_top``
     - ``csr_clk``
     - 1
     - 78
     - 78
     - true
   * - chip
     - 
     - 67
     - at most 645
     - 36,210
     - 

The limit is 800 flops per chain. At 100 MHz a full load or unload of the longest chain takes
645 cycles, 6.45 us.

Memory BIST
===========

Each level has one March C- engine that drives all collars of that level in parallel at the
functional clock. A run takes 10 x depth + 2 cycles: 2,562 cycles (2.73 us) for the top and the
queue (depth 256) and 642 cycles for a lane (depth 64). The top's sequencer starts every engine
from ``BIST_CONTROL`` and collects their done and fail bits.

Figures
=======

Slack is in ps: the worst setup slack at the slow corner and the worst hold slack at the fast
corner (hold is smallest there at every level). The figures come from the sign-off runs of each
level's ECO configuration, read from their timing tables (``timing/MODE/CORNER/sta.tsv``):
``signoff/rtu_lane_eco.toml`` (the sixth pass's second round, rebuilt in the eighth and signed off
again in the tenth), ``signoff/rtu_queue_eco.toml`` (the fourth pass's round, rebuilt in the eighth)
and ``signoff/rtu_top_eco.toml`` (the tenth pass's second round, ``runs/pass10.rst``). The flat figures come from ``scripts/flat_timing.tcl`` on what those runs
wrote (``runs/pass10.rst``). Figures that touch the SRAM macros rest on their typical-only views and
are estimates.

.. list-table:: Sign-off and flat timing of the final levels, setup (slow) / hold (fast)
   :header-rows: 1

   * - Mode
     - ``rtu_lane``
     - ``rtu_queue``
     - ``rtu_top``
     - flat
   * - func
     - +14.2 / +5.7
     - +104.0 / +5.9
     - +7.6 / +5.4
     - +7.6 / +3.3
   * - bist
     - +14.2 / +6.6
     - +104.0 / +5.9
     - +7.6 / +5.4
     - +7.6 / +3.3
   * - shift
     - +4,572.9 / +5.7
     - +4,573.9 / +5.9
     - +5,446.4 / +5.4
     - +5,382.2 / +3.3

TNS is 0 in every mode at every level and in the flat run. Hold at the slow corner is at least
+22.1 ps at every level and +22.3 ps flat. The top's worst setup path runs from the ray table to
``u_leaf.check_full``, and its worst hold endpoints lie on the ray table's scan path, which the
top's ECO rounds repaired from -2.4 ps with 31 buffers. Flat timing's worst hold, +3.3 ps at the
fast corner, runs from the AXI4 read data input ``axi1_rdata[112]`` through the top into lane 1's
loader, a path that the top's sign-off ends at the lane's hold check on its input pin.

The top's sign-off times each partition by its Liberty view, and a view reads a path through a
partition's output optimistic where the partition's own wire behind the pin is long, since the view
lumps that wire into the pin. Lane 3's ``scan_out[2]`` drives 38 fF of the lane's wire, and the
path from it to ``scan_out[57]`` reads 44.4 ps better in the top's sign-off than flat. The top's
second ECO round repaired the paths through the partitions' outputs with their cells derated by
1.17 against the SDC's 1.05, so that flat timing passes with the same margin.

.. list-table:: Scan shift simulation (``scripts/scan_shift/scan_shift.py``), tenth pass
   :header-rows: 1

   * - Level
     - Netlist
     - Chains passed
   * - ``rtu_lane``
     - routed, second ECO round (``eco/6_final.v``)
     - 12 of 12
   * - ``rtu_queue``
     - routed, ECO round (``eco/6_final.v``)
     - 6 of 6
   * - ``rtu_top``, partitions as chain models
     - routed, second ECO round (``eco/6_final.v``), with the partitions' ECO netlists for the models
     - 67 of 67 (13 own, 54 through a partition)

Running the checks
==================

You run the flat timing from the checkout once ``signoff run`` has written each level's
``layout/final.v`` and ``parasitics/SS.spef`` and ``FF.spef`` under ``build/signoff/LEVEL``:

.. code-block:: sh

    sta -no_init -exit scripts/flat_timing.tcl

It starts one sta session per mode and corner, three at a time, and prints WNS, TNS and the worst
hold of each. It fails on a negative figure, a missing file, a module that does not link, a SPEF
line that names no net or pin, and a loaded net whose parasitics are missing or leave out a load.
``FLAT_VIEWS=flow`` reads the flow's ``6_final.v`` and ``6_final.spef`` instead, and
``FLAT_NETLIST_LEVEL`` and ``FLAT_SPEF_LEVEL`` name files directly.

Note that reading each level's SPEF under its instance is not enough for the nets that cross a
partition's edge. The timer keeps one parasitic network for each top-level net and uses it only
for the driver and loads that it names, so a driver inside a partition would see none of the top's
wire, and a driver in the top none of the partition's. The script therefore joins each such net
from the top's segment and the partitions' segments into one network (``stitched_CORNER.spef`` in
the log folder) and reads it after the levels' own files. On the placed netlists this joined 2,905
nets and left no driver partially annotated.

The scan shift simulation shifts a random pattern through every chain of every level with the
ASAP7 cell models under Icarus:

.. code-block:: sh

    python3 scripts/scan_shift/scan_shift.py

It first traces each chain in the netlist and compares it with ``scan_chains.txt``, then checks that
each bit arrives after exactly as many cycles as the chain has flops, inverted as the netlist
dictates. The partitions' netlists are simulated alone. In the top's run each partition is a model
of its chains (a register per flop, with the inversion that its own netlist gives), because Icarus
did not finish elaborating the top linked with four lane netlists and the queue's in 25 minutes.
The top's run therefore checks the top's own chains and the chip's scan wiring, and the chains
inside the partitions are checked by their own runs. ``--stage place`` simulates netlists written
from the placed databases instead of the flow's ``6_final.v``.
