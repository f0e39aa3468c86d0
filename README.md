# Bowsaw-RTU

Bowsaw-RTU is the treelet-queued ray traversal unit of a GPU ray-tracing core, one per streaming
multiprocessor. The shader launches rays into it; it walks a bounding volume hierarchy cut into
treelets of 64 nodes, queues rays by the treelet that they must visit next, hands full queues to
four lanes that load the treelet over AXI4 and run reduced-precision, conservatively rounded box
tests, sends leaves to the triangle unit and returns the closest hit of each ray. It is built in
ASAP7 at 937.5 MHz in three levels: `rtu_top` with its ray store, four instances of `rtu_lane`
and one `rtu_queue`, with 35 SRAM macros, memory BIST and scan.

![rtu_top routed, cells and macros](runs/rtu_top_final_pass4.png)

The specification is [doc/specification.rst](doc/specification.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the design review table is
[doc/design_review.rst](doc/design_review.rst), and the BIST and scan timing summary is
[doc/test_timing.rst](doc/test_timing.rst). Run records are in [runs/](runs/).

## Status

This is the fourth pass. The lane has one box-test unit (`BOX_UNITS` = 1), the RTL is frozen
again at commit 201f729, and the outlines are those that the specification derives for one unit:
lane 157.518 x 102.060 um, queue 84.132 x 93.420 um, die 323.244 x 373.410 um (Sizes and
margins). The queue partition is signed off: `signoff run signoff/rtu_queue_eco.toml` gives
SIGNOFF PASS. The lane and the top are routed to GDS but open (runs/pass4.rst).

- `rtu_queue` routed at 55.05% utilization with setup +104.0 ps and hold +5.9 ps. Its ECO round
  moved three register clock pins off a slow leaf wire, and its full sign-off run passes every
  check, with coverage 99.1/99.0% and mutants 86.7%/90% on its own bench.
- `rtu_lane` routed at 55.6% (the trial of the derived outline, which became the final one). Its
  ECO round, which also moved 12 register clock pins off slow leaf wires, passes the clock checks
  (17 pins had been over 60 ps) and hold (+6.1 ps), and misses setup by 32.3 ps on its issue-pick
  path and 3 slew pins at the slow corner and 18 at the fast one; IR drop is 0.54% of its 1.0%
  share. Its full `signoff run signoff/rtu_lane_eco.toml` on this round is open only on setup and
  slew; every other check passes (runs/pass4.rst).
- `rtu_top` is routed to GDS on the partitions' ECO views: 58,471 cells, 0 router violations,
  hold met at every corner (+0.8 ps fast), IR drop 0.72% (VDD) and 0.74% (VSS) of its 2.0% share,
  and setup missed by 52.1 ps on 29 endpoints (the count lookup `u_leaf.count_ray[0]` to
  `u_leaf.check_full`) with 378 slew pins at the slow corner on long routed nets, 6 register clock
  pins over 60 ps and 14 port registers over the port skew. Its full `signoff run
  signoff/rtu_top.toml --record` (at commit 78f711f, 4 jobs, 1 h 55 min) judged every check in one
  run: SIGNOFF OPEN, with 25 checks passed (drc 0 violations, lvs, IR, coverage 99.6/99.5%,
  mutants 86.7% and 75%, bench, gatesim, rtl and the rest) and slack, clocks, electrical, levels
  (the lane's own run is open) and goals (throughput) open on their pending rows. The machine
  needed a 32 GB swap file for it: at 4 jobs sign-off's own process and two Yosys proofs fill its
  47 GB.
- Own checks on the routed chip: `scripts/check_targets.py` and the scan shift of every chain (67)
  pass, and the four-state test passes; the flat timing misses setup by 66.0 ps in func and bist
  (a scan input timed in the functional mode, then the count lookup), with hold met (+0.3 ps).
- The top's ECO round does not yet improve it. Routed incrementally, as the partitions' rounds
  are, it stops in the detailed router's third iteration on a pin without access point (DRT-1231)
  at registers that the round did not touch, with or without padding round the new cells or new
  access points for every pin (`ECO_PIN_ACCESS=1`); its retries complete the route but leave 101
  wire-split nets without wires, which the incremental global route then gives no guides. With
  every net routed again (`ECO_ROUTE_ALL=1`, the top's default) it completes and its wire splits
  cut the slew misses from 385 to 321, but the new route made the state macro's write path
  165 ps slower (-147.3 ps) and hold -7.5 ps. A second, incremental round on that result cut the
  slew misses to 115 and met hold, and its route is clean once the router's left-over markers are
  checked again (below), but the write path stays at -96.4 ps. The base build stands
  (runs/pass4.rst).
- The lane's recorded ECO round left 194 markers in its router's report (99 shorts) that sign-off's
  routing, lvs and drc checks did not report. They are left over from the router's attempt that
  stopped on DRT-1231, not found on the final wires: the router's own checker, run again on each
  marker's area of the final database, finds none there, and finds a short drawn there on purpose.
  The ECO script now counts only what that check finds (runs/pass4.rst, "Lane ECO round, router
  markers"). The top's second round's 158 markers are of the same kind. Built again with that
  check, the lane's round gives the same DEF and netlist as the recorded one.
- A placement trial that fenced the leaf, hit and count logic into the east end of the strip
  shortened the count lookup but made placed timing worse overall, so it was not adopted.

Figures come from the runs of this commit's RTL (frozen at 201f729) and flow files (the top's from
its base build, which this commit's ECO changes do not touch, by its full sign-off run at commit
78f711f), recorded in runs/pass4.rst. Slow-corner figures that touch the SRAMs
are estimates, since the macros have only a typical view.

| target (specification) | measured | where from |
|---|---|---|
| clock 937.5 MHz (1.0667 ns), slow corner, 5% OCV, 32 ps setup uncertainty | queue +104.0 ps (signed off); lane -34.2 ps, -32.3 ps after its ECO round; top -52.1 ps routed (29 endpoints, the count lookup to `check_full`) | signoff slack, runs/pass4.rst |
| hold at every corner | queue +5.9 ps; lane -5.8 ps, +6.1 ps after its ECO round; top +0.8 ps routed | signoff slack |
| throughput: 1,000 ray-node steps per kilocycle per unit | 986 at one unit, counted by the activity counters over a window of 36,773 cycles (missed: 1.0% of unit-cycles wait for a treelet load) | bench run test=workload, tb/README.rst |
| size: top own logic at most 1.5 x 92,000 cells | 47,370 at first synthesis; lane 40,672 and queue 26,742 synthesized | runs/pass4.rst |
| utilization 55 to 56% in both partitions | 55.6% (lane) and 55.05% (queue) routed | runs/pass4.rst |
| SLVT at most 25% of cells | lane 8.1%, queue 19.1%, top 6.4% at placement | place reviews of this pass |
| scan chains of at most 800 flops, inside their partition | lane 12 chains of at most 517 flops, queue 6 of at most 562, top 13 of at most 640; scan shift passes on all 67 chains of the routed chip | `scripts/check_targets.py`, `scripts/scan_shift/scan_shift.py`, runs/pass4.rst |
| static IR drop 3% per rail (1.0% partition, 2.0% top) | lane 0.54%, queue 0.28%, top 0.72% (VDD) and 0.74% (VSS) | signoff ir |
| coverage 90% of lines and branches | lane 100/100, queue 99.1/99.0 | signoff coverage |
| mutants 85% and 70% control | lane 86.7% and 90%; queue 86.7% and 90% with its own bench; top run by `make ci` | signoff mutants |
| DRC and LVS | lane, queue and top clean (drc: 0 violations; no ASAP7 LVS deck: metal traced to pins) | signoff drc, lvs |
| channels at most 8 um | the store 7.97 um from the queue, the rest 8.00 um or less | `scripts/check_targets.py` on the routed top |

Open items stand in [signoff/pending](signoff/pending) (sign-off checks, each with its figure and
reason) and the open bench items in [tb/README.rst](tb/README.rst).

## Using it

The project needs these tools on PATH: `signoff` (the sign-off command of the machine, which judges
every level), OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, OpenROAD, OpenSTA
(`sta`), Yosys with `read_slang`, Verilator 5, Icarus Verilog and Python 3 with pytest and numpy.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off lock, design, bench and coverage of every level, the top's mutants, unit benches, model tests, the four-state reset test, the lane through placement with its checks, early sign-off of every level |
| `tb/run.sh` | builds the top-level testbench and runs all its runs |
| `tb/queue/run.sh` | builds the queue partition's testbench and runs its runs |
| `make place-rtu_lane` (also `rtu_queue`) | the flow through placement, results under `build/LEVEL/` |
| `make final-rtu_lane` (also `rtu_queue`, `rtu_top`) | the flow to GDS; the top first writes the partitions' views from their routed databases |
| `make signoff` | every level to GDS, a full `signoff run` on each, an ECO round on each partition with its own run, then the own checks below (hours) |
| `make flat-timing scan-shift check-targets` | the project's own checks of the routed levels: flat timing across the hierarchy, a scan shift through every chain, and the targets that `signoff` does not measure |
| `make -f flow/flow.mk eco-rtu_lane` (also `rtu_queue`, `rtu_top`) | a scripted ECO round on the routed level (slew, setup and hold repair with incremental routing) into the variant `eco`, judged by `signoff/LEVEL_eco.toml`; it also moves register clock pins off slow leaf wires, and with `ECO_WIRE_SLEW` (the top's default) buffers the far loads of nets that extraction shows slow; on the queue of the fourth pass it cleared the clock slew, and on the lane it took hold from -5.8 to +6.3 ps; the top's routes every net again (`ECO_ROUTE_ALL`) and has not yet improved it |
| `make -f flow/flow.mk clock-report-LEVEL` | clock insertion delay and skew of a routed level, one corner a session (`CLOCK_REPORT_VARIANT`, default eco) |
| `make own-check-cases` | the failing inputs of those checks |
| `python3 -m model.scene` | regenerates the test scenes in `tests/cases/` |

`build/` may be a link to a cache folder; every result in it is rebuilt by `make`.
A full `signoff run signoff/rtu_top.toml` at 4 jobs holds more than 47 GB at its peak (sign-off's
own process 24 to 28 GB, two Yosys proofs of 15 and 10 GB): on a 47 GB machine it finished in
1 h 55 min with a 32 GB swap file, and without one the kernel stopped it.

## Layout

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rtu_pkg.sv` holds the shared formats |
| `sram/` | the project's simulation models of the six macro types, and a faulty one for the BIST fault bench |
| `tb/` | the top-level self-checking testbench |
| `model/` | Python reference model (box test, traversal) and the scene generator |
| `tests/` | unit benches of the lane, queue, top and memories, model tests, the four-state test, generated scenes in `tests/cases/` |
| `constraints/` | SDC by level and mode (func, shift, bist) and the flow's SDC |
| `flow/` | ORFS configurations and the project's floorplan, pin, power-grid, scan, clock-tree and report scripts |
| `signoff/` | sign-off configurations; the `*.limits.toml` files are locked copies of the specification's limits |
| `scripts/` | the project's own checks |
| `runs/` | run table and records |
