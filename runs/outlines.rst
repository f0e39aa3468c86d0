Partition outlines
==================

Each partition's outline is sized so that the routed design lands at the specification's 56%
utilization: standard cells and taps over the core area less the macro area. You size it from the
synthesized netlist after the scan swap, because the scan flops are 0.073 um2 larger than the plain
flops they replace, and add the growth that the later stages bring:

- the clock tree and timing repair, taken as 15% of the scan netlist's cell area;
- hold buffers at the macro inputs, five BUFx2 (0.0729 um2) for each macro input pin that logic
  drives (tied pins and clock pins are left out), because the fakeram pins need about 50 ps of hold
  at every corner;
- the tap cells, one at each row end and one every 25 um.

``make outline-LEVEL`` prints the derivation from the level's ``2_1_floorplan.odb`` with the outline
that is configured at the time, so you can check a proposed outline before placing it. The figures
below come from the netlists of RTL snapshot ``20261223_0034`` (``make rtl-snapshot``, file hashes
in its ``SHA1SUMS``). The queue's files are the same in the earlier snapshot ``20261222_2153``.

Derivation
----------

.. list-table::
   :header-rows: 1

   * - item
     - rtu_lane
     - rtu_queue
   * - scan netlist cells
     - 60,029
     - 27,290
   * - scan flops
     - 8,512
     - 3,258
   * - scan netlist cell area (um2)
     - 8,427.9
     - 3,472.3
   * - tree and repair, 15% (um2)
     - 1,264.2
     - 520.8
   * - macro input pins driven by logic
     - 918
     - 228
   * - hold buffers, 5 a pin (um2)
     - 334.6
     - 83.1
   * - taps (um2)
     - 125.3
     - 55.9
   * - projected cells and taps (um2)
     - 10,152.0
     - 4,132.2
   * - macros (um2)
     - 4,282.6
     - 983.1
   * - core needed at 56% (um2)
     - 22,411.2
     - 8,362.0
   * - core chosen (um)
     - 170.100 x 131.760
     - 91.800 x 91.260
   * - core chosen (um2)
     - 22,412.4
     - 8,377.7
   * - projected utilization
     - 56.0%
     - 55.9%
   * - die (um), core inset 1.08 um
     - 172.260 x 133.920
     - 93.960 x 93.420

The core edges lie on the placement grid (0.054 um sites, 0.27 um rows).

Shape
-----

The lane's width follows its north edge. The two node-buffer macros (33.25 um each) and their
shared 18 um logic column take 84.5 um, and the 324 AXI4 pins need about 31 um at two M5 tracks a
pin east of them, beside the first box-test stages. Its height leaves 56 um between the node buffers
(46.8 um) and the slot-file row (28 um) for the box-test units. The snapshot ``20261222_2153`` gave
22,308 um2 for the lane and was placed at 170.1 x 131.22 um. The later snapshot needs 90 um2 more,
so the lane grew by two rows. The queue's height is set by its two
link-bank macros, which stand one above the other on the west edge (2 x 42 um), and the rest of the
outline is square.

Top level
---------

The top's die follows from the partitions, the channels and the central strip, not from its own
cells. With the specification's channels of at most 8 um and the plan's 5 um bands for the AXI4
port buffers:

.. list-table::
   :header-rows: 1

   * - direction
     - terms (um)
     - total (um)
   * - width
     - 1.08 + 172.26 (lane 0) + 6.048 (channel) + 172.26 (lane 1) + 1.08
     - 352.728
   * - height
     - 1.08 + 5 + 133.92 (lane 2) + 8 + 141.13 (strip) + 8 + 133.92 (lane 0) + 5 + 1.08
     - 437.13

The strip holds the queue (93.42 um high) at its west end and the launch, finish and register
region below it, whose west edge carries 437 pins on M4 and M6. The ray store's four macros (84 um
high) stand at the die centre with 24 um logic columns. The strip was first 119.53 um high with
15 um columns. The trial route of that placement overflowed in the die centre, mostly on the
horizontal layers, so the strip gained 21.6 um and the columns 9 um (``rtu_top_place.rst``). The
top's own scan netlist (46,707 cells, 6,649 scan flops, 6,228.6 um2) projects to 9,117 um2 with its
growth, so the top's own utilization stays near 21% (16.3% placed). The specification fixes the
partitions at 56% and does not bind the top, whose size the partitions, the channels and the
routing across the die centre set.

Check after placement
---------------------

The placed databases measure 46.9% (lane) and 46.8% (queue), before the clock tree, hold repair and
routing repair. The 15% growth and the hold buffers bring that to the 56% above. The routed figure
will show how close the estimate was, and the outlines are then frozen.

Open points
-----------

- The RTL was still changing when these figures were taken. The lane had 7,798 flops at its first
  synthesis, 8,407 in the first snapshot and 8,512 in the second, so the outlines must be derived
  again from the netlist at RTL freeze.
- The lane is twice the plan's first estimate (10,600 um2 against 22,412 um2 of core), because its
  netlist has 60,029 cells against the planned 22,000. Most of them sit in the two box-test units
  (4,034 of the 7,798 flops of the first synthesis).
- The 15% growth is the plan's figure. It is checked only once a level is routed.
