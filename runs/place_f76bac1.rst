Lane and queue placed from commit f76bac1
=========================================

.. image:: rtu_lane_place.png
   :width: 500

.. image:: rtu_queue_place.png
   :width: 300

Both partitions were placed again from the committed RTL, after the lane's traversal fixes (the
bottom-entry spill of the local stack and the smallest-dropped restart key) and with ``scan_en``
given no outside delay in the flow SDC. Commands, lane on 8 threads and queue on 3 side by side::

   make -f flow/flow.mk place-rtu_lane FLOW_BUILD=$PWD/build/land
   make -f flow/flow.mk place-rtu_queue FLOW_BUILD=$PWD/build/land FLOW_THREADS_rtu_queue=3
   make -f flow/flow.mk report-modes-LEVEL image-place-LEVEL FLOW_BUILD=$PWD/build/land

The lane took 37 minutes from synthesis to the placed database, the queue 19.

Results
-------

From ``3_place_review.rpt`` (full excerpts in ``excerpts/``)::

   rtu_lane   cells 59649, flops 8512, scan flops 8512, utilization 47.4%
              threshold mix: LVT 12757, RVT 42123, SLVT 4769 (SLVT 8.0% of cells)
              wns -44.2 ps (flow SDC), worst hold before repair -5.9 ps, overflow 0
   rtu_queue  cells 26492, flops 3258, scan flops 3258, utilization 46.8%
              threshold mix: LVT 5583, RVT 15156, SLVT 5753 (SLVT 21.7% of cells)
              wns 48.8 ps (flow SDC), worst hold before repair -2.2 ps, overflow 0

Per mode, from ``3_place_MODE.rpt``::

   rtu_lane   func  wns 13.7 ps    bist 13.7 ps    shift 4481.0 ps
   rtu_queue  func  wns 156.9 ps   bist 156.9 ps   shift 4623.2 ps

Both levels meet the placement goal (WNS no worse than -53 ps) in every mode.

Diagnosis
---------

The scan_en change removed the scan-enable tree from the lane's worst paths (-92.8 ps in the
snapshot run). The lane's worst flow-SDC path is now ``mbist_en`` through the collar mux into a
slot-file write-data pin (-44.2 ps with 594 ps of outside delay). ``mbist_en`` is a static mode pin
that sign-off holds constant in every mode, so the flow SDC now gives it no outside delay either,
from the next run on.

The lane's worst functional path runs from ``done_ready`` through the load enable of the shared
output register, with a fanout-38 buffer chain::

    561.0  561.0 v input external delay
     24.2  592.7 v input649/Y (BUFx2_ASAP7_75t_L)
     61.2  653.9 v _069417_/Y (AO22x1_ASAP7_75t_R)
     39.1  693.0 ^ _069418_/Y (NOR3x2_ASAP7_75t_R)
     80.3  773.4 ^ place4902/Y (BUFx5_ASAP7_75t_L)
     89.5  862.8 ^ place4901/Y (BUFx5_ASAP7_75t_L)
     80.3  943.1 ^ place4900/Y (BUFx3_ASAP7_75t_L)
     48.9  992.1 ^ _102323_/Y (AO21x1_ASAP7_75t_R)
                 13.7   slack (MET)

The ready inputs drive the output register's load enable, which the plan's rule (a flop behind
every partition port with at most a buffer between) does not allow. It is listed as open.

Not checked
-----------

Clock tree, routing, DRC and sign-off were not run on these databases. Scan chains were stitched
into the 12 lane chains and 6 queue chains that the RTL now declares.
