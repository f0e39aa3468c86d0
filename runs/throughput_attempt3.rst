Throughput, third RTL attempt
=============================

The throughput goal asks for 1,000 ray-node steps per kilocycle per box unit in the workload window,
so each lane's one unit must commit a step in every cycle of it. The frozen RTL gives 980. Two
earlier attempts, the older batch first in the issue pick (995) and the output queue taking a record
in the cycle its head leaves (981), broke the window's queue condition and were not adopted. This
record covers the third attempt. It is kept on branch ``throughput-attempt-3`` (commit 9652d4e for the
RTL, specification and interface, 7299f7c and 01aa10d for the bench notes) and was not adopted.

Causes on the frozen RTL
------------------------

The probed workload run (``tb/run.sh``, ``rtu_tb_probed``) with seed 1 gives 2,100 idle unit-cycles
and 201 replayed attempts in its window of 36,773 cycles:

- 1,544 idle unit-cycles wait for a treelet load. The round-robin pick drains both batches of a lane
  together, and in 33 requests of the window the lane held 8 rays or fewer while its next load took
  about 80 cycles from request to loaded.
- 492 idle unit-cycles have every ray of the lane in a step.
- 169 replays meet a full output queue. The top takes a lane's leaf records only every 3 to 4
  cycles, and a burst of steps with leaf hits fills the lane's 4 records.
- 32 replays meet a busy slot word 3, which an arriving batch writes in every cycle of its stream.
  With the older batch first these became 166 of 169 replays, because the replayed ray is picked
  again and meets the same arrival.

Seeds 2 and 3 give 986 and 981, and both fail the probed check of the queue condition (intervals 47
and 48, and 7, 8, 36, 50 and 51).

Change
------

- Issue pick: the older batch first, then the lowest slot, in place of the round-robin pointer.
  Generic synthesis of the slots gives a longest path of 30 levels against 31, with the pick at
  level 19 in both.
- A lane requests rays when 48 slots are free (16 rays held) instead of 32.
- A retire write that meets an arrival waits in one of four hold entries instead of replaying, and
  its slot stays in flight until the write lands.
- The output queue holds 8 records, with the 96 state bits that only an exit needs in a queue of 4
  of their own. A ray whose step met a full output queue is parked until the queue has room.
- Lane N leaves reset N cycles after lane 0, so the lanes no longer commit in the same cycle of
  every four. At a perfect peak a window whose length is not a multiple of 4 still read 999.

Results
-------

.. list-table::
   :header-rows: 1

   * - Probed workload run
     - Frozen RTL
     - Third attempt
   * - figure, seeds 1, 2, 3
     - 980, 986, 981
     - 999, 999, 999
   * - steps and cycles in the window, seed 1
     - 36,046 of 36,773
     - 35,270 of 35,272
   * - idle unit-cycles, seed 1
     - 2,100
     - 8 (all waiting for a treelet)
   * - replayed attempts, seed 1
     - 201
     - 0
   * - queue condition, seeds 1 to 3
     - fails with seeds 2 and 3
     - passes
   * - run hitstorm, cycles
     - 44,252
     - 88,849
   * - run equal_t, cycles
     - 43,286
     - 45,959

Every entry of ``tb/run.sh`` passed, as did the lane, queue, SRAM and four-state unit benches, the
model tests, the requeue-loop check of ``scripts/check_targets.py`` (table write in cycle 5, limit 7)
and ``signoff run signoff/rtu_top.toml --only lock,design,bench`` (figure 999). Seeds 4 to 8 gave 999
four times and 1,000 once, and seed 7 failed the queue condition in the window's first interval.
The mutants, coverage, gate simulation, ASAP7 synthesis, timing and the flows were not run.

What limits it
--------------

Each window loses 2 to 7 steps where a lane's last 16 rays have short visits and run dry 4 to 8
cycles before the next treelet has loaded. A request at 18 rays held gave 1,000 with five of eight
seeds, but the queue condition failed in the window's first interval with three, and a request at
20 rays failed it at the end of the window. The request point trades the idle slots of the loads
against the queues' depth at the window's edges, and no point was found that gives both on every
seed.

Why it was not adopted
----------------------

- It still misses 1,000 (999 on seeds 1 to 3).
- Generic synthesis adds about 714 flip-flops and 2,650 cells to each lane. The lane's outline is
  frozen at 56% utilization and the routed lane already reads 56.14%, so the change would not fit
  the frozen outline without a new floorplan of the lane and the die.
- Run hitstorm, with odd ray IDs waiting 1,500 to 3,000 cycles for a hit response, takes twice the
  cycles: a ray stepped without pause reaches seven unanswered leaf requests sooner and holds its
  lane's outputs. A pick that demotes a ray after a step with leaf hits took the run to 65,800
  cycles but left 3,000 idle unit-cycles in the workload window (979).
- The request at 48 free slots differs from the design review's item R7 (32 free slots), and the
  change alters the lane's pipeline and handshakes, which would need a review, a full rebuild of
  every level and new sign-off runs.

The goal stays in ``signoff/pending`` at 980, the figure of the signed-off RTL.
