Partitions to GDS, first pass
=============================

The lane and the queue were taken from placement through the clock tree, global and detailed
routing, fill and GDS, with views for the top written from the routed databases. Both read RTL
snapshot ``20261223_0504`` (commit 753934f for the partitions' files, which the RTL freeze at
b576e7d leaves unchanged)::

   make rtl-snapshot
   make final-rtu_lane FLOW_RTL=build/rtl_snapshot/20261223_0504       # 8 threads
   make final-rtu_queue FLOW_RTL=build/rtl_snapshot/20261223_0504      # 4 threads
   make views-rtu_lane views-rtu_queue FLOW_RTL=build/rtl_snapshot/20261223_0504

Clock tree
----------

The flow's own tree steps (``flow/scripts/cts_pre.tcl`` and ``cts_post.tcl``) estimate clock wires
on M5, take the memory macros' clock pins off the clock net before the tree is built and hang each
on the nearest leaf of the register tree afterwards, and then read the flow SDC again with the tree
in place before timing repair, so that the port budgets count from the registers' mean clock
arrival. BUFx12 (LVT) is the only tree buffer.

.. list-table::
   :header-rows: 1

   * - level
     - sinks
     - leaf buffers
     - tree depth
     - hold endpoints after the tree
     - hold buffers
     - setup after repair
   * - rtu_lane
     - 9,175
     - 747
     - 5 to 6
     - 1,813
     - 3,634
     - met
   * - rtu_queue
     - 3,657
     - 316
     - 3 to 4
     - 265
     - 553
     - met

Every memory clock pin ended within 30 um of its leaf buffer (the queue's within 19 um).

Decisions
---------

Two earlier attempts were stopped, and each left a change in the flow.

Hold margin. The first lane attempt (snapshot ``20261223_0034``) repaired hold to a margin of
20 ps and inserted 9,474 hold buffers on 7,536 endpoints after the tree, 5.3% of its cell area.
The worst endpoints were the AXI4 read data and ray record input registers (-47 ps against the
margin). With the margin at 10 ps the second attempt needed 3,634. The margin stays above zero
because flat timing reads a block's hold a few ps worse than the block alone.

Pins beside supply straps. The first queue attempt reached detailed routing, but its last 10
violations did not clear over seven iterations of about 6 minutes each::

   violation type: Short
     srcs: net:launch_ray[5] net:VDD
     bbox = (33.9110, 0.0000) - (33.9130, 0.1310) on Layer M5
   violation type: Metal Spacing
     srcs: net:scan_in[2] net:VSS
     bbox = (12.2400, 93.3010) - (12.2880, 93.4200) on Layer M5

The partition grid ran its M5 straps to the die edge, and the pin placer set M5 pins on the north
and south edges in the 72 nm gap between a VSS and a VDD strap. A scan of the lane's database
found 28 such pins within 40 nm of a strap. The grid script now ends the M5 straps at the core
edge (``flow/scripts/pdn_partition.tcl``). The lane had already reached global routing with the
old grid, so its straps were cut back to the core by ``flow/scripts/trim_straps.tcl`` (64 straps)
before detailed routing, which gives the same straps as the changed script. The queue was rebuilt
from synthesis with the new grid.

The lane was also rebuilt from synthesis once the partitions began to register their ready and
request inputs (commit 753934f).

Results
-------

Both levels were judged by a full ``signoff run`` (``-j 4``) on their routed databases. The
summaries are in ``excerpts/rtu_lane_signoff_1.txt`` and ``excerpts/rtu_queue_signoff_1.txt``. Many
checks failed there only because the pending list still held rows from the placed-only stage,
which had nothing under them; those rows are now replaced by the real misses.

.. image:: rtu_lane_final.png
   :width: 500

.. image:: rtu_queue_final.png
   :width: 300

.. list-table:: Sign-off figures of the routed partitions
   :header-rows: 1

   * - figure
     - rtu_lane
     - rtu_queue
   * - placed cells (no fill or taps)
     - 65,328
     - 27,538
   * - cell area (um2)
     - 8,979.2
     - 3,596.6
   * - utilization, cells and taps over core less macros
     - 50.0%
     - 49.2%
   * - setup slack, slow corner (ps)
     - -2.5 (one endpoint)
     - +119.7
   * - hold slack, fast corner (ps)
     - -1.9 (two endpoints)
     - -0.24 (one endpoint)
   * - clock latency, skew, slew at typical
     - 281 ps, 48.5 ps, 56.5 ps
     - 208 ps, 30.1 ps, 58.3 ps
   * - router violations, DRC deck violations
     - 0, 0
     - 0, 0
   * - power on the workload, slow corner
     - 68.8 mW
     - 22.1 mW
   * - static IR drop, worst rail (limit 0.5%)
     - 1.87%
     - 0.85%
   * - mutants caught, all and control
     - 80%, 95%
     - 56.7%, 80%
   * - line and branch coverage
     - 100%, 100%
     - 99.1%, 98.5%

Checks that pass at both levels: lock, design, bench, coverage, size, equiv, rtl, gatesim,
crossings, placement, macros, grid, routing, antenna (the kit has no antenna rules), power, drc,
lvs (metal traced to the cells' pins, since ASAP7 has no LVS deck), corners, parasitics, clocks,
sdc, constrained and exceptions. The queue's electrical check also passes.

The misses, each in ``signoff/pending``:

- IR drop over the partition's share of 0.5% at both levels, worst at the register-file macros
  (lane 1.87% at a slot-file word, queue 0.85% at its table). The grid's M5 and M6 straps at 5.4 um
  pitch carry too little current over the macro rows.
- Slack within 3 ps of zero: one lane setup path and a few hold paths at the fast corner. These are
  for a scripted ECO round on the routed database.
- 24 lane pins over the slow-corner slew limit (worst 358.9 ps against 320 ps).
- Mutants at each partition's own level (lane 80%, queue 56.7% against 85%), whose survivors sit in
  paths that the top-level bench cannot see at the ports.
- The lane's constant AXI4 outputs and unread AXI4 inputs, which need ``[[allow]]`` entries.
- The record: ``runs/signoff.csv`` holds the queue's figures from a second run with ``--record``;
  the lane has no row yet.

Not run or not checked
----------------------

- The queue's flow target rebuilt the level from synthesis after its routing had finished,
  because the flow SDC had been edited (a comment) during the run and ORFS judges by dates. The
  rebuild was stopped, and the routed database of the first chain was finished with
  ``make resume-rtu_queue ORFS_STEPS="do-finish do-gds"``; placement and synthesis results in the
  folder are from the stopped rebuild, with the same sizes.
- The lane's first detailed route after the strap trim kept 64 shorts and end-of-line errors
  between its edge pins and the M5 supply pin shapes that the old grid had left at the die edge;
  the trim script now removes those shapes too, and the second detailed route ended clean.
- The flat timing, scan shift and target scripts (``make flat-timing scan-shift check-targets``)
  have not been run on these routed partitions, because they need the routed top as well.
- The outlines for the next pass are derived from these figures in the specification (Sizes and
  margins); this pass was built on the earlier outlines.
