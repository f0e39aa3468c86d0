Runs
====

Each row is one flow run of one level. Setup slack is at the slow corner with ideal clocks and
typical-only SRAM views (10% derate), so every placed figure is an estimate. "flow SDC" leaves
``scan_en`` and ``mbist_en`` free; "func" holds them at 0. Overflow is from a trial global route of
the placed database. DRC is not run before routing.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - level
     - stage
     - WNS flow SDC (ps)
     - WNS func (ps)
     - TNS func (ps)
     - hold before repair (ps)
     - overflow
     - DRC
     - cells
     - area (um2, cells and taps)
     - record
   * - snapshot place
     - snapshot 20261222_2153
     - rtu_lane
     - place
     - -92.8
     - +24.7
     - 0
     - -5.3
     - 0
     - not run
     - 58,898
     - 8,435
     - rtu_lane_place.rst
   * - snapshot place
     - snapshot 20261222_2153
     - rtu_queue
     - place
     - +49.5
     - +151.6
     - 0
     - -1.1
     - 0
     - not run
     - 26,455
     - 3,461
     - rtu_queue_place.rst
   * - snapshot place
     - snapshot 20261222_2153
     - rtu_top
     - place
     - -10,583.9
     - not run
     - not run
     - -10,153.5
     - 91,548
     - not run
     - not recorded
     - not recorded
     - rtu_top_views.rst
   * - f76bac1 place
     - commit f76bac1
     - rtu_lane
     - place
     - -44.2
     - +13.7
     - 0
     - -5.9
     - 0
     - not run
     - 59,649
     - 8,551
     - place_f76bac1.rst
   * - f76bac1 place
     - commit f76bac1
     - rtu_queue
     - place
     - +48.8
     - +156.9
     - 0
     - -2.2
     - 0
     - not run
     - 26,492
     - 3,464
     - place_f76bac1.rst
