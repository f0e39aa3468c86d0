=========================
Bowsaw-RTU specification
=========================

Bowsaw-RTU is the ray traversal unit of one streaming multiprocessor in a GPU ray-tracing core.
The shader launches rays into it, and for each ray it returns the closest hit found by the
triangle unit, or a miss. The unit walks a bounding volume hierarchy that is cut into treelets of
up to 64 nodes. It keeps up to 512 rays in flight, queues them by the treelet that they must visit
next and hands a full queue to one of four lanes. A lane loads the treelet over its own AXI4 read
port and steps its rays through it with reduced-precision, conservatively rounded box tests.

The unit is built in ASAP7 at 937.5 MHz (period 1.0667 ns) from about 119,000 placed cells and 35
SRAM macros, with memory BIST and scan. This document is the plan of the design. What you see at
the ports and in the registers is given in *Bowsaw-RTU interface*, and the settled design-review
findings are in *Bowsaw-RTU design review*.

Levels and units
================

The design has three levels. The lanes are four instances of one partition.

.. list-table::
   :header-rows: 1

   * - Level
     - Instances
     - Own cells (planned)
     - Stated estimate
     - Macros
     - Contents
   * - ``rtu_top``
     - 1
     - 46,000
     - 12,000
     - 4
     - ray store and its controller, launch, finish, leaf arbiter, hit update, register block,
       activity counters, BIST sequencer, reset synchronizers
   * - ``rtu_queue``
     - ``u_queue``
     - 27,500
     - 19,000
     - 3
     - linked per-treelet queues, counts, fullest-queue pick, grants, dispatch stream
   * - ``rtu_lane``
     - ``u_lane0`` to ``u_lane3``
     - 40,700 each
     - 22,000 each
     - 7 each
     - treelet loader (AXI4), node buffer, slot file, box-test unit, traversal control

The planned sizes are those that the design measures at its first synthesis with one box-test unit
(the lane's 40,672 cells, ``runs/pass4.rst``) and in the first full pass (the top's own logic and the
queue). The per-ray flops of the top's tables, not its datapath, set its size. The sign-off size
limits are twice the planned size of each level.

Each lane holds ``BOX_UNITS`` box-test units, a constant of the package ``rtu_pkg`` (1 in this
design, 1 to 4 allowed). A unit tests one ray against one child box per cycle and is fully
pipelined, so one ray-node step (one ray against the four children of a node) takes four
unit-cycles. Lanes are instantiated without parameter overrides.

``BOX_UNITS`` is 1 for two reasons. The two units of the first pass were about 38,000 of the lane's
60,410 cells, and one unit brings the lane nearest its stated 22,000. One unit also halves the load
on the single-port ray store: at two units the workload kept the origin pair about 60% busy and the
state pair about 50%, so bank conflicts alone held the lanes below their peak. No function is cut,
and the RTL stays correct for 1 to 4 units (the lane's unit bench runs 1, 2, 3 and 4).

.. list-table:: Memories
   :header-rows: 1

   * - Memory
     - Macro
     - Count
     - Level
     - Word contents
   * - ray origin words
     - ``fakeram7_256x256``
     - 2
     - top
     - origin, inverse direction, t_min, launch sequence number (bank = ray ID bit 0)
   * - ray state words
     - ``fakeram_256x128``
     - 2
     - top
     - t_max, hit, short stack, restart trail (bank = ray ID bit 0)
   * - link banks
     - ``fakeram7_256x32``
     - 2
     - ``rtu_queue``
     - next ray ID and its entry node (bank = ray ID bit 0)
   * - head/tail table
     - ``fakeregfile_128x64``
     - 1
     - ``rtu_queue``
     - head, tail and head entry node of each treelet
   * - node buffer
     - ``fakeram7_64x256``
     - 2
     - ``rtu_lane``
     - one treelet per half (ping-pong)
   * - slot file
     - ``fakeregfile_64x64``
     - 5
     - ``rtu_lane``
     - 320 bits per slot: reduced-precision ray, ray ID, state word, local stack

Every macro sits behind a wrapper with its BIST collar (``rtu_sram_*``, ``rtu_regfile_*``), one
wrapper module per macro type. The ray store macros have no write mask, so every partial update
of a ray word is a read-modify-write.

Data flow
=========

A ray passes through the unit as follows.

1. Launch. The top accepts the launch record, checks it against the launch rules, takes the
   lowest free ray ID, computes the inverse direction and writes both ray store words. A valid ray
   is appended to the queue of treelet 0 at node 0. An invalid launch goes to the finish port
   with the error flag without entering a queue.
2. Queue. ``rtu_queue`` keeps a linked list of (ray ID, entry node) per treelet. A lane asks for
   work when one node-buffer half and at least 32 of its 64 slots are free. The queue grants it
   the fullest treelet and pops the granted rays one per cycle into the dispatch stream.
3. Dispatch. The ray store controller reads each streamed ray, converts the origin and inverse
   direction to the box-test formats and sends the ray record to the lane. The lane meanwhile
   loads the 64 nodes of the treelet into its free node-buffer half in one AXI4 burst.
4. Traversal. The lane steps each ray through the treelet. Hit leaves leave as leaf requests, and
   the ray ends its visit with an exit (to the next treelet) or a done report.
5. Exit. The top writes the ray's state word back and forwards the append to the queue, which
   puts the ray into the queue of its next treelet.
6. Leaves and hits. The top counts each leaf request, reads the ray's origin word and sends the
   leaf record to the triangle unit. Each hit response updates the ray's state word if it is
   closer.
7. Finish. When the ray is done and none of its leaf requests is unanswered, the top reads its
   state word and sends the finish record to the shader. The ray ID is freed when the finish
   record is accepted.

Numbers and formats
===================

FP32 values are compared by value, so -0 equals +0 and denormals are ordered by magnitude.

Scene space and launch rules
----------------------------

Every ray origin and every box lies in [0, 65536) on each axis, in scene units. A launch is
invalid when any of these holds:

* an origin component is negative (other than -0), 65536 or larger, infinite or NaN;
* a direction component is infinite or NaN, or its magnitude is 2^126 or larger;
* all three direction components are zero (+0 or -0);
* t_min or t_max is infinite or NaN;
* t_min is negative (other than -0), or t_min is greater than t_max.

An origin component of -0 counts as 0, and a t_min of -0 is valid. A direction component of +0,
-0 or a denormal is valid. An invalid launch still takes a ray ID and a sequence number, sets the
invalid-launch flag in ``ERROR_STATUS`` and finishes with error 1, hit 0, t equal to the launch
t_max (as given, even when NaN) and prim 0. It never enters a queue.

Conversions
-----------

The top converts each ray once at launch and again at each dispatch. The formats are exact, and
the RTL must match them bit for bit.

.. list-table::
   :header-rows: 1

   * - Value
     - Width
     - Definition
   * - inverse direction
     - 32 (FP32)
     - 1/d rounded toward zero, computed at launch and kept in the origin word. A direction
       component of +-0 or a denormal gives infinity of the same sign. Every valid d gives a
       normal result.
   * - ``origin_fix``
     - 20 per axis
     - floor(16 x o), unsigned, computed at dispatch.
   * - ``inv_rp``
     - 18 per axis
     - {sign, biased exponent [7:0], top 9 mantissa bits} of the FP32 inverse, computed at
       dispatch. Exponent 255 is infinity. For a finite inverse,
       \|inv_rp\| <= \|1/d\| < \|inv_rp\| x (1 + 2^-8).
   * - T21
     - 21
     - {sign, biased exponent [7:0], mantissa [11:0]}, bias 127, hidden 1, no denormals.
       Exponent 0 is zero (mantissa 0), exponent 255 with mantissa 0 is infinity.
   * - ``tmax_up``
     - 21
     - FP32 t_max rounded up to T21: the mantissa is cut to 12 bits and one unit is added when a
       dropped bit is 1, with the carry into the exponent. A denormal t_max rounds up to 2^-126.

T21 values are compared as sign and magnitude, so negative values lie below positive ones and -0
equals +0. In the slot the three axes of ``origin_fix`` and ``inv_rp`` are packed with x in the
lowest bits.

Node format
===========

A node is one 256-bit word of the node buffer. Its four children share a grid origin ``p`` and a
shift ``s`` per axis, and each child has a 5-bit lower and upper bound per axis.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [47:0]
     - p, three 16-bit unsigned integers (x [15:0], y [31:16], z [47:32])
   * - [59:48]
     - s, three 4-bit shifts (x [51:48], y [55:52], z [59:56])
   * - [179:60]
     - child c at [60 + 30c +: 30], six 5-bit fields from the LSB: qlo_x, qhi_x, qlo_y, qhi_y,
       qlo_z, qhi_z
   * - [187:180]
     - kind of child c at [180 + 2c +: 2]: 0 empty, 1 inner, 2 link, 3 leaf
   * - [243:188]
     - reference of child c at [188 + 14c +: 14]: inner, node index in [5:0]; link,
       {end [13:7], target [6:0]}; leaf and empty, zero
   * - [255:244]
     - reserved, zero

The planes of child c on axis a are lo = p_a + (qlo_a << s_a) and hi = p_a + ((qhi_a + 1) << s_a)
in integer scene units, and its box is the closed box [lo, hi] on every axis.

A node writer must keep these rules, which the box test and the traversal rely on.

* Every plane of a non-empty child is below 2^18, so that the box test's differences fit in 23
  bits. A writer that keeps boxes in scene space never needs a shift above 11.
* The quantisation is conservative: p is the smallest lower bound rounded down, qlo is rounded
  down and qhi is chosen so that hi is at least the true upper bound.
* Empty children have zero bounds and reference.
* Treelet t holds nodes 0 to 63 at byte address ``treelet_base + 2048 t + 32 n``. Node 0 is the
  root of the treelet and the entry node of every link into it.
* Treelets are numbered in depth-first pre-order of the treelet tree, starting with treelet 0.
  The descendants of treelet t are numbered t + 1 to end(t). A link child holds its target
  treelet and end(target), and the target is always higher than the linking treelet.
* Inner children stay in the treelet and lie one level below their parent. A treelet has at
  most five node levels (the root is level 0), so nodes at level 4 have no inner children.

The leaf reference that a leaf request carries is {17'b0, treelet [6:0], node [5:0], child [1:0]}.

Box test
========

The box test is conservative: every box that the exact slab test hits on [t_min, t_max] is hit
(up to the limit below). It works on integers only. For a ray with ``origin_fix`` F and ``inv_rp``
of sign S, exponent E and 9-bit mantissa m on each axis, the near and far bounds of one axis are
computed as follows.

1. D_lo = 16 lo - F and D_hi = 16 hi - F (signed, 23 bits). The true value 16 (plane - origin)
   lies in (D - 1, D].
2. For S = 0, N_near = D_lo - 1 and N_far = D_hi. For S = 1, N_near = -D_hi and N_far = 1 - D_lo.
3. With M = {1, m} (10 bits), the bound is N x M x 2^X with X = E - 127 - 9 - 4.
4. Near bound, rounded toward minus infinity: for N_near >= 0, v = N_near x M, magnitude
   rounded down. For N_near < 0, v = \|N_near\| x M + ceil(\|N_near\| x M / 256), negative,
   magnitude rounded up.
5. Far bound, rounded toward plus infinity: for N_far >= 0,
   v = N_far x M + ceil(N_far x M / 256), magnitude rounded up. For N_far < 0,
   v = \|N_far\| x M, negative, magnitude rounded down.
6. v x 2^X is rounded to T21 with 12 mantissa bits. Rounding down cuts the magnitude, rounding up
   adds one unit in the last place when a dropped bit is 1 (the carry may raise the exponent). A
   result exponent above 254 gives infinity when rounded up and the largest finite value (exponent
   254, mantissa all ones) when rounded down. A result below 2^-126 gives 2^-126 when rounded up
   and zero when rounded down. v = 0 gives zero. The sign of a zero result is free, because -0
   equals +0.
7. For an infinite ``inv_rp`` (exponent 255), N > 0 gives +infinity and N < 0 gives -infinity.
   N = 0 gives -infinity for the near bound and +infinity for the far bound.

t_entry is the largest near bound of the three axes and t_exit the smallest far bound. The child
is hit when its kind is not empty, t_entry <= t_exit, t_exit >= 0 and t_entry <= ``tmax_up``.
t_min is not used, which is conservative because t_min >= 0. Hit children are ordered by t_entry,
ties going to the lower child index.

The reference model checks the conservative property on 20,000 random boxes and rays against an
exact rational slab test (``python3 -m pytest tests/model/test_boxtest.py``), including rays aimed
at corners and edges, zero and denormal direction components and the rules of step 7.

Note that the property has one limit. A denormal direction component gives an infinite inverse,
although its true inverse is finite (at most 2^149). A box that such a ray reaches on that axis
lies at t > 2^122, so the test can miss it only when t_max exceeds 2^122. The model's random test
covers t_max up to 2^122, and a directed test shows the miss beyond it.

Traversal
=========

A ray visits one treelet per dispatch. Its state word travels with it and holds the closest hit,
a two-entry short stack and the restart trail. Inside the lane the ray also has a local stack of
ten node indices, which lives only for the visit. The current node starts at the dispatched entry
node, and every step tests the four children of the current node with the t_max that the slot
received at dispatch.

Normal mode
-----------

In each step the lane acts on the hit children in this order.

1. Every hit leaf child sends one leaf request (ray, leaf reference, slot t_max), in child-index
   order.
2. Every hit link child is inserted into the short stack as (target, 0), in child-index order.
3. The hit inner children are ordered by t_entry. The nearest becomes the next node, and the
   others are pushed on the local stack farthest first, so the nearest of them ends on top.
4. When no inner child is hit, the next node is popped from the local stack. When the local stack
   is empty and the short-stack top belongs to the current treelet, that entry is popped and its
   node is next. Otherwise the treelet has run dry (below).

Local stack
-----------

The local stack holds ten entries, entry 0 at the bottom. A push onto a full local stack first
moves entry 0, the oldest entry, to the short stack as (current treelet, node), moves entries 1 to
9 down by one place and then writes the new entry on top. Moving the oldest entry, and not the new
one, keeps the walk a true stack, which the bound below depends on.

Short stack
-----------

The short stack holds at most two valid entries, sorted by the key {treelet, node} with the
smallest on top (entry 0). An insert puts the new entry in order. If three entries result, the
largest is dropped and the restart flag R is set. Several inserts in one step are applied in
child-index order, and the local-stack pushes of the step after the link inserts.

In normal mode each drop also records the dropped treelet in the restart key K: K takes the
dropped treelet when K is 0 or larger than it. K = 0 means that nothing was dropped since the
ray's normal walk began. Treelet 0 is never dropped, because no link targets it and entries of the
current treelet are never dropped.

Running dry
-----------

A treelet runs dry when the local stack is empty and the short-stack top, if any, belongs to
another treelet. In normal mode the ray then does one of these:

* with a non-empty short stack, it pops the top (C, n) and exits to treelet C at node n;
* with an empty short stack and R = 0, its traversal is done;
* with an empty short stack and R = 1, it starts a descent. K keeps its value when it is not 0,
  and otherwise becomes T + 1, where T is the current treelet. If T = 127 and K was 0, the ray is
  done instead (R = 0). Otherwise the lane sets E = 127 and M = 1 and the ray exits to treelet 0
  at node 0.

Descent
-------

A descent finds the lowest-numbered treelet of the ray's hit set at or above K, walking down from
the root treelet through the treelets whose number range contains K. In descent mode (M = 1) the
ray walks each treelet exactly as in normal mode, with the local stack and same-treelet spills,
but it sends no leaf requests and inserts no link children. Each hit link child (target C, end
C_end) with C_end >= K is a candidate instead, and the state word keeps the candidate with the
smallest C. When the treelet runs dry in descent mode, the ray does one of these:

* with a candidate C >= K, it exits to (C, 0) in normal mode: M = 0, K = 0, the candidate is
  cleared and R stays 1;
* with a candidate C < K, it exits to (C, 0) still in descent mode, with E = end(C) and the
  candidate cleared;
* with no candidate and E = 127, its traversal is done (R = 0, M = 0);
* with no candidate and E < 127, it sets K = E + 1 and E = 127 and exits to (0, 0) in descent
  mode.

At launch the state word holds R = M = 0, K = 0, E = 127, an empty short stack and no candidate.

Deepest treelet and why no entry of the current treelet is dropped
---------------------------------------------------------------------

The deepest treelet allowed has five node levels. While the walk is a stack, every pending node
is a sibling of a node on the current path, and each of the four levels that can hold inner
children (levels 0 to 3) adds at most three of them. So at most 12 nodes of the treelet are
pending, which the local stack (10) and two short-stack entries hold. Moving the oldest entry on
a spill keeps the walk a stack, so at most two entries of the current treelet are ever on the
short stack. When they come back, the local stack is empty and the walk starts again from a node
at level 1 or deeper, which pushes at most 9 nodes, so no third spill follows. Entries of the
current treelet sort below every other entry, so the largest of three entries is always a link,
and a drop never removes an entry of the current treelet.

Why every hit treelet is found
------------------------------

Pre-order numbering makes the subtree of treelet t the number range [t, end(t)], and every link
leads to a higher number. In normal mode the ray walks the smallest entry first. When a link D is
dropped, every entry still held is smaller than D, and later inserts from other treelets are
smaller than D too. Only links of the treelet that dropped D, inserted after a same-treelet entry
has freed a short-stack place, can be larger than D, and the ray may walk them before D. This is
why K records the smallest dropped treelet and is not simply T + 1: when the ray runs dry, every
treelet of its hit set below K has been walked, whatever else was walked beyond K. The descent
then resumes at the lowest hit treelet at or above K. K grows with every descent, so a ray makes
at most 127 descents. A treelet can be walked twice, which repeats its leaf requests, and the hit
update makes the repeat harmless.

The reference model checks both points. On the scene ``deep`` the rule of spilling the new entry
drops an entry of the current treelet and loses the nearest hit of the odd rays, and starting
every descent at T + 1 loses the nearest hit of the even rays (``tests/model/test_traversal.py``).

Order of lane outputs
---------------------

A ray exits or reports done only after every leaf request that it made in the visit has left the
lane. Within a lane the exit, leaf and done outputs leave in the order in which their events were
generated. A ray in descent mode sends no leaf requests. At an exit the lane sends the whole state
word (short stack, restart trail, and the t_max, hit and prim that it received at dispatch).

Queues and grants
=================

``rtu_queue`` keeps one linked list of (ray ID, entry node) per treelet. The head/tail table holds
head, tail and the head's entry node per treelet, the link banks hold each entry's successor, and
the counts live in flops. Five sources append: the four lanes' exits, forwarded by the top, and
the root appends of launches. An append arbiter takes one append per cycle, rotating among the
waiting sources.

A lane requests work with a one-cycle pulse on ``request_valid`` and its free-slot count on
``request_free`` when one node-buffer half is free and at least 32 slots are free. It makes no new
request until the grant for the last one has arrived. The queue serves waiting requests one per
cycle at most, rotating among the lanes. For each grant it proceeds as follows.

1. The pipelined pick tree over the 128 counts names the fullest treelet (ties to the lower
   number) among those not masked. The pick may be a few cycles old, so it is only a hint.
2. The grant reads the treelet's live count, including appends that have landed since. At zero it
   grants nothing and the request keeps waiting.
3. The grant count is the smallest of the live count, 64 and the lane's free slots. It is
   subtracted in the grant cycle, and the treelet is masked from the pick until its pop stream
   has ended.
4. The pop stream follows the links one entry per cycle and sends (lane, ray, node) to the ray
   store controller. Streams run one after another in grant order.

Because a lane never gets more rays than it has free slots, the dispatch stream never waits on a
lane, and the lane's ``ray_`` port has no ready.

Leaves, hits and finish
=======================

The top counts each leaf request of a ray in a 3-bit outstanding count. It selects one lane's
request a cycle, reads the ray's count in the next cycle while it takes the request from the
lane's port register, and counts it in the cycle after, so each lane can deliver a leaf request
every third cycle. A request whose ray already has 7 outstanding is parked for its lane and
selected again when a response lowers that ray's count, and one refused for any other reason is
selected again at once. It holds back only its own lane, whose requests are counted in order.
The count is always taken before any later exit or done report of the same lane takes effect:
the top holds a lane's exits and done reports until every earlier leaf request of that lane has
been counted. The top reads origin, inverse direction and t_min from the origin word and sends
the 320-bit leaf record east.

The triangle unit returns exactly one response per leaf record, in any order. It reports a hit
when some primitive of the leaf meets the ray at t with t_min <= t <= t_max of the record (closed
interval), and then gives the closest such primitive, the lower primitive ID at equal t. A miss
lowers the ray's count at once. A hit is a read-modify-write of the state word and lowers the
count only when its write has completed. A hit replaces the stored result when the stored hit
flag is 0 and t <= stored t_max, or when the stored hit flag is 1 and either t < stored t_max or
t equals the stored t_max and its prim is lower than the stored prim. Then t_max = t, hit = 1 and
prim = the response's prim. The order in which responses arrive therefore never changes the
result.

A ray whose traversal is done and whose count is zero is read from the ray store, behind any
write to its word, and leaves on ``finish_``. Its t is the stored t_max (the hit distance when
hit = 1, else the launch t_max), and prim is 0 on a miss.

Ray IDs and sequence numbers
----------------------------

A launch takes the lowest ray ID that is free. An ID is free for a launch accepted in cycle c when
the finish record of its previous ray was accepted in cycle c - 1 or earlier. Each accepted launch
gets the next 16-bit sequence number, counted from 0 after reset. A launch whose number is 0x0000
or 0x8000 waits until no unfinished ray has a number in the same half, so that a number is never
in use twice. The first use of each half after reset does not wait.

Collisions
==========

Requests meet on one address or resource in the cases below. *Bowsaw-RTU interface* gives the
outcome that you see at the ports for each of them. This section gives the mechanism.

R1, stale pick
   The pick tree is a hint. The grant reads the live count, grants nothing at zero, subtracts the
   grant in the same cycle and masks the treelet until its pop stream ends, so a treelet is never
   granted past its tail.
R2, append during a draining pop
   Link writes are forwarded into the pop's next-pointer read. An append to a list whose entries
   are all granted takes the empty-list path and starts a new list, and a draining pop never
   writes the head. The appended ray stays queued and is granted later.
R3, dispatch and write-back of one ray
   An exit is one transfer to the top. At acceptance the top sets the ray's pending-write flag
   and queues the state-word write. A dispatch read of a flagged ray waits until that write,
   including its read-modify-write, has completed. The dispatch never takes the queued word.
R4, finish with a leaf request in flight
   The count is taken before any later exit or done report of the lane takes effect, a lane
   never reports an exit or done for a ray with a leaf request still in the lane, a hit lowers
   the count only when its write completes, the finish read waits behind any write to the word,
   and the ID is freed at finish acceptance.
R5, ray state bank load
   The exit writes the whole state word as a plain write, unless a hit update has been applied to
   the ray since its dispatch read (the hit-since-dispatch flag). Then the write is a
   read-modify-write that keeps the stored t_max, hit and prim and takes everything else from the
   exit.
Dispatch taking the queued state word
   A dispatch read always waits until the exit write has completed, so the closest hit of a
   merging write is never lost.
Done overtaking an uncounted leaf request
   The top holds each lane's exits and done reports until every earlier leaf request from that
   lane has been counted, and applies the limit of 7 there.
Short queue and sequence reuse
   Launches stall on entering a sequence half until every ray of that half's previous use has
   finished, so a ray that waits long in a short queue never shares its number.
Responses from before a reset
   ``rst_n`` also resets the triangle unit and the L1 port, which discard their pending
   responses, and the minimum reset length covers it.
Equal-distance hits
   Box tests and the triangle unit use the closed interval t_min <= t <= t_max, and the hit
   update breaks ties on the lower prim, so hits at equal t or at exactly t_max never depend on
   response timing.

Resets
======

The unit has two resets, ``rst_n`` for the ``clk`` domain and ``csr_rst_n`` for the ``csr_clk``
domain. Both are active-low inputs, sampled by a two-flop synchronizer in the top, so both
assertion and release take effect two clock edges after the pin changes. All logic uses
synchronous reset, because no ASAP7 scan flop has an asynchronous reset. The top registers the
synchronized reset once for its own logic and once for each partition. A partition registers it
at the port and resets its logic from a second register, so that nothing but the port register
loads ``rst``. Ready and acknowledge flops take the reset one stage earlier, so they are low in
every cycle in which the logic behind them is in reset. The one exception is the acknowledge of a
register access that was served before ``rst_n`` reached the register block (below). No port
accepts a transfer while the logic behind it is in reset.

``rst_n`` alone
   Every flop of the ``clk`` domain is reset at every level: all rays and their IDs, the sequence
   counter, the queues and counts, the lanes' slots and loaders, the BIST engines and every
   register of the register map. Macro contents are kept but no longer used. The register
   block's acknowledge is not cleared by the reset. It falls when the request does, so that an
   access served before the reset is neither lost nor served twice. All ready and valid outputs of
   the ``clk`` domain are low during the reset. A transfer accepted before the reset
   reaches its logic (up to five cycles after ``rst_n`` falls) is lost. AXI4 bursts in flight are
   abandoned: ``arvalid`` and ``rready`` are low during the reset. The L1 port and the triangle
   unit must be reset by the same ``rst_n`` and must discard their pending R beats and hit
   responses within the reset, so that nothing from before the reset reaches a ray launched after
   it. An access that the ``clk`` side served before the reset reached it can still be
   acknowledged during the reset, up to six ``clk`` cycles and three ``csr_clk`` cycles after
   ``rst_n`` falls, with its result from before the reset (a read returns the value before the
   reset, and a write has taken effect before the reset, which then clears it). Every other
   register access in flight is held on the ``csr_clk`` side and served again after the reset, so
   it acts on the reset values (a write of ``BIST_CONTROL`` then starts a BIST run).
``csr_rst_n`` alone
   Only the ``csr_clk`` side of the register port is reset. Rays in flight and the registers are
   not affected. ``csr_ack`` is low during the reset and requests are not accepted. An access
   that the ``clk`` side served before it saw ``csr_rst_n`` low is completed there once, and any
   other is dropped, so a write in flight may or may not take effect, but it gets no acknowledge. After the reset, the port waits until the ``clk``
   side has dropped its acknowledge of the old access before it takes a new request.
   ``csr_rst_n`` also resets the requester, which drops ``csr_req``. A request still high after
   the reset is taken as a new access. The ``clk`` side samples ``csr_rst_n`` through a
   synchronizer of its own and serves no access while it sees the pin low, so a request flop that
   holds its power-up value before ``csr_clk`` runs is never served.

.. list-table:: Minimum reset lengths (derived from the reset distribution, confirm at first simulation)
   :header-rows: 1

   * - Reset
     - Minimum
     - Derivation
   * - ``rst_n``
     - 32 ``clk`` cycles, ``clk`` running
     - 2 synchronizer cycles and 3 registers (one in the top, two in a partition) put every
       flop in reset; one reset
       cycle clears the logic, because every valid, state and count flop has a synchronous reset.
       The rest of the 32 cycles is the time that the triangle unit and the L1 port get to drop
       their pending responses.
   * - ``csr_rst_n``
     - 8 ``csr_clk`` cycles, ``csr_clk`` running
     - 2 synchronizer cycles put the request and ``csr_ack`` of the ``csr_clk`` side in reset,
       and 1 register the rest of it. The ``clk`` side then needs at most 6 ``clk`` cycles (less
       than one ``csr_clk`` cycle) to finish an access and drop its acknowledge, which takes 2
       more ``csr_clk`` cycles to cross back. 8 cycles leave margin over these 5. The request
       falls at the third cycle, so the ``clk`` side has seen it low before it sees the release.

You can apply both resets together and start the two clocks in either order. Each reset must
meet its own minimum with its own clock running. After power-up, make the first register access
only once ``rst_n`` has been released. Before ``clk`` has run through that reset, the register
block holds its power-up state and can serve an access before the reset reaches it, with a result
from before the reset. The testbench applies each
reset alone in mid-traffic and both together, at the minimum length, from a random start state
and in each cycle of a register-port crossing, and it makes an access in the first cycle after
each reset ends.

AXI4 errors
===========

A lane reads each granted treelet with one AXI4 burst (``arlen`` 63, ``arsize`` 5, INCR, ``arid``
0, address ``treelet_base + 2048 t``). If any beat returns ``rresp`` SLVERR or DECERR, the lane
still takes all 64 beats, and every ray of that batch finishes with error 1 through its done
report (no exit and no leaf request). Leaf requests that these rays made in earlier visits still
return normally, so the finish record carries the closest hit found before the error, if any. The
top sets bit 0 of ``ERROR_STATUS`` and, for the first error since the bit was last clear, records
the treelet. The lane goes on with its next batch. ``rresp`` OKAY and EXOKAY are both taken as
good, and ``rid`` is ignored.

Registers
=========

The register port is a four-phase request/acknowledge port on ``csr_clk`` with an 8-bit byte
address and 32-bit data. The registers themselves live in the ``clk`` domain, so only the
handshake and the held address and data cross between the clocks. The register map
(capability, treelet base, BIST control and status, error status and rays in flight) is given in
*Bowsaw-RTU interface*, section Registers.

Performance
===========

Throughput is lanes x ``BOX_UNITS`` / 4 ray-node steps per cycle, which is 1 with one unit, or
1,000 steps per 1,000 cycles. It is sustained while each lane's chosen queue holds 64 rays. The
figure holds for the workload's mix of about one leaf request per three steps, with the shader, the
triangle unit and the L1 always ready. The
sign-off limit is 1,000 steps per 1,000 cycles for each unit of a lane, so with one unit it asks for
the peak.

Throughput is counted in the lanes. Every lane reports each completed ray-node step and each cycle
in which its unit tests a child box, and the top counts both per lane, with a cycle count, in clk
domain registers. A write to the snapshot register copies all nine counts in one cycle, and the
register port reads the copies (``doc/interface.rst``).

A grant carries at most the lane's free slots, and a lane asks for rays once half its slots are
free, so a running lane is never granted 64 rays. The workload's window is therefore taken on the
queue: it holds the cycles in which each lane's grants come from a queue whose live count is at
least 64. The testbench's workload run launches the 64 rays of one tile of the workload scene
again and again, so that their treelets' queues stay deep, and snapshots the counts about every
750 cycles. Its window is the longest run of snapshot intervals in which at least 480 rays stay in
flight while launches wait, and a build of the testbench that watches the queue's ports checks
that every grant of those intervals came from a queue of at least 64 rays. The run reports the
window's length, ``FIGURE node_steps_per_kcycle`` (steps of all lanes per 1,000 cycles of the
window), ``FIGURE box_units``, and the idle unit-cycles in the window by cause. The run fails when
the window is empty.

.. list-table:: Workload scene, reference model (``python3 -m model.scene workload``)
   :header-rows: 1

   * - Figure
     - Value
   * - rays
     - 4,096 (64 x 64 camera rays in 8 x 8 tiles)
   * - treelets
     - 17
   * - ray-node steps
     - 92,880
   * - treelet visits (dispatches)
     - 17,325
   * - steps per visit
     - 5.36
   * - steps in descent mode
     - 10,878 (12%)
   * - leaf requests
     - 31,578
   * - hit responses with hit = 1
     - 5,080
   * - exits, of which after a hit (merging write)
     - 13,229, of which 2,418

The sustained workload therefore runs at 5.36 steps per visit. The figures come from the model,
whose triangle unit answers at once. The testbench reports the figure that the RTL reaches.

Floorplan
=========

.. code-block:: text

    north: axi0_*, axi1_*, scan_*, mbist_*
    +-----------------------------------------------------------+
    | lane 0 (R0)                  |ch| lane 1 (MY)            |
    +-----------------------------------------------------------+  8 um channel
    | rtu_queue        | ray store macros   | leaf arbiter,     |
    |------------------| and controller     | hit update        |  east: leaf_*, hit_*
    | launch, finish,  | (die centre)       |                   |
    | csr, corridor    |                    |                   |
    +-----------------------------------------------------------+  8 um channel
    | lane 2 (MX)                  |ch| lane 3 (R180)          |
    +-----------------------------------------------------------+
    south: axi2_*, axi3_*            west: launch_*, finish_*, csr_*, clocks

Two lanes sit above a central strip and two mirrored lanes below it. The ray store is the hub of
the wide buses (four ``ray_`` buses in, four ``exit_`` buses out and the leaf path), so it sits at
the die centre, where the four lanes' inner corners meet. Lane 1 is mirrored about the vertical
axis (MY), lane 2 about the horizontal axis (MX) and lane 3 about both (R180), so every lane has
its strip-side pins at its inner corner next to the ray store and its AXI4 pins on its outer edge,
at the die edge. The narrow ``request_`` and ``grant_`` buses run west to the queue over the ray
store on M5 to M7, and the forwarded appends run from the controller to the queue's east edge.
``rtu_queue`` takes the west end of the strip, against the channel to lane 0. Below it a top-level
region holds the launch path, the finish path and the register block. The east end of the strip
holds the leaf arbiter and the hit update, next to the east-edge pins.

Inside a lane the two node-buffer macros sit along the outer edge next to the AXI4 pins, with
their pin edges facing a shared logic column (one MY, one R0). The five slot-file macros sit along
the inner edge and the box-test units between them. Fakeram pins lie on one edge (M4), so no macro
is rotated by 90 degrees, and every pin edge faces logic.

Partitions route on M1 to M6 with their power pins on M6. The top routes signals on M1 to M7, and
only on M7 over the partitions. M8 and M9 carry power alone. The static IR-drop limit of 3% per
rail is shared as 2.0% for the top (to the partition pins) and 1.0% inside each partition. Channels
between partitions and macros are at most 8 um wide, and a 5 um top-level band along the north and south edges
holds the AXI4 port buffers.

In the strip the two ray-store banks stand back to back. Each bank's origin and state macros face a
24 um logic column that holds the bank's controller, and an 8 um gap separates the two state
macros below the lanes' inner corners, where the lane buses turn into the strip. The store keeps
a channel of at most 8 um from the queue's east edge, which carries the queue's request, grant and
append pins.

Power grid
----------

Each partition has M1 and M2 rails, M5 straps at a 2.16 um pitch and M6 straps at a 2.7 um pitch,
and its M6 straps are its supply pins. A register-file macro (8.36 um wide) draws its current from
its M4 bars through the M5 straps that cross it, so the M5 pitch sets its drop: about four straps of
each net cross every such macro. The top has straps on M7 to M9, and it joins each partition's M6
straps from M7. M9 is fed at the bumps, on a 25 um grid with VDD and VSS alternating.

Clocks and modes
================

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Frequency
     - Domain
   * - core clock
     - ``clk``
     - 937.5 MHz (1.0667 ns), 100 MHz in scan shift
     - all levels
   * - register clock
     - ``csr_clk``
     - 100 MHz, asynchronous to ``clk``
     - top only

.. list-table::
   :header-rows: 1

   * - Mode
     - SDC name
     - ``scan_en``
     - ``mbist_en``
     - Clock periods
   * - functional
     - func
     - 0
     - 0
     - clk 1.0667 ns, csr_clk 10 ns
   * - scan shift
     - shift
     - 1
     - 0
     - clk 10 ns, csr_clk 10 ns
   * - memory BIST
     - bist
     - 0
     - 1
     - clk 1.0667 ns, csr_clk 10 ns

``mbist_en`` is a static mode pin. It may change only while ``rst_n`` is asserted, and while it is
1 the functional ports must be idle. It drives every collar's select through a port on each
partition, so case analysis separates the functional SRAM paths (timed in func) from the BIST
paths (timed in bist), and neither is false-pathed. Clock uncertainty is 32 ps for setup and 10 ps
for hold. Register-port crossings use the request/acknowledge handshake with two-flop
synchronizers, and the held address and data are qualified by it.

Timing plan
===========

Placed timing at the slow corner (SS, 0.63 V, 100 C, 5% OCV) must come within about 5% of the
period with scan flops, clock gates and the setup uncertainty in, and long paths are fixed in the
RTL. A stage has a budget of roughly 30 gate levels. Every partition port is driven by a flop or
feeds a flop inside the partition, with at most a buffer between, and the top adds a register on a
partition-to-partition path only where its wire needs one.

Port registers
--------------

The partitions meet the port rule as follows, and ``scripts/check_port_registers.py`` checks it on
the synthesized netlist. It follows every port bit through the netlist with the slow-corner
Liberty, and fails on any gate other than one buffer between the port and a register. An inverter
next to a register counts as part of it, because the kit's scan flops (``DFFHQN``) have only an
inverted output.

* Inputs land in a register with no reset and no enable (``grant_``, ``ray_``, ``request_``,
  ``appendN_``, ``launch_``, ``mbist_start``, ``cfg_treelet_base``, the AXI4 R channel and
  ``rst``). Logic that must ignore them during reset masks the registered copy.
* Outputs come straight from a register. The lane's ``exit_``, ``leaf_`` and ``done_`` records
  share one output register.
* The lane registers ``exit_ready``, ``leaf_ready`` and ``done_ready`` and decides from the
  registered copies whether its record was taken. This needs the two receiver rules of the
  interface document (ready stays high until a transfer and is low in the cycle after one), which
  the top's lane port keeps because each of its readies is a register that a transfer clears. A
  record taken after a cycle of low ready stays visible for one more cycle, which costs the lane
  one cycle when the next record goes to another port.
* The queue's ``appendN_`` and ``launch_`` ports have a register at the port and two held entries
  behind it, because its registered ready can admit a transfer in each of two cycles before the
  arbiter has taken the first. The port register is the queue input register of the requeue loop,
  which the arbiter reads through a two-input select, so the loop keeps its length.

.. list-table:: Ports outside the rule
   :header-rows: 1

   * - Port
     - Reason
   * - ``clk``
     - clock
   * - ``mbist_en``
     - static mode pin; case analysis must reach the collar selects, and it cannot pass a register
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - connected at scan insertion
   * - lane ``axi_arready``
     - AXI4 lets the slave hold ``arready`` high, so the lane must see it in the cycle of the
       handshake or it would issue the burst twice
   * - queue ``disp_ready``
     - not met: it still selects the dispatch output register's next value. The top's dispatch
       buffer can hold ready high in cycles after a transfer, so a registered copy would either
       send a record twice or limit the stream to one record in three cycles. Meeting the rule
       needs a credit return from the top in its place.

On the top's side the lanes' ``exit_``, ``leaf_`` and ``done_`` records land in port registers
that load only in a cycle in which the top's own ready flop for that port is high, so the load
enable comes from a flop and not from the lane. A transfer is seen in the cycle after it. Each of
these readies stays high until a transfer and is low in the cycle after one, as the lane's
registered readies require, so a port takes at most one record every other cycle. The dispatch stream from the queue
lands in plain registers in every cycle, and the top's ``disp_ready`` keeps room for the
transfer that is still in those registers, so the stream runs at one ray per cycle. The queue's
``append_ready`` and ``launch_ready`` pass one gate into the top's valid flops, because a sender
must keep valid high until the transfer.

Requeue loop
------------

From a lane's exit register to the queue write the loop takes at most seven cycles without
contention.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Register
   * - 0
     - lane exit register
   * - 1
     - top port register (wire about 90 um, 54 ps)
   * - 2
     - top append register
   * - 3
     - queue input register (wire about 85 um, 51 ps)
   * - 4
     - append arbiter among five sources
   * - 5
     - head/tail table read with forwarding
   * - 6
     - link-bank and table writes, count update

One cycle remains for a wire register, and neither wire needs one. The top's append register
waits longer while an earlier leaf request of the same lane is still uncounted.

Single-port macro access budget
-------------------------------

Each ray store pair and the link banks serve one access per macro per cycle, so two per pair. The
table gives the load at 2 steps per cycle with the workload figures above (v = 2 / 5.36 = 0.373
visits, 0.680 leaf records, 0.109 hits and 0.088 launches and finishes per cycle, all from the
model run).

.. list-table::
   :header-rows: 1

   * - Macros
     - Accesses per cycle
     - Load of 2
   * - ray state pair
     - dispatch read 0.373, exit write 0.285, merging read 0.052, hit read and write 0.219,
       finish read 0.088, launch write 0.088
     - 1.105 (55%)
   * - ray origin pair
     - dispatch read 0.373, leaf record read 0.680, launch write 0.088
     - 1.141 (57%)
   * - link banks
     - pop read 0.373, append write 0.373
     - 0.746 (37%)
   * - head/tail table (1R1W)
     - one read and one write per append (0.373) and per grant
     - below 1 read and 1 write

Bank conflicts (bank = ray ID bit 0) are averaged out by the queues and are not in these figures.

Other critical paths
--------------------

* Node-buffer read: macro clock-to-output, the ping-pong select and one register, with nothing
  else in that cycle. Collar muxes sit only on the macro inputs, and the BIST comparator taps the
  output.
* The fullest-queue pick over 128 counts is a pipelined tree, and the pick may be a few cycles
  stale.
* A pop follows the next pointer at one entry per cycle.
* The four lanes converge on the head/tail table through the append arbiter, across narrow
  channels.

Figures from the SRAM timing views are estimates, because the views are typical-only. They carry a
10% derate.

Test structures
===============

Scan
----

Every flop except the synchronizers' first stages is on a scan chain. Chains stay inside their
partition, hold at most 800 flops each and stay on one clock. A lane has about 8,400 flops, so it
needs at least 11 chains of 800, and it has 12.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
   * - ``rtu_lane`` (each)
     - 12 (``LANE_CHAINS``)
   * - ``rtu_queue``
     - 6 (``QUEUE_CHAINS``)
   * - ``rtu_top``, ``clk``
     - 12 (``TOP_CHAINS``)
   * - ``rtu_top``, ``csr_clk``
     - 1 (``TOP_CSR_CHAINS``)
   * - chip
     - 67 (``CHIP_CHAINS``)

Scan ports are declared in each partition's RTL with outputs tied low until insertion. Shift runs
at 100 MHz on ``clk`` and ``csr_clk``.

Memory BIST
-----------

Each level has one March C- engine, up(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0),
up(r0), which drives all collars of that level in parallel at 937.5 MHz. The engine's depth is its
largest macro, and collars of smaller macros ignore addresses beyond their depth. A run takes
10 x depth + 2 cycles, which is 2,562 cycles for the top and the queue (depth 256) and 642 for a
lane (depth 64). The top's sequencer starts all engines from ``BIST_CONTROL`` and collects their
done and per-macro fail bits. Done in ``BIST_STATUS`` rises 2,566 ``clk`` cycles after the
``BIST_CONTROL`` write is served, and ``mbist_done`` one cycle later. All 35 pass/fail bits, done and busy are in the register map, and
``mbist_done`` and ``mbist_fail`` mirror them. One full run is simulated in the testbench.

Sizes and margins
=================

Outlines
--------

The RTL is frozen at commit 201f729 with ``BOX_UNITS`` at 1. From then on an RTL change needs a
reason from a report, a review finding or a failing test, and the outlines below stay as they are.

Utilization is the area of the standard cells and taps over the core area less the macro area,
measured on the routed database without filler. Both partitions are held between 55.0% and 56.0%.
The queue keeps the outline that the first pass fixed (84.132 x 93.420 um die), since its logic did
not change size.

The lane keeps its width of 157.518 um. Its north edge holds the two node buffers with their 18 um
logic column (84.5 um) and the 324 AXI4 pins east of them, and at the top the strip between the
lanes holds the queue, a channel and the ray store with its logic columns, which take the lane's
width. Its height follows from its area at one box-test unit. The growth from the scan netlist to
the routed cells is taken in two parts, as measured on the routed lane of the third pass at two
units: hold buffers at the 918 macro input pins, which do not depend on the units, and a
proportional rest for the clock tree and timing repair.

.. list-table:: Lane outline at one unit
   :header-rows: 1

   * - Item
     - Value
   * - scan netlist at two units, third pass (um2)
     - 8,472.6
   * - routed standard cells at two units, no taps (um2)
     - 8,953.1, of which 269.9 hold buffers (3,702)
   * - hold buffers per macro input pin (um2)
     - 0.294 (269.9 / 918)
   * - proportional growth
     - 2.5% ((8,953.1 - 269.9) / 8,472.6)
   * - taps per 0.27 um row (um2)
     - 0.163
   * - scan netlist at one unit (um2)
     - 5,769.7 (41,023 cells)
   * - projected routed cells and taps at 99.90 um of core (um2)
     - 6,243.6
   * - core chosen (um)
     - 155.358 x 99.900 (370 rows), 15,520.3 um2 with 4,282.6 um2 of macros
   * - projected utilization
     - 55.6%
   * - routed trial, cells and taps after global-route repair (um2)
     - 6,245.0, 55.6%
   * - die, core inset 1.08 um (um)
     - 157.518 x 102.060

The trial at this outline landed at 55.6% after the repair that follows global routing, which adds
the last cells, so it became the final lane (``runs/pass4.rst``). The lane's height leaves about
20 um between the node buffers (46.8 um) and the slot-file row (28 um) for the single box-test unit.
The core edges lie on the placement grid (0.054 um sites, 0.27 um rows).

The die keeps the strip's arrangement and loses the lanes' 31.86 um twice in height: it becomes
323.244 x 373.410 um, two lanes and a 6.048 um channel across, with the 1.08 um core inset on each
side.

Partition port budgets
----------------------

A partition port's budget is the share of the period that is left after the top-level wire
between the two port registers. With the wire delay W, each side gets (T - W) / 2 inside its
partition, so the input or output delay set on the port is (T + W) / 2, with T = 1066.7 ps. W is
estimated from the floorplan distances (Manhattan, including half the pin spread of a wide bus) at
60 ps per 100 um for a buffered M7 wire. The clock uncertainty is applied inside each partition.

.. list-table:: Port budgets in func and bist
   :header-rows: 1

   * - Partition
     - Port group
     - Partner
     - Distance
     - W
     - Input and output delay
   * - ``rtu_lane``
     - ``ray_``
     - ray store controller
     - 90 um
     - 54 ps
     - 560 ps
   * - ``rtu_lane``
     - ``exit_``, ``leaf_``, ``done_``
     - ray store controller
     - 90 um
     - 54 ps
     - 560 ps
   * - ``rtu_lane``
     - ``stat_``
     - activity input register beside the ray store
     - 90 um
     - 54 ps
     - 560 ps
   * - ``rtu_lane``
     - ``request_``, ``grant_``
     - queue east edge
     - 140 um
     - 84 ps
     - 575 ps
   * - ``rtu_lane``
     - ``cfg_treelet_base``, ``mbist_``
     - register block and BIST sequencer
     - 200 um
     - 120 ps
     - 593 ps
   * - ``rtu_lane``
     - ``axi_``
     - die edge through the 5 um band
     - 10 um and one buffer
     - 15 ps
     - 545 ps (530 ps at the top port plus the band)
   * - ``rtu_queue``
     - ``append0_`` to ``append3_``
     - ray store controller
     - 85 um
     - 51 ps
     - 559 ps
   * - ``rtu_queue``
     - ``disp_``
     - ray store controller
     - 85 um
     - 51 ps
     - 559 ps
   * - ``rtu_queue``
     - ``launch_``
     - launch path below the queue
     - 35 um
     - 21 ps
     - 544 ps
   * - ``rtu_queue``
     - ``request0_`` to ``request3_``, ``grant0_`` to ``grant3_``
     - lanes' inner corners
     - 140 um
     - 84 ps
     - 575 ps
   * - ``rtu_queue``
     - ``mbist_``
     - BIST sequencer
     - 30 um
     - 18 ps
     - 542 ps

In shift mode the same rule with T = 10 ns gives 5,090 ps for the lanes' ``scan_`` ports (300 um
from the north edge to the far lanes) and 5,030 ps for the queue's (100 um). The AXI4 row is the
only one where the budget is set by the top's own port, because the L1 is across the core.

Reference model and test scenes
===============================

The reference model in ``model/`` is written in Python with the standard library and numpy. It
contains the conversions and the box test (``model/boxtest.py``), the node format and quantisation
(``model/node.py``), the launch rules, hit table and triangle unit (``model/reference.py``), the
per-ray traversal with the top's hit update (``model/traversal.py``) and the scene generator
(``model/scene.py``). ``python3 -m model.scene`` writes every scene under ``tests/cases``, and
``python3 -m pytest tests/model`` checks the box test, the traversal against every scene and that
the committed files regenerate unchanged.

.. list-table:: Scene files (hex, MSB first, one value per line)
   :header-rows: 1

   * - File
     - Lines
     - Content
   * - ``counts.hex``
     - 5
     - rays, hit-table entries, treelets used, the model's ray-node steps, the model's visits
       (8 digits each)
   * - ``nodes.hex``
     - 8192
     - node word of treelet t node n at line 64 t + n, unused nodes zero (64 digits)
   * - ``rays.hex``
     - rays
     - launch record of ray index i, launched in index order (64 digits)
   * - ``hits.hex``
     - entries
     - {ray index [95:80], leaf reference [79:64], t FP32 [63:32], prim [31:0]}, sorted by ray
       index and leaf reference (24 digits)
   * - ``expected.hex``
     - rays
     - {error [71:68], hit [67:64], t [63:32], prim [31:0]} (18 digits)

A scene has at most 4,096 rays and 65,536 hit-table entries. The hit table lists every
intersection (t >= 0) of every valid ray with every triangle, found with a double-precision
Moller-Trumbore test and rounded to FP32, together with the leaf that holds the triangle. The
testbench's triangle unit answers a leaf record with the closest entry of that ray and leaf whose t
lies in [t_min, t_max] of the record (the lower prim at equal t), else a miss. The expected result
is the brute-force closest entry in [t_min, t_max] of the launch. Triangle vertices lie on half
units, so every hit point is at least half a unit inside every box on its leaf's path, and the
generator checks with the box test that every needed leaf is reached at t_max equal to the hit's
t.

.. list-table:: Scenes
   :header-rows: 1

   * - Scene
     - Rays
     - Entries
     - Treelets
     - Steps per visit
     - Purpose
   * - ``workload``
     - 4,096
     - 6,257
     - 17
     - 5.36
     - sustained throughput with 512 rays in flight and full queues
   * - ``deep``
     - 16
     - 736
     - 12
     - 16.85
     - five-level unbalanced treelets, local-stack spills, drops next to spilled entries
   * - ``shortstack``
     - 24
     - 336
     - 17
     - 1.69
     - short-stack overflow and descents
   * - ``repeat``
     - 8
     - 8
     - 12
     - 32.54
     - treelets walked twice around a descent, so each ray repeats its leaf requests
   * - ``descent``
     - 64
     - 128
     - 7
     - 1.00
     - a descent in which the end of a candidate treelet below K decides the result
   * - ``equal_t``
     - 48
     - 159
     - 4
     - 4.00
     - equal t across leaves and treelets, hits at exactly t_min and t_max
   * - ``invalid``
     - 64
     - 36
     - 2
     - 1.88
     - invalid launches mixed with valid ones at the edge of the rules
   * - ``one_entry``
     - 120
     - 120
     - 121
     - 3.05
     - one ray per treelet, one-entry queues
   * - ``axi_error``
     - 32
     - 26
     - 13
     - 1.57
     - the testbench answers treelet loads with an error, then fills both node-buffer halves of
       every lane and fails the second load of each
   * - ``small``
     - 24
     - 19
     - 13
     - 1.86
     - quick runs

Each scene folder has a ``README.rst`` with the command that generated it and the model's figures.
