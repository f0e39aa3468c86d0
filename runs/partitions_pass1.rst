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

RESULTS

Not run or not checked
----------------------

OPEN
