=========================
Bowsaw-RTU design review
=========================

The plan of Bowsaw-RTU was reviewed before design work by reviewers who had no part in it and
worked only from the statement of work and the plan. They worked concrete cases through the plan
and reported the faults that they could show. This table is the project's own record of the
result. Each finding is fixed in *Bowsaw-RTU specification* and names the test or run that covers
it. Findings R11 to R14 came up while the reference model was written, against the traversal and
box-test rules as first drafted.

Findings
========

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - Only ray 511 is queued on treelet 127. Lane 0 is granted (127, 1), and two cycles later the
       stale pick grants lane 1 the same treelet, so ray 511 is popped, appended and freed twice.
     - high
     - The pick is a hint. The grant reads the live count, grants nothing at zero, subtracts in
       the grant cycle and masks the treelet until its stream ends.
     - testbench run of scene ``one_entry`` with back-to-back requests from all lanes, with the
       check that every live ray ID is in exactly one place
   * - R2
     - Treelet 9 holds ray 20. The pop drains it while ray 41 appends, both write row 9 and ray
       41 is lost.
     - high
     - Link writes forward into the pop's next-pointer read, an append to a fully granted list
       takes the empty-list path and a draining pop never writes the head.
     - directed run of appends in each cycle of a draining pop, with the ray-ID check
   * - R3
     - The write-back waits on a busy state bank while the ray is appended, granted and read
       again, so it re-enters with its old stack and misses subtree (12, 7).
     - high
     - One ``exit_`` transfer, a pending-write flag set at acceptance, and a dispatch read that
       waits for the write (D1).
     - stress run with hits saturating one state bank and immediate re-dispatch, results against
       the model
   * - R4
     - Ray 0's last leaf request waits in lane 3 while its done report reaches the top with count
       0, so the ray finishes, ID 0 is reused and the old response hits the new ray.
     - high
     - A leaf request is counted before any later exit or done of its lane takes effect, a lane
       holds exit and done behind its leaf requests, a hit lowers the count only when written,
       the finish read waits behind writes and the ID is freed at finish acceptance (D2).
     - run with a triangle unit of long random latency and back-pressure on ``leaf_`` and
       immediate reuse of freed IDs, and the lane-port bench (``tests/top/run_lane_port.sh``),
       which checks that no append or done report passes an earlier uncounted leaf request
   * - R5
     - A dispatch read plus a read-modify-write per exit is 3 accesses a visit, 2.33 a cycle at 3
       steps a visit, against 2 for the state pair.
     - high
     - The exit writes the whole word, and merges only after a hit since dispatch. The access
       budget is in the timing plan, with 5.36 steps a visit on the workload.
     - workload run reporting steps per kilocycle and steps per visit
   * - R6
     - A 320-bit slot held only four local-stack entries, and a ray hitting all four children at
       three inner levels pushes nine.
     - high
     - Reduced-precision origin and inverse in the slot, a ten-entry local stack with spills to
       the short stack, five node levels at most (with R11).
     - scene ``deep`` against the model
   * - R7
     - One lane's back-pressure stops dispatch to every lane, and a lane that asks only when empty
       idles for the grant and the load.
     - medium
     - The request carries the free-slot count, the grant is at most the free slots, and a lane
       asks with a free half and 32 free slots.
     - workload throughput run (``FIGURE node_steps_per_kcycle``)
   * - R8
     - A 2% IR-drop share for the top is below what point feeds reach.
     - high
     - 2.5% for the top and 0.5% in each partition, fed along the M9 straps under each bump.
     - ``signoff ir`` at each level and the check that the levels' drops add to at most 3%
   * - R9
     - The first outlines hold only at the bottom of the cell-area range.
     - medium
     - Outlines from the synthesized scan netlist plus tree, repair and hold-buffer growth.
     - first synthesis and placement per level, with the utilization script
   * - R10
     - The top's per-ray counts, flags, free-ID map and port registers exceed its 12,000 cells.
     - medium
     - 3-bit outstanding counts with a stall at 7, no top register on partition paths unless the
       wire needs it, register inventory at first synthesis.
     - first synthesis cell count of each level, recorded in runs/
   * - R11
     - A full 4-wide branch to level 3 with two level-3 nodes of four inner children: spilling
       the new entry puts three entries of the current treelet on the short stack, one is dropped
       and K = T + 1 never brings it back. The odd rays of scene ``deep`` lose their hit.
     - high
     - A push onto a full local stack moves the oldest entry to the short stack, which keeps the
       walk a stack and bounds the pending nodes at 12.
     - ``test_deep_scene_catches_both_walk_hazards``, ``test_same_treelet_entries_never_dropped``
       and the testbench run of scene ``deep``
   * - R12
     - A spill drops link D while two entries are held, the spilled entry returns and a later
       link of the same treelet numbered above D is inserted and walked. The ray runs dry above D,
       and a descent from T + 1 skips D. The even rays of scene ``deep`` lose their hit.
     - high
     - In normal mode K records the smallest dropped treelet (0 for none), a descent starts at K
       or at T + 1 when K is 0, and K is cleared when a descent hands over to normal mode.
     - ``test_deep_scene_catches_both_walk_hazards`` and the testbench run of scene ``deep``
   * - R13
     - A ray that runs dry at treelet 127 with R set computes K = 128, which wraps to 0 in 7 bits,
       and it walks the tree again without end.
     - medium
     - Running dry at treelet 127 with nothing recorded in K ends the traversal.
     - ``test_restart_key_after_last_treelet``
   * - R14
     - A denormal direction component has an infinite inverse, so a box beyond t = 2^122 on that
       axis can be missed when t_max is above 2^122.
     - low
     - None. The box test's conservative property is stated for t_max up to 2^122.
     - ``test_denormal_direction_limit``

Second review of the fixed plan
===============================

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Case
     - Severity
     - Disposition in the current design
     - Test or run
   * - D1
     - A dispatch that takes the queued state word loses the closest hit of a merging write.
     - high
     - Fixed. A dispatch read always waits until the exit write, including any
       read-modify-write, has completed.
     - bench run ``hitstorm`` (hits saturating one state bank with immediate re-dispatch) and the
       top's assertion that no dispatch read meets a pending write
   * - D2
     - A done report can overtake a leaf request that the top has accepted but not yet counted.
     - high
     - Fixed. The top holds each lane's exits and done reports until every earlier leaf request
       from that lane has been counted, and applies the limit of 7 there.
     - bench run ``stalls`` (back-pressure on ``leaf_``, random triangle latency, immediate
       relaunch), with the bench's check that every response matches a leaf record of that ray
   * - D3
     - A ray that waits long in a short queue keeps its sequence number while the counter wraps
       and reuses it.
     - medium
     - Fixed in the RTL. Launches stall on entering a half of the sequence range until every ray
       of that half's previous use has finished.
     - the bench checks the stall on every launch of every run; run ``invalid`` holds one ray of
       each half and goes through the wrap of the sequence number with ``+launches=65600``
       (594,927 cycles), one of the twelve runs that sign-off runs
   * - D4
     - Triangle responses from before a reset reach rays launched after it.
     - high
     - Fixed. ``rst_n`` must also reset the triangle unit and the L1 port, which discard their
       pending responses, and the minimum reset length of 32 cycles covers it.
     - bench run ``resets`` (``rst_n`` alone in mid-traffic with leaf records outstanding; the
       bench's triangle unit drops its pending responses)
   * - D5
     - Hits at equal distance depend on the order of responses.
     - medium
     - Fixed. Box tests and the triangle unit use the closed interval t_min <= t <= t_max, and
       the hit update breaks ties on the lower prim.
     - bench run ``equal_t`` (scene ``equal_t``)

Review of the revision after the first full pass
================================================

The revision that sets ``BOX_UNITS`` to 1, corrects the planned sizes and redraws the outlines was
reviewed from the statement of work, the revised plan and the first pass's measured figures.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Case
     - Severity
     - Disposition in the current design
     - Test or run
   * - S1
     - A narrower lane at 56% cannot hold the central strip or its own AXI4 edge. At the kept
       height the lane would be 116 um wide, the die's core 242.9 um, and queue, channel and
       store need 248.1 um, so the store macro lands past the core edge. The north edge keeps
       28.8 um for 324 AXI4 pins that need 31.1 um.
     - high
     - Fixed. The lane keeps its width of 157.518 um and takes its height from its area, and the
       strip keeps its arrangement (Outlines).
     - floorplan and placement of the lane and the top at the new outlines, with
       ``scripts/check_floorplan.py`` and ``scripts/check_targets.py`` (illegal macros, pin sides,
       channels) and the top's global route without overflow (``runs/pass4.rst``)
   * - S2
     - The throughput window on 64-ray grants never occurs. A grant is the smallest of the live
       count, 64 and the free slots, and a lane asks at 32 free slots, so the window is empty and
       the figure is 0/0.
     - high
     - Fixed. The window holds the cycles in which each lane's grants come from a queue whose live
       count is at least 64, and steps, busy cycles and cycles are counted in clk domain registers
       that one register write snapshots (Performance).
     - bench run ``workload``, which prints the window's length, ``FIGURE node_steps_per_kcycle``
       and the idle unit-cycles by cause, and fails on an empty window
   * - S3
     - One growth ratio from the first pass misplaces the 1-unit outline. About 257 um2 of the
       first pass's 6.5% growth were hold buffers at the 918 macro input pins, which stay at one
       unit, so scaled as one ratio the outline lands at 56.7% routed.
     - medium
     - Fixed. The hold-buffer area per macro input pin is estimated apart from the proportional
       growth, and a routed trial at one unit sets the outline before it is frozen (Outlines).
     - routed trial of the lane at one unit, measured with ``scripts/check_floorplan.py``
       (``runs/pass4.rst``)

Found during implementation
===========================

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Case
     - Severity
     - Disposition in the current design
     - Test or run
   * - I1
     - The lane registers its exit, leaf and done readies and decides from the registered copies
       whether its record was taken. A receiver that pulses ready for one cycle without a transfer
       makes the lane drop a record.
     - high
     - Fixed. The interface states the two receiver rules (ready stays high until a transfer and
       is low in the cycle after one), and the top's lane port holds each ready until a transfer.
     - the lane's assertions of both rules, which failed in every bench run on the pulsed readies;
       the lane-port unit bench (``tests/top/run_lane_port.sh``) checks both rules
   * - I2
     - The issue pick reads a registered copy of each slot's loaded flag (``slot_loaded``), loaded
       every cycle from ``half_loaded_next`` at the slot's next half. The cases worked were the
       cycles after reset, a ray arriving in the cycle of its half's grant or ``load_done``, and a
       half granted again while its slots are occupied. In every cycle after the first edge the
       copy equals ``half_loaded[slot_half]``, so the pick is the same as before.
     - none
     - No fault found. The 64 copies have different inputs, so Yosys cannot merge them, and a flat
       synthesis of the batch and slots keeps 64 flops. The timing of the new paths into the
       copies has not been measured.
     - ``tests/lane/run.sh`` (PASS, with the slots' assertion that each copy matches its half,
       which fails on a copy loaded a cycle late); ``tests/xprop/run.sh`` (PASS); testbench runs
       ``stalls``, ``hitstorm``, ``resets`` and ``workload`` built with ``--assert`` (PASS, logs
       identical to the earlier RTL); a Yosys equivalence run of the batch and slots before and
       after the change (1,081 signals proven)
   * - I3
     - The leaf check looks up the full flag through eight copies of the low ray ID bits
       (``group_ray``), each loaded only when ``count_ray_next`` falls in its group of 64 rays. The
       cases worked were back-to-back checks in the same group and in different groups, a count
       changing in the cycle of the lookup, an idle leaf path, and copies that are still unknown
       after reset. The copy that ``count_ray`` selects is loaded at the same edge as
       ``count_ray``, and a stale copy is never selected, so ``count_limit`` equals
       ``full[count_ray]`` in every cycle.
     - none
     - No fault found. The copies have different enables and are kept as 48 flops in a flat
       Yosys synthesis of the leaf path and ray table. The path from the leaf's lane selection
       through ``count_ray_next`` to the copies is new and has not been timed.
     - testbench runs ``stalls`` and ``hitstorm`` with assertion ``lookup_copy_current`` (PASS,
       and it fails on a copy loaded for the wrong group); ``scripts/check_targets.py --only e``
       (PASS, table write in cycle 5, median 5 over 6,672 exits); ``tests/xprop/run.sh`` (PASS,
       no unknown control output); a Yosys equivalence run of the leaf path and ray table before
       and after the change (13,467 signals proven)

Also noted, with no fix needed: the mode table, synchronous resets and per-partition scan chains
meet the sign-off rules, provided each scan chain stays on one clock.
