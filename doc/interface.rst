=====================
Bowsaw-RTU interface
=====================

This document gives everything that you can see at the ports and in the registers of Bowsaw-RTU
and of its partitions, fully enough to verify the unit from. Behaviour inside the unit, the
formats of node words and scene files, and the reasons for the rules are in *Bowsaw-RTU
specification*. Bit ranges are given as [msb:lsb]. The packed records of ``rtu_pkg`` list their
first member in the most significant bits.

Handshakes
==========

Valid/ready ports
   A transfer takes place in a cycle in which valid and ready are both high at the rising edge of
   ``clk``. The sender keeps valid high and the data unchanged until the transfer. Ready may
   depend on nothing that the same port drives in that cycle. Every port of this kind on the top
   and on the partitions is registered on both sides. The lane's ``exit_``, ``leaf_`` and
   ``done_`` ports add the receiver rules of section Lane output ports.
Valid-only ports
   ``ray_``, ``grant_`` and ``request_`` of the partitions carry one record in each cycle in
   which valid is high. The receiver always takes it.
Register port
   The register port is a four-phase handshake on ``csr_clk``. You raise ``csr_req`` with
   ``csr_write``, ``csr_addr`` and ``csr_wdata`` stable. The unit performs the access in the
   ``clk`` domain and raises ``csr_ack``, with ``csr_rdata`` valid while ``csr_ack`` is high after
   a read. You then drop ``csr_req``, and the unit drops ``csr_ack``. A new request may start once
   ``csr_ack`` is low. Keep the fields stable while ``csr_req`` is high.
AXI4 read ports
   Each lane issues one read burst per treelet load on its own port (``arlen`` 63, ``arsize`` 5,
   ``arburst`` INCR, ``arid`` 0, ``araddr`` = treelet base + 2048 x treelet, 2 KB aligned). A lane
   has at most one burst outstanding. It holds ``rready`` high for every beat of its burst when it
   has one outstanding. ``rresp`` SLVERR or DECERR on any beat is an error for the whole burst.
   ``rid`` is ignored. A burst has 64 beats, and ``rlast`` marks beat 63.

Top-level ports
===============

.. list-table:: ``rtu_top``
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - core clock, 937.5 MHz
   * - ``csr_clk``
     - in
     - 1
     -
     - register clock, 100 MHz, asynchronous to ``clk``
   * - ``rst_n``
     - in
     - 1
     - async
     - ``clk`` domain reset, active low, at least 32 ``clk`` cycles
   * - ``csr_rst_n``
     - in
     - 1
     - async
     - ``csr_clk`` domain reset, active low, at least 8 ``csr_clk`` cycles
   * - ``launch_valid``, ``launch_ready``
     - in, out
     - 1
     - clk
     - ray launch from the shader
   * - ``launch_data``
     - in
     - 256
     - clk
     - launch record
   * - ``finish_valid``, ``finish_ready``
     - out, in
     - 1
     - clk
     - finished ray to the shader
   * - ``finish_data``
     - out
     - 96
     - clk
     - finish record
   * - ``leaf_valid``, ``leaf_ready``
     - out, in
     - 1
     - clk
     - leaf record to the triangle unit
   * - ``leaf_data``
     - out
     - 320
     - clk
     - leaf record
   * - ``hit_valid``, ``hit_ready``
     - in, out
     - 1
     - clk
     - response from the triangle unit
   * - ``hit_data``
     - in
     - 80
     - clk
     - hit response
   * - ``axiN_arvalid``, ``axiN_arready``
     - out, in
     - 1
     - clk
     - treelet read address of lane N (N = 0 to 3)
   * - ``axiN_araddr``
     - out
     - 40
     - clk
     - byte address
   * - ``axiN_arlen``, ``axiN_arsize``, ``axiN_arburst``, ``axiN_arid``
     - out
     - 8, 3, 2, 4
     - clk
     - always 63, 5, 1 (INCR), 0
   * - ``axiN_rvalid``, ``axiN_rready``
     - in, out
     - 1
     - clk
     - read data handshake
   * - ``axiN_rdata``
     - in
     - 256
     - clk
     - one node per beat, beat n is node n
   * - ``axiN_rresp``, ``axiN_rlast``, ``axiN_rid``
     - in
     - 2, 1, 4
     - clk
     - response, last beat, ID (ignored)
   * - ``csr_req``, ``csr_ack``
     - in, out
     - 1
     - csr_clk
     - register request and acknowledge
   * - ``csr_write``
     - in
     - 1
     - csr_clk
     - 1 write, 0 read
   * - ``csr_addr``
     - in
     - 8
     - csr_clk
     - byte address
   * - ``csr_wdata``, ``csr_rdata``
     - in, out
     - 32
     - csr_clk
     - write and read data
   * - ``scan_en``
     - in
     - 1
     - clk, csr_clk
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 67
     - clk, csr_clk
     - one pin pair per chain (``CHIP_CHAINS``)
   * - ``mbist_en``
     - in
     - 1
     - static
     - memory BIST mode, changed only during ``rst_n``
   * - ``mbist_done``, ``mbist_fail``
     - out
     - 1
     - clk
     - copies of ``BIST_STATUS`` bits 0 and 1

Top-level records
=================

.. list-table:: ``launch_data``
   :header-rows: 1

   * - Bits
     - Field
   * - [95:0]
     - origin x [31:0], y [63:32], z [95:64], FP32
   * - [191:96]
     - direction x [127:96], y [159:128], z [191:160], FP32, not normalized
   * - [223:192]
     - t_min, FP32
   * - [255:224]
     - t_max, FP32

.. list-table:: ``finish_data``
   :header-rows: 1

   * - Bits
     - Field
   * - [8:0]
     - ray ID
   * - [13:9]
     - zero
   * - [14]
     - hit
   * - [15]
     - error (invalid launch or AXI4 error)
   * - [31:16]
     - launch sequence number
   * - [63:32]
     - t: the hit distance when hit = 1, else the launch t_max
   * - [95:64]
     - prim: the hit primitive, 0 when hit = 0

.. list-table:: ``leaf_data``
   :header-rows: 1

   * - Bits
     - Field
   * - [95:0]
     - origin x, y, z, FP32, as launched
   * - [191:96]
     - inverse direction x, y, z, FP32, 1/d rounded toward zero
   * - [223:192]
     - t_min, FP32, as launched
   * - [255:224]
     - t_max, FP32, the value that the lane held when it made the request
   * - [287:256]
     - leaf reference {17'b0, treelet [6:0], node [5:0], child [1:0]}
   * - [296:288]
     - ray ID
   * - [319:297]
     - zero

.. list-table:: ``hit_data``
   :header-rows: 1

   * - Bits
     - Field
   * - [8:0]
     - ray ID of the leaf record answered
   * - [9]
     - hit
   * - [15:10]
     - zero
   * - [47:16]
     - t, FP32, with t_min <= t <= t_max of the record, ignored when hit = 0
   * - [79:48]
     - prim, ignored when hit = 0

The triangle unit returns exactly one response per leaf record, in any order. When some
primitive of the leaf meets the ray at t with t_min <= t <= t_max of the record, the response has
hit = 1 and the closest such t, the lower prim at equal t. Otherwise it has hit = 0. The triangle
unit and the L1 port must be reset by ``rst_n`` and must discard their pending responses before
``rst_n`` rises.

Rules seen at the top-level ports
=================================

* Every launch is finished exactly once. An invalid launch (rules in *Bowsaw-RTU specification*,
  section Scene space and launch rules) finishes with error 1, hit 0, t = launch t_max and prim 0,
  and makes no leaf record.
* A valid launch finishes with the closest hit over every primitive that its ray meets with
  t_min <= t <= t_max of the launch, the lower prim at equal t, or with hit 0, t = launch t_max and
  prim 0 when there is none. If a treelet load of the ray returned an AXI4 error, it finishes with
  error 1 and the closest hit found before the error, if any.
* A launch accepted in cycle c takes the lowest ray ID that is free in cycle c. An ID is free when
  the finish record of its previous ray was accepted in cycle c - 1 or earlier.
* Sequence numbers count accepted launches from 0 after reset, modulo 65536. A launch with number
  0x0000 or 0x8000 is not accepted while a ray with a number in the same half, launched in that
  half's previous use, is unfinished.
* Finish records leave in any order. A ray's finish record never leaves before the response to
  each of its leaf records has been accepted on ``hit_``.
* Each leaf record carries a ray ID that is in flight, and its t_max is never below the t of the
  ray's stored hit at the time of the request.
* Every ready and acknowledge output is low while the logic behind it is in reset, except
  ``csr_ack`` for a register access that the ``clk`` side served before ``rst_n`` reached it (see
  the table of outcomes below).
* The top takes at most one launch every nine ``clk`` cycles. ``launch_ready`` can stay low longer
  while the queue or the finish port is busy.
* A ray can wait in a short queue while fuller treelets are granted, at the latest until the
  launches stop at the next use of its sequence half and the queues drain.

Partition ports
===============

.. list-table:: ``rtu_lane``
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``, ``rst``
     - in
     - 1
     - core clock, synchronous active-high reset
   * - ``cfg_treelet_base``
     - in
     - 29
     - address bits [39:11] of the treelet base, static while rays are in flight
   * - ``request_valid``
     - out
     - 1
     - one-cycle work request
   * - ``request_free``
     - out
     - 7
     - free slots with the request (32 to 64)
   * - ``grant_valid``
     - in
     - 1
     - one-cycle grant
   * - ``grant_treelet``, ``grant_count``
     - in
     - 7, 7
     - granted treelet and ray count (1 to ``request_free``)
   * - ``ray_valid``
     - in
     - 1
     - ray record of the current batch, no ready
   * - ``ray_data``
     - in
     - 257
     - ``ray_record_t``
   * - ``exit_valid``, ``exit_ready``
     - out, in
     - 1
     - ray leaves for another treelet
   * - ``exit_data``
     - out
     - 150
     - ``exit_record_t``
   * - ``leaf_valid``, ``leaf_ready``
     - out, in
     - 1
     - leaf request
   * - ``leaf_data``
     - out
     - 56
     - ``leaf_request_t``
   * - ``done_valid``, ``done_ready``
     - out, in
     - 1
     - traversal finished
   * - ``done_data``
     - out
     - 17
     - ``done_record_t``
   * - ``stat_step``
     - out
     - 1
     - high for one cycle for each ray-node step that the lane commits (an attempt replayed for a
       full output queue or a busy slot word is not a step)
   * - ``stat_busy``
     - out
     - ``BOX_UNITS``
     - bit u high in each cycle in which unit u tests a child box
   * - ``axi_*``
     - 
     - 
     - AXI4 read port, as ``axiN_*`` of the top
   * - ``mbist_en``
     - in
     - 1
     - static BIST mode
   * - ``mbist_start``
     - in
     - 1
     - one-cycle start of the lane's engine
   * - ``mbist_done``
     - out
     - 1
     - high from the end of a run until the next start
   * - ``mbist_fail``
     - out
     - 7
     - node buffer 0, node buffer 1, slot words 0 to 4 (bit 0 first)
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 12, 12
     - scan chains (``LANE_CHAINS``)

.. list-table:: ``rtu_queue``
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``, ``rst``
     - in
     - 1
     - core clock, synchronous active-high reset
   * - ``appendN_valid``, ``appendN_ready``
     - in, out
     - 1
     - exit of lane N, forwarded by the top (N = 0 to 3)
   * - ``appendN_data``
     - in
     - 22
     - ``append_t``
   * - ``launch_valid``, ``launch_ready``
     - in, out
     - 1
     - root append of a launched ray (treelet 0, node 0)
   * - ``launch_ray``
     - in
     - 9
     - ray ID
   * - ``requestN_valid``, ``requestN_free``
     - in
     - 1, 7
     - work request of lane N
   * - ``grantN_valid``, ``grantN_treelet``, ``grantN_count``
     - out
     - 1, 7, 7
     - grant to lane N
   * - ``disp_valid``, ``disp_ready``
     - out, in
     - 1
     - dispatch stream to the ray store controller
   * - ``disp_data``
     - out
     - 17
     - ``dispatch_t``
   * - ``mbist_en``, ``mbist_start``
     - in
     - 1
     - static BIST mode, one-cycle start
   * - ``mbist_done``
     - out
     - 1
     - high from the end of a run until the next start
   * - ``mbist_fail``
     - out
     - 3
     - link bank 0, link bank 1, head/tail table
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 6, 6
     - scan chains (``QUEUE_CHAINS``)

The lane sends one request at a time, with at least 32 slots and one node-buffer half free, and
waits for its grant. It then receives exactly ``grant_count`` ray records of the granted treelet,
one per cycle or with gaps, which may arrive before or after the treelet has loaded.

Both partitions register ``rst`` once at the port and reset their logic from a second register,
so the logic is in reset from the second cycle after ``rst`` rises until the second cycle after it
falls. Ready outputs and the lane's ``axi_arvalid`` and ``axi_rready`` are cleared from the first
register, so they are low in every cycle in which the logic is in reset. The queue ignores
``requestN_valid`` in the same cycles, so the first request that it takes after a reset comes no
earlier than the first cycle in which its ready outputs can be high.

Lane output ports
-----------------

The lane registers ``exit_ready``, ``leaf_ready`` and ``done_ready`` before any logic uses them, so
it learns of a transfer one cycle after it. It relies on two rules that the receiver must keep on
each of the three ports:

* Once ready is high it stays high until a transfer takes place.
* Ready is low in the cycle after each transfer.

A port therefore carries at most one transfer every two cycles. The three ports share one output
register, so at most one of ``exit_valid``, ``leaf_valid`` and ``done_valid`` is high in a cycle,
and the records leave in the order in which the lane generated them.

.. list-table:: Lane output timing, for a record taken in cycle c
   :header-rows: 1

   * - Ready of that port in cycle c - 1
     - Cycle c + 1
   * - high
     - the next record is shown, on any port
   * - low
     - the taken record is still shown, with valid high and ready low (no transfer), and the next
       record is shown from cycle c + 2

Queue input ports
-----------------

``appendN_`` and ``launch_`` land in a register at the port, which is the queue input register of
the requeue loop, and two held entries sit behind it. ``appendN_ready`` and ``launch_ready`` are
registers that are high only while no entry of that port is held. A port that the append arbiter
serves in the cycle after each transfer can therefore take one record per cycle, and a record that
has to wait drops ready until it has been taken.

Partition records
=================

.. list-table:: ``ray_record_t`` (257 bits)
   :header-rows: 1

   * - Bits
     - Field
   * - [8:0]
     - ray ID
   * - [14:9]
     - entry node
   * - [74:15]
     - ``origin_fix`` x [34:15], y [54:35], z [74:55]
   * - [128:75]
     - ``inv_rp`` x [92:75], y [110:93], z [128:111]
   * - [256:129]
     - state word

.. list-table:: ``exit_record_t`` (150 bits)
   :header-rows: 1

   * - Bits
     - Field
   * - [8:0]
     - ray ID
   * - [15:9]
     - target treelet
   * - [21:16]
     - entry node
   * - [149:22]
     - state word

.. list-table:: ``leaf_request_t`` (56 bits)
   :header-rows: 1

   * - Bits
     - Field
   * - [8:0]
     - ray ID
   * - [10:9]
     - child
   * - [16:11]
     - node
   * - [23:17]
     - treelet
   * - [55:24]
     - t_max, FP32, the slot's value

.. list-table:: ``done_record_t`` (17 bits)
   :header-rows: 1

   * - Bits
     - Field
   * - [8:0]
     - ray ID
   * - [9]
     - error (AXI4 error on the batch's treelet load)
   * - [16:10]
     - treelet of the batch

.. list-table:: ``append_t`` (22 bits) and ``dispatch_t`` (17 bits)
   :header-rows: 1

   * - Record
     - Bits
     - Field
   * - ``append_t``
     - [8:0], [15:9], [21:16]
     - ray ID, treelet, entry node
   * - ``dispatch_t``
     - [8:0], [14:9], [16:15]
     - ray ID, entry node, lane

Ray store words
===============

.. list-table:: Origin word (256 bits)
   :header-rows: 1

   * - Bits
     - Field
   * - [95:0]
     - origin x, y, z, FP32
   * - [191:96]
     - inverse direction x, y, z, FP32
   * - [223:192]
     - t_min, FP32
   * - [239:224]
     - launch sequence number
   * - [255:240]
     - zero

.. list-table:: State word (128 bits)
   :header-rows: 1

   * - Bits
     - Field
     - At launch
   * - [31:0]
     - t_max, FP32
     - launch t_max
   * - [63:32]
     - hit prim
     - 0
   * - [64]
     - hit flag
     - 0
   * - [78:65]
     - short-stack entry 0 (top): {valid [13], treelet [12:6], node [5:0]}
     - invalid
   * - [92:79]
     - short-stack entry 1, same layout
     - invalid
   * - [99:93]
     - restart key K
     - 0
   * - [106:100]
     - descent end E
     - 127
   * - [107]
     - restart flag R
     - 0
   * - [108]
     - descent mode M
     - 0
   * - [109]
     - descent candidate valid
     - 0
   * - [116:110]
     - candidate target
     - 0
   * - [123:117]
     - candidate end
     - 0
   * - [127:124]
     - zero
     - 0

Registers
=========

Addresses are byte addresses on ``csr_addr``. An address that is not in the table reads 0 and
ignores writes. Read-only registers ignore writes. Reset values apply after ``rst_n``, which
resets every register. ``csr_rst_n`` resets none of them.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
     - Reset
     - Description
   * - 0x00
     - ``CAPABILITY``
     - RO
     - [3:0] box units, [7:4] lanes, [15:8] slots per lane, [31:16] ID
     - ``BOX_UNITS``, 4, 64, 0x0B57
     - design constants
   * - 0x04
     - ``TREELET_BASE_LO``
     - RW
     - [31:11] address bits 31:11, [10:0] read 0
     - 0
     - treelet base, written only while no ray is in flight
   * - 0x08
     - ``TREELET_BASE_HI``
     - RW
     - [7:0] address bits 39:32, [31:8] read 0
     - 0
     - treelet base, upper bits
   * - 0x10
     - ``BIST_CONTROL``
     - W1S
     - [0] start, reads 0
     - 0
     - starts every engine; write it only with ``mbist_en`` = 1 and ``BIST_STATUS`` busy = 0
   * - 0x14
     - ``BIST_STATUS``
     - RO
     - [0] done, [1] any fail, [2] busy
     - 0
     - done rises when every engine has finished, and clears at the next start
   * - 0x18
     - ``BIST_FAIL_LANES``
     - RO
     - lane L macro m at bit 7L + m, [27:0]
     - 0
     - macro order per lane: node buffer 0, node buffer 1, slot words 0 to 4
   * - 0x1C
     - ``BIST_FAIL_OTHER``
     - RO
     - [2:0] queue (link 0, link 1, table), [6:3] top (origin 0, origin 1, state 0, state 1)
     - 0
     - other macros
   * - 0x20
     - ``ERROR_STATUS``
     - RW1C
     - [0] AXI4 error seen, [1] invalid launch seen, [14:8] treelet of the first AXI4 error
     - 0
     - writing 1 to bit 0 clears bits 0 and [14:8], writing 1 to bit 1 clears bit 1
   * - 0x24
     - ``RAYS_IN_FLIGHT``
     - RO
     - [9:0] allocated ray IDs (0 to 512)
     - 0
     - IDs taken by a launch and not yet freed by an accepted finish record
   * - 0x28
     - ``ACTIVITY_CONTROL``
     - W1S
     - [0] snapshot, reads 0
     - 0
     - copies all nine activity counts into the snapshot registers in one ``clk`` cycle
   * - 0x2C
     - ``ACTIVITY_CYCLES``
     - RO
     - [31:0] snapshot of the cycle count
     - 0
     - ``clk`` cycles since ``rst_n``
   * - 0x30 + 8L
     - ``STEPS_LANE0`` to ``STEPS_LANE3``
     - RO
     - [31:0] snapshot of lane L's step count
     - 0
     - ray-node steps completed by lane L (0x30, 0x38, 0x40, 0x48)
   * - 0x34 + 8L
     - ``BUSY_LANE0`` to ``BUSY_LANE3``
     - RO
     - [31:0] snapshot of lane L's busy count
     - 0
     - unit-cycles in which a box-test unit of lane L tested a child box (0x34, 0x3C, 0x44, 0x4C)

Activity counters
-----------------

The unit counts its own throughput in the ``clk`` domain. It keeps one cycle count and, for each
lane, the ray-node steps that it commits and its busy unit-cycles (one per unit for each cycle in
which the unit tests a child box, so four per attempt, replayed attempts included). The nine counts are 32 bits
wide, start at 0 when ``rst_n`` ends and wrap to 0 after 0xFFFFFFFF. A write of 1 to bit 0 of
``ACTIVITY_CONTROL`` copies all nine into their snapshot registers in the ``clk`` cycle in which
the write is served, and the other activity registers read only the snapshot. Between two
snapshots the cycle count grows by exactly the number of ``clk`` cycles between them. The step and
busy counts cover a window of the same length that ends one cycle earlier, because the lanes'
activity passes one register before it is counted. Take the differences modulo 2^32.

Outcomes where requests meet
============================

The table lists every case in which two requests can meet on one address or resource, and what
you see. Where the order is free, the testbench must accept any order.

.. list-table::
   :header-rows: 1

   * - Requests
     - Resource
     - Outcome
   * - launch root append and lane exits in one cycle
     - queue of treelet 0, append arbiter
     - order free; every append is kept exactly once
   * - two appends to one treelet
     - list tail
     - order free; both are kept
   * - append while a pop drains the same list
     - head/tail row and link word
     - the appended ray is kept and granted later, never lost or popped twice
   * - two lanes requesting while one treelet is fullest (stale pick)
     - treelet count
     - at most the live count is granted in total; a treelet is never popped past its tail, and
       each ray is dispatched once per append
   * - requests from several lanes
     - grant
     - served one per cycle in rotating lane order; which treelet each lane gets is free within
       the fullest-treelet rule
   * - hit response and exit write on one ray
     - state word
     - order free; the word ends with the exit's short stack and restart trail and the closer of
       the stored result and the hit
   * - two hit responses on one ray
     - state word
     - order free; the result is the closest, the lower prim at equal t
   * - dispatch read and pending exit write on one ray
     - state word
     - the dispatch waits for the write, including a read-modify-write; the lane always receives
       the exit's state
   * - done report and an uncounted leaf request of the same lane
     - outstanding count
     - the done report waits until the leaf request is counted; the ray finishes only after its
       last response
   * - leaf request with 7 outstanding for its ray
     - outstanding count
     - the request waits in the top until a response arrives; that lane's later leaf requests,
       exits and done reports wait behind it
   * - hit response and finish read on one ray
     - state word
     - the finish waits until the hit's write has completed
   * - finish acceptance and launch in the next cycle
     - ray ID
     - the freed ID can be taken by a launch accepted in the next cycle or later
   * - launch reaching 0x0000 or 0x8000 with rays of the old half in flight
     - sequence number
     - the launch waits until those rays have finished
   * - hits at equal t in different leaves
     - state word
     - the lower prim wins, whatever the response order
   * - hit at exactly t_min or t_max
     - leaf record interval
     - counted as a hit (closed interval)
   * - ``ACTIVITY_CONTROL`` snapshot and a counted event in one cycle
     - activity counters
     - the snapshot holds the count without that event, and the count keeps it for the next snapshot
   * - AXI4 error and ``ERROR_STATUS`` clear in one cycle
     - ``ERROR_STATUS``
     - the error wins: bit 0 is set and the new treelet recorded
   * - invalid launch and ``ERROR_STATUS`` bit 1 clear in one cycle
     - ``ERROR_STATUS``
     - the invalid launch wins and bit 1 stays set
   * - response from before ``rst_n`` and a ray launched after it
     - ray ID
     - cannot occur: the triangle unit and the L1 port are reset by ``rst_n``
   * - register access in flight and ``rst_n``
     - register block
     - an access that the ``clk`` side served before the reset reached it can be acknowledged
       up to six ``clk`` cycles and three ``csr_clk`` cycles after ``rst_n`` falls, with its
       result from before the reset; every other access is served after the reset, on the reset
       values
   * - register access in flight and ``csr_rst_n``
     - register block
     - a write that the ``clk`` side served before it saw ``csr_rst_n`` low takes effect once, with
       no acknowledge, and any other is dropped; the next access waits until the old one has been
       dropped on the ``clk`` side
   * - ``TREELET_BASE`` write while rays are in flight
     - lanes' loaders
     - not allowed; loads then use either value
