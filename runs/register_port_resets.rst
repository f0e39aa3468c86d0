Register port under resets
==========================

Two faults of the register port under its resets were found after the seventh pass, and commit
a14d3f6 mends both in ``rtu_top_registers``, ``rtu_top_csr_port`` and ``rtu_top``. The tests below
were written against the RTL of commit 4044423 first and were seen to fail there.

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
