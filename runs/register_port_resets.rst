Register port under resets
==========================

This record covers three faults of the register port under its resets. The first two were found
after the seventh pass, and commit a14d3f6 mends both in ``rtu_top_registers``,
``rtu_top_csr_port`` and ``rtu_top``. Their tests were written against the RTL of commit 4044423
first and were seen to fail there. The third, with ``csr_clk`` starting late, remained in the RTL
of the eighth pass (commit bc9fa05), and the RTL of commit ad8b1ab mends it
(last section).

Faults
------

``rst_n`` alone while a read's acknowledge crosses back
   The ``clk`` side served the request that the ``csr_clk`` side holds through the reset again in
   every reset cycle, because ``access`` was not gated by ``rst`` and the reset cleared the
   acknowledge. Each time it reloaded ``cross_rdata`` with the reset-value read. The ``csr_clk``
   side answered an acknowledge from before the reset when it crossed ahead of the reset's own
   synchronizer, and captured ``cross_rdata`` while it was being reloaded. The crossing reason of
   ``u_registers.cross_rdata*`` in the top's checks file and the SDC comment beside it were false
   under ``rst_n``.

Both resets at their minimum lengths from power-up
   ``cross_request`` fell only at the fourth ``csr_clk`` edge after the fall, from the registered
   ``rst_csr``, which is up to 40 ns. With ``rst_n`` at its 32 cycles the ``clk`` side leaves reset
   about 37 ns after the fall, so for late ``csr_clk`` phases it served the power-up value of the
   request flop as an access, with whatever the write, address and data flops held.

Mend
----

- ``access`` is gated by ``rst``, so no access is served and no read data is loaded in reset.
- The acknowledge of an access served before the reset is not cleared by it. It falls when the
  request does, so the read data stays fixed from before the acknowledge rises until the request
  drop has crossed, and the access is not served again after the reset.
- The ``csr_clk`` side no longer watches the ``clk`` reset. Its synchronizer ``u_reset_sync`` and the
  crossing entry of ``rst_lane[0]`` are gone.
- The ``csr_clk`` side's request and state take the reset synchronizer's output as well as
  ``rst_csr``, so the request falls at the third edge (30 ns at 100 MHz) and its fall has crossed
  before the ``clk`` side leaves reset. This needs ``rst_n`` low for 30 cycles, within its 32.

Tests before and after
----------------------

The tests were run on the RTL of commit 4044423 in a separate worktree, and on that of a14d3f6.

.. list-table::
   :header-rows: 1

   * - Test
     - 4044423
     - a14d3f6
   * - bench run ``resets``, ``rst_n`` 0 to 40 ns after ``csr_req``, read of 0xAAAA0800
     - 17 reads fail (``rst_n`` 13 to 29 ns after ``csr_req``)
     - 41 points pass (5 before, 31 inside the window, 5 after)
   * - the same sweep, write
     - passes (a write served twice stores the same value)
     - 41 points pass
   * - ``tests/power_up``, 100 start states at each first ``csr_clk`` edge
     - 16 of 600 fail (6 at 7 ns, 6 at 9 ns, 4 at 9.9 ns)
     - 600 pass
   * - ``tests/xprop`` at first ``csr_clk`` edges of 1, 4, 7, 9 and 9.9 ns
     - fails at 7, 9 and 9.9 ns
     - passes at all five

The failing lines on 4044423::

   BENCH FAIL cycle 5349: read of TREELET_BASE_LO with rst_n 13 ns after csr_req: ok 1,
     acknowledged inside the window, 00000000 where aaaa0800 was due
   FAIL first csr_clk edge at 7 ns, seed 322: BENCH FAIL 37.843 ns: the register block served an
     access with no request made
   ERROR 39442 ps: mbist_done is x
   ERROR 179000 ps: register 0x04 reads 0xxxxxxX00 after reset, expected 0x00000000

Over 1,000 start states with the first edge at 9 ns, 55 served such an access on 4044423. None of
them changed a register that the ports show, so the power-up bench also watches the register
block's acknowledge inside the design.

Not covered: the write half of the sweep cannot see a write served twice, because it writes
TREELET_BASE_LO. The sweep starts each request at a falling ``csr_clk`` edge, so only the ``clk``
phase moves between points. At the functional clocks the minimum reset ends (34.1 ns) before the
acknowledge window does (36.4 ns), so the window's upper bound is exercised only at
``+period_ns=2.0``.

The top was built again from this RTL in the eighth pass (runs/pass8.rst).

``csr_clk`` starting late
-------------------------

The mend of a14d3f6 still assumed that ``csr_clk`` runs from the start of the reset. At power-up
the ``clk`` side leaves reset about 37 ns after ``clk`` starts, and when ``csr_clk`` started more
than about 15 ns after ``clk``, the request flop ``cross_request`` could still hold its power-up
value at that time, which the register block served as an access with whatever the write, address
and data flops held.

The RTL of commit ad8b1ab mends it in ``rtu_top`` and
``rtu_top_registers``. A second synchronizer of ``csr_rst_n``, on ``clk`` (``u_csr_reset_seen``),
gates ``access``, so the register block serves no access while it sees ``csr_rst_n`` low. The
request flop falls at the third ``csr_clk`` edge of that reset, five edges before the reset may end,
so the first request that the ``clk`` side serves after it is a new one.

The power-up bench now also starts ``csr_clk`` late. Its first edge falls at 10, 15 and so on up to
55 ns plus a random offset below 5 ns drawn from the seed, with 200 random start states at each
point, besides the six edges inside the first period. Both resets are released 1 ps after the last
edge of their minimum length, and the bench checks that BIST_STATUS is not busy. The script was
run with ``JOBS=3`` on the RTL of bc9fa05 (``RTL_DIR`` pointing to a copy with that commit's
``rtu_top.sv`` and ``rtu_top_registers.sv``) and on the RTL of ad8b1ab.

.. list-table::
   :header-rows: 1

   * - First ``csr_clk`` edge
     - Runs
     - bc9fa05
     - ad8b1ab
   * - 1, 3, 5, 7, 9 and 9.9 ns
     - 600
     - 0 fail
     - 0 fail
   * - 10 to 15 ns
     - 200
     - 0 fail
     - 0 fail
   * - 15 to 20 ns
     - 200
     - 5 fail
     - 0 fail
   * - 20 to 25 ns
     - 200
     - 3 fail
     - 0 fail
   * - 25 to 30 ns
     - 200
     - 10 fail
     - 0 fail
   * - 30 to 35 ns
     - 200
     - 3 fail
     - 0 fail
   * - 35 to 40 ns
     - 200
     - 28 fail
     - 0 fail
   * - 40 to 45 ns
     - 200
     - 28 fail
     - 0 fail
   * - 45 to 50 ns
     - 200
     - 36 fail
     - 0 fail
   * - 50 to 55 ns
     - 200
     - 35 fail
     - 0 fail
   * - 55 to 60 ns
     - 200
     - 25 fail
     - 0 fail
   * - 9 ns, ``clk`` 10 to 20 ns after it
     - 200
     - 0 fail
     - 0 fail
   * - 9 ns, ``clk`` 30 to 40 ns after it
     - 200
     - 0 fail
     - 0 fail
   * - 9 ns, ``clk`` 60 to 70 ns after it
     - 200
     - 0 fail
     - 0 fail
   * - 9 ns, ``clk`` 90 to 100 ns after it
     - 200
     - 0 fail
     - 0 fail
   * - total and simulation time
     - 3,400
     - 173 fail, 53 s
     - 0 fail, 67 s

Below about 35 ns the first ``csr_clk`` edge comes before the ``clk`` side leaves reset. The
``csr_clk`` side's reset synchronizer and registered reset also start from random values, and in
about three start states of four one of them clears the request at that first edge, so fewer runs
fail there. The earliest failing edge was at 16.7 ns. The lines on bc9fa05::

   FAIL first csr_clk edge at 15 ns + up to 5 ns, seed 808: BENCH FAIL 37.843 ns: the register block
     served an access with no request made
   first csr_clk edge at 45 ns + up to 5 ns: seeds 2001 to 2200, 36 failing
   power-up: 173 failing runs of 3400 in 53 s
   ERROR 210000 ps: register 0x04 reads 0xxxxxxX00 after reset, expected 0x00000000

The last line is from the four-state test at a first edge of 40 ns, which also reports
``mbist_done`` unknown from 39.4 ns and ``mbist_fail`` from 42.6 ns. A longer run on bc9fa05,
12,000 start states with the first edge between 35 and 45 ns, served 1,821 such accesses, and 12 of
them changed a register that the ports show::

   BENCH FAIL 349.050 ns: TREELET_BASE_HI (08) reads 000000cf after reset, expected 00000000
   BENCH FAIL 560.550 ns: BIST_STATUS reads busy, so a BIST run was started with no request made

Because either clock may start first, the bench also starts ``clk`` 10 to 100 ns after ``csr_clk``
(last four rows), with the offset drawn from the seed and the first access after both resets.
These points pass on bc9fa05, and on a copy of the RTL of ad8b1ab without ``~csr_reset`` in
``access`` (which fails the same 173 runs as bc9fa05), because the ``csr_clk`` side clears
``cross_request`` at its third edge, well before the ``clk`` side leaves reset. They are seen to
fail on a copy whose ``cross_request`` has no reset, in 402 of their 800 runs (1,641 of the 3,400
in all, 281 s, as a read without an acknowledge waits out its time-out)::

   BENCH FAIL 143.660 ns: the register block served an access with no request made
   first clk edge 90 ns + up to 10 ns after the first csr_clk edge: seeds 3201 to 3400, 100 failing

With ``SEEDS=10 LATE_SEEDS=10``, the BIST_STATUS done bit without its reset fails 16 of the 40 runs
with ``clk`` late, and ``csr_ack`` without its reset fails 3, each at the fourth ``csr_clk`` edge
(39 ns) and twice before ``clk`` had started. The two checks count cycles from the first edge of
their own clock and keep their meaning in either order.

The four-state test (``tests/xprop/run.sh``) now also starts ``csr_clk`` at 20, 40 and 60 ns,
after its five edges inside the first period. On bc9fa05 the unknown request flop is served as an
access with unknown write, address and data, so ``mbist_done``, ``mbist_fail`` and four of the five
registers that the test reads turn unknown, and each late run fails. The script was run with
``RTL_DIR`` pointing to a copy of the RTL with bc9fa05's ``rtu_top.sv`` and
``rtu_top_registers.sv``, and on the RTL of ad8b1ab, both at once with other jobs on the
machine.

.. list-table::
   :header-rows: 1

   * - ``tests/xprop``, first ``csr_clk`` edge
     - bc9fa05
     - ad8b1ab
   * - 1, 4, 7, 9 and 9.9 ns
     - 5 pass
     - 5 pass
   * - 20, 40 and 60 ns
     - 3 fail (2,331 to 2,405 unknown samples, 4 registers wrong)
     - 3 pass (0 unknown)
   * - script result and time
     - FAIL, 57 s
     - PASS, 57 s

::

   ERROR 39442 ps: mbist_done is x
   ERROR 42640 ps: mbist_fail is x
   ERROR 230000 ps: register 0x04 reads 0xxxxxxX00 after reset, expected 0x00000000
   xprop: 17045 samples of 15 control outputs, 2405 unknown
   xprop: FAIL at first csr_clk edges 20000 40000 60000 ps

Not covered:

- The four-state test starts ``csr_clk`` late at three fixed edges only, not over the range of
  the power-up bench, and the time-out of its runs was not seen to trigger.
- The four-state test never starts ``clk`` after ``csr_clk``, and the power-up bench does so only
  with its first access after both resets. A copy of the power-up bench that starts ``clk``
  100 ns after ``csr_clk`` and reads TREELET_BASE_LO as soon as ``csr_rst_n`` is released, while
  ``rst_n`` is still low and ``clk`` has not started, got a power-up value back in 6 of 400 runs on
  the RTL of ad8b1ab (``returns f5614000``). The register block serves the held request in the
  first ``clk`` cycles, before its reset has reached it, and its acknowledge stays up through the
  reset. The same copy without the early read passed all 400 runs.
- The bench sees most served accesses only at ``dut.cross_acknowledge`` inside the design.
- An access that the ``clk`` side serves in its first two cycles from the power-up state of its
  request synchronizer, while ``rst_n`` is low, is not flagged. A copy of the bench that prints
  such an acknowledge saw one in 12 of 100 start states, whichever clock started first, and the
  reset then clears what it may have written.
- Verilator gives every flop 0 or 1 and resolves each synchronizer at the edge, so a late
  resolution of ``u_csr_reset_seen`` against the request synchronizer is not simulated.
