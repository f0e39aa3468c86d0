Wire correlation after global routing
=====================================

The repair after global routing (``repair_design`` and ``repair_timing`` in ORFS's
``global_route.tcl``) times every net on ``estimate_parasitics -global_routing``, which builds each
net from its route guides with the per-layer resistance and capacitance of the platform's
``setRC.tcl``. Sign-off times the routed database on OpenRCX's extraction. On the routed base builds
of the lane and the top, the repair passed nets that sign-off then found too slow: 10 lane nets and
393 top nets above the slow libraries' 320 ps transition limit, and a lane WNS of -34.2 ps where the
estimate read +0.8 ps.

This record compares the two net by net and derives the correction in
``flow/scripts/global_route_pre.tcl`` (``PRE_GLOBAL_ROUTE_TCL``) and the repair margins of the
global-route step (``GRT_SLEW_MARGIN``, ``GRT_CAP_MARGIN`` and ``GRT_SETUP_MARGIN`` in
``flow/rtu_lane/config.mk`` and ``flow/rtu_top/config.mk``, which the hook copies into ORFS's
``SLEW_MARGIN``, ``CAP_MARGIN`` and ``SETUP_SLACK_MARGIN`` for that step alone). All tables come from
``scripts/correlation/run.sh``, which estimates ``5_1_grt.odb`` with ``5_1_grt.sdc``, the slow
libraries and propagated clocks, times sign-off's ``final.odb`` with ``6_final.sdc`` and sign-off's
``SS.spef``, and prints the tables with ``correlate.py``. The same netlist is in both databases, so
all 45,414 lane nets and 60,596 top nets with loads were matched and none was skipped.

Causes
------

The estimate is right on average but wrong on the long nets that the slew limit catches. Routed
wires are not longer than their guides (the slowest nets' routed length is 93% of the guide length
on the lane and 97% on the top), so detours are not the cause. Two effects remain.

* Long nets of low fanout run beside other long wires in the same channel. Coupling is about two
  thirds of their extracted capacitance, and the capacitance per um on the busy layer is well above
  the platform's value. The busy layer differs by level (M4 and M6 on the lane, M5 and M7 on the
  top, where M7 reads 0.205 fF per guide um against the estimate's 0.144).
* Nets of high fanout are routed with about twice as many vias as their guides show, and their path to the far load has more resistance than the estimate's. Lane net
  ``net3454`` (``place3537/Y``, fanout 59) has 3.0 kohm to its far load in the estimate and 3.8 kohm
  extracted, so its far-load slew is 216 ps estimated and 272 ps extracted. This net is on the lane's
  worst sign-off path.

.. list-table:: Lane nets over 20 um of guide, platform estimate, extracted / estimated, median (90th percentile)
   :header-rows: 1

   * - Fanout
     - Nets
     - Driver-load resistance
     - Routed / guide vias
     - Capacitance
     - Load slew
   * - 1
     - 1,001
     - 0.978 (1.093)
     - 1.50
     - 1.053 (1.218)
     - 1.061 (1.209)
   * - 2 to 4
     - 719
     - 1.005 (1.181)
     - 1.90
     - 1.060 (1.209)
     - 1.046 (1.162)
   * - 5 to 15
     - 1,332
     - 1.134 (1.347)
     - 2.24
     - 0.986 (1.117)
     - 1.002 (1.071)
   * - 16 and more
     - 616
     - 1.228 (1.447)
     - 2.13
     - 0.864 (1.048)
     - 0.995 (1.099)

The top shows the same pattern, with a larger capacitance error on fanout 1 (1.111, 90th
percentile 1.315). Short nets go the other way. Over all nets the routed length is 80% of the guide
length on the lane and 88% on the top, and much of the guides' M2 is routed on M3 and M4. The random
sample's capacitance is overestimated by a quarter to a third (median ratio 0.66 lane, 0.74 top),
which makes the estimate pessimistic there and is left alone.

Correction
----------

The hook sets the capacitance of M3 to M7 so that the estimate's capacitance per guide um matches
the extracted one on nets over 20 um of guide. Each layer takes the larger of the two levels' figures, since the busy layer moves with the floorplan. M4's resistance rises by the same
fit (1.11 times). Via resistance is raised by 1.8, the ratio of routed to guide vias over all signal
nets on both levels (427,720 to 239,126 on the lane, 628,871 to 354,496 on the top), so that the
estimate's vias carry the resistance of the vias they become. M1, M2 and M8 and up keep the
platform's values. The later stages read ``setRC.tcl`` again, so the values apply to global routing
only.

.. list-table:: Estimate values (capacitance in fF/um, resistance in ohm/um or ohm a via)
   :header-rows: 1

   * - Layer
     - Platform
     - Corrected
     - Source
   * - M3 capacitance
     - 0.154
     - 0.178
     - top
   * - M4 capacitance, resistance
     - 0.189, 20.3
     - 0.221, 22.6
     - lane
   * - M5 capacitance
     - 0.172
     - 0.202
     - top
   * - M6 capacitance
     - 0.176
     - 0.201
     - lane
   * - M7 capacitance
     - 0.147
     - 0.209
     - top
   * - V1 to V3, V4 and V5, V6
     - 17.2, 11.8, 8.2
     - 31.0, 21.2, 14.8
     - both

Before and after
----------------

Ratios are extracted over estimated, for the 100 nets with the slowest extracted load slew and a
random sample of 300 others (seed 1). "R" is the resistance from the driver to the farthest load.

.. list-table::
   :header-rows: 1

   * - Level, sample
     - Estimate
     - C median, p90, worst
     - R median, p90, worst
     - Slew median, p90, worst
   * - lane, slowest 100
     - platform
     - 1.125, 1.230, 1.359
     - 1.024, 1.182, 1.636
     - 1.128, 1.256, 1.381
   * - lane, slowest 100
     - corrected
     - 0.978, 1.094, 1.181
     - 0.941, 1.060, 1.395
     - 0.989, 1.096, 1.203
   * - lane, random 300
     - platform
     - 0.657, 1.078, 1.564
     - 0.907, 1.271, 1.903
     - 0.961, 1.026, 1.244
   * - lane, random 300
     - corrected
     - 0.623, 1.011, 1.564
     - 0.702, 1.004, 1.360
     - 0.950, 1.001, 1.127
   * - top, slowest 100
     - platform
     - 1.235, 1.362, 1.519
     - 0.991, 1.091, 1.142
     - 1.240, 1.425, 1.661
   * - top, slowest 100
     - corrected
     - 1.022, 1.150, 1.254
     - 0.934, 1.007, 1.067
     - 1.026, 1.177, 1.420
   * - top, random 300
     - platform
     - 0.740, 1.144, 1.584
     - 0.912, 1.236, 1.742
     - 0.971, 1.098, 1.573
   * - top, random 300
     - corrected
     - 0.703, 1.030, 1.313
     - 0.726, 0.998, 1.180
     - 0.953, 1.025, 1.197

Margins
-------

The margins come from the scatter that the corrected estimate leaves. Among nets estimated above
200 ps, the worst ratio of extracted to estimated slew is 1.203 on the lane and 1.420 on the top,
so the slew margin is 30%. The table counts the nets that sign-off finds above the limit but
the repair would pass (escaped), and the nets the repair would work on at each margin.

.. list-table:: Slew misses escaping the repair, corrected estimate
   :header-rows: 1

   * - Margin
     - Lane escaped (of 10)
     - Lane repaired
     - Top escaped (of 393)
     - Top repaired
   * - 0%
     - 2
     - 16
     - 77
     - 363
   * - 20%
     - 0
     - 89
     - 7
     - 690
   * - 25%
     - 0
     - 114
     - 1
     - 846
   * - 30%
     - 0
     - 157
     - 0
     - 1,008

With the platform values, 11 top misses escape even at 30%. The capacitance margin is 20%, from the 99th
percentile of the wire capacitance ratio on nets above 10 fF (1.217 lane, 1.254 top). Pin
capacitance is exact in both, so the load ratio is smaller.

For setup, the corrected estimate reads the lane's endpoints within 100 ps of failing slower than
sign-off at all but one (estimated minus extracted slack median -16.4 ps, worst +1.3 ps), so
the lane's setup margin stays 0. The top's median is -16.1 ps but its 99th percentile
is +19.3 ps and its worst +36.8 ps, so the top sets 20 ps. With the platform values the same
figures were +33.2 ps (lane) and +76.3 ps (top) at the 99th percentile.

.. list-table:: Setup on the existing netlists, flow SDC, slow corner (WNS, TNS in ps)
   :header-rows: 1

   * - Level
     - Platform estimate
     - Corrected estimate
     - Extracted
   * - lane
     - +0.83, 0
     - -40.23, -236.4
     - -34.17, -179.0
   * - top
     - +0.28, 0
     - -64.05, -2,545
     - -52.05, -579.1

Commands
--------

.. code-block:: sh

   BUILD=/var/cache/bowsaw/build scripts/correlation/run.sh rtu_lane WORK/run_lane
   BUILD=/var/cache/bowsaw/build scripts/correlation/run.sh rtu_top WORK/run_top

Each run takes about six minutes and under 2 GB. The top reads the partitions' slow views from
their ``eco`` folders, as sign-off does.

Not checked
-----------

* No build has been made with the correction yet. Its cost in buffers, area and run time, and
  sign-off's result on it, are unknown. The margins assume that a new build's routing scatters
  the way these builds' did.
* ``rtu_queue`` was not correlated. It keeps the platform values and no margins.
* Only the slow corner and setup were compared. Hold and the fast corner were not.
* The corrected estimate is pessimistic on average at both levels (top TNS -2,545 ps against
  -579 ps extracted), because each layer takes the larger of two levels' figures. The top's setup
  margin adds to that, so the top's repair after global routing will do more than sign-off needs.
* The via factor is one figure for V1 to V6. ``report_wire_length`` gives only a net's total via
  count, so the cut layers were not fitted one by one.
* The margins hold only in the global-route step. The repairs at floorplan, placement and clock
  tree judge placement estimates, which were not correlated, and keep no margin.
* 50 of the top's 393 misses are nets driven straight from input ports (``scan_in``, ``mbist_en``,
  ``hit_data``, ``launch_data``) with no input buffer. No check was made of whether
  ``repair_design`` buffers such a net.
* The timer queries skip the outputs of the clock-gate dummy loads (``clkload*``, 433 pins on the
  lane), which have no slew.
