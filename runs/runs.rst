Runs
====

Each level is built by the ORFS targets in ``flow/flow.mk``, with its work folder under
``build/LEVEL``. The runs below were made while the RTL was still being written. From the RTL
snapshot ``20261222_2153`` on, every level reads the same copy of the RTL (``make rtl-snapshot``,
then ``FLOW_RTL=build/rtl_snapshot/20261222_2153`` on each target). Slack is in ps at the slow
corner with ideal clocks. "flow" is the flow SDC, which leaves scan_en and mbist_en free, and "func"
is the functional mode's own SDC on the same database. Hold is the worst hold slack before any hold
repair. Overflow comes from a trial global route of the placed database, which is not kept. Area is
the standard-cell area without taps. No run has reached routing, so no DRC count exists yet.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage
     - WNS flow
     - WNS func
     - TNS flow
     - hold
     - overflow
     - DRC
     - area (um2)
     - record
   * - rtu_lane 1
     - live
     - pins (3_2)
     - 
     - 
     - 
     - 
     - 
     - not run
     - 
     - rtu_lane_pins.rst
   * - rtu_queue 1
     - live
     - placed
     - +150.8
     - 
     - 0
     - 
     - 0
     - not run
     - 3,423.0
     - rtu_queue_place.rst
   * - rtu_lane 2
     - snapshot
     - placed
     - -92.8
     - +24.7
     - -58,674
     - -5.3
     - 0
     - not run
     - 8,351.5
     - rtu_lane_place.rst
   * - rtu_queue 2
     - snapshot
     - placed
     - +49.5
     - +151.6
     - 0
     - -1.1
     - 0
     - not run
     - 3,420.9
     - rtu_queue_place.rst
   * - rtu_top 1
     - snapshot
     - placed
     - -10,583.9
     - 
     - -22,640,175
     - -10,153.5
     - 91,548
     - not run
     - 7,712.4
     - rtu_top_views.rst
