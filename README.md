# Bowsaw-RTU

Bowsaw-RTU is the treelet-queued ray traversal unit of a GPU ray-tracing core, one for each
streaming multiprocessor. It queues the shader's rays by the 64-node treelet that they visit next,
and four lanes load a treelet over AXI4, step its rays through reduced-precision, conservatively
rounded box tests and send leaves to the triangle unit. It is built in ASAP7 at 937.5 MHz in three
levels (`rtu_top` with the ray store, one `rtu_queue` and four `rtu_lane`) with 35 SRAM macros,
memory BIST and scan.

<img src="runs/rtu_top_final_pass5.png" alt="rtu_top routed, fifth pass" width="300">

*The routed `rtu_top` of the fifth pass, before its ECO round, with partitions and macros in red, flops in green,
logic in blue and buffers in orange.*

The design is specified in [doc/specification.rst](doc/specification.rst) and its ports and
registers in [doc/interface.rst](doc/interface.rst). [doc/design_review.rst](doc/design_review.rst)
holds the review table, [doc/test_timing.rst](doc/test_timing.rst) the BIST and scan timing, and
[doc/integration.rst](doc/integration.rst) the notes for placing the block in a chip.
[runs/runs.rst](runs/runs.rst) holds the table of runs.

## Status

The design is not signed off. `signoff run` passes on the queue alone (SIGNOFF PASS for
`signoff/rtu_queue_eco.toml`, its ECO round, in the fourth pass). In the fifth pass the lane's ECO
round (`signoff/rtu_lane_eco.toml`) passes every check but clocks (one clock pin at 69.9 ps against
60) and mutants (83.3% against 85%), and the routed top meets setup and every clock check and
misses hold at the fast corner and two slew pins; its full run has not been made on this pass.
Every miss stands in [signoff/pending](signoff/pending).

The figures are those of the fifth pass ([runs/pass5.rst](runs/pass5.rst)) where the row names it,
and otherwise of the fourth pass ([runs/pass4.rst](runs/pass4.rst), RTL frozen at 201f729). Where a row names several levels, its figures and commits are in the
order lane, queue, top, then the flat or whole-chip figure. The commit column gives the commit that
recorded the run. The kit gives the SRAM macros a typical view only, which every corner reads with
a further 10% derate, so every timing figure that touches a macro is an estimate.

| target | measured | run | commit |
|---|---|---|---|
| setup at 937.5 MHz in func and bist, slow corner (SS, 0.63 V, 100 C, 5% OCV, 32 ps uncertainty) | fifth pass: lane +14.2 ps, top +20.5 ps (on the fourth pass's lane views), flat +14.2 ps; fourth pass: queue +104.0 ps | signoff slack, `scripts/flat_timing.tcl` | 5f5a5f5, fa47e44, 5601ac5 |
| hold at the slow and fast corners (10 ps uncertainty) | fifth pass: lane +5.6 ps, top -5.5 ps at the fast corner (247 endpoints at the lanes' AXI inputs; -21.2 ps on the fifth pass's lane views); flat -21.0 ps; fourth pass: queue +5.9 ps | signoff slack, `scripts/flat_timing.tcl` | 5f5a5f5, fa47e44, 5601ac5 |
| scan shift at 100 MHz | setup +4,594.1, +4,573.9 and +5,364.8 ps, flat +5,294.0 ps | signoff slack, `scripts/flat_timing.tcl` | 927a0f1, 5601ac5, 36036ea, f7e7d48 |
| memory BIST at 937.5 MHz, March C- on all 35 macros, one full run simulated | bist slack as in the first row, bench run `bist` passes a full run, and the seven fault runs pass | signoff bench, `tb/run.sh` | 36036ea, f7e7d48 |
| port budgets 430 ps (shader, triangle unit), 530 ps (AXI4), 4 ns (register port) | top's worst setup by group +16.8 ps (shader inputs), +64.6 ps (triangle unit inputs), +192.8 ps (AXI4 inputs), +105.8 ps (worst output group) | `make views-check`, reference session | 2ee8b79 |
| register port on an asynchronous 100 MHz clock | every crossing passes | signoff crossings | 927a0f1, 5601ac5, 36036ea |
| sign-off slew, capacitance and clock limits | fifth pass: lane no slew or capacitance miss and 1 clock pin at 69.9 ps; top 2 slew pins (384.7 ps), every clock item met; fourth pass: queue no miss | signoff electrical, clocks | 5f5a5f5, 5601ac5 |
| utilization 56% in both partitions | 55.59% and 55.05% routed | `scripts/check_targets.py` | b4b3e52 |
| outlines frozen at RTL freeze (157.518 x 102.060, 84.132 x 93.420 and 323.244 x 373.410 um) | unchanged, die areas 16,076.3, 7,859.61 and 120,703 um2 | signoff record (`die_area_um2`) | 927a0f1, 5601ac5, 36036ea |
| top channels at most 8 um | the store 7.97 um from the queue, every other at most 8.00 um | `scripts/check_targets.py` | b4b3e52 |
| SLVT at most 25% of cells | 7.8%, 18.8% and 6.6% routed, 8.7% for the chip | `scripts/check_targets.py` | b4b3e52 |
| layers M1 to M6 in the partitions, M7 at the top, M8 and M9 for power | signal wires up to M6 and M7 | `scripts/check_targets.py`, signoff routing | b4b3e52, 36036ea |
| static IR drop 3% per rail (1.0% in a partition, 2.0% at the top) | VDD and VSS 0.54 and 0.52%, 0.25 and 0.28%, 0.72 and 0.74%, chip 1.265 and 1.260% | signoff ir, `scripts/check_targets.py` | 927a0f1, 5601ac5, 36036ea, b4b3e52 |
| scan chains of at most 800 flops inside their partition | 12 chains of at most 517, 6 of at most 562 and 13 of at most 640, and the shift simulation passes on all 67 | `scripts/check_targets.py`, `scripts/scan_shift/scan_shift.py` | b4b3e52 |
| requeue loop of at most 7 cycles without contention | queue table written in cycle 5 (median 5 over 6,672 exits) | `scripts/check_targets.py` | b4b3e52 |
| throughput lanes x units / 4 steps per cycle (1,000 per kilocycle for each unit) | 980 committed steps at one unit (a replayed attempt is not a step) | signoff goals, bench run `workload` | 5f5a5f5 |
| cells at first synthesis (sign-off limit 1.5 x 44,000, 38,000 and 92,000) | 40,672, 26,742 and 47,370 | `synth_stat.txt`, signoff size | efb0502 |
| coverage 90% of lines and branches | fifth pass: lane 100/100%; fourth pass: 99.1/99.0% and 99.6/99.5% | signoff coverage | 5f5a5f5, 5601ac5, 36036ea |
| mutants 85%, control mutants 70% | fifth pass: lane 83.3 and 90%; fourth pass: queue 86.7 and 90%, top 86.7 and 75% | signoff mutants | 5f5a5f5, 5601ac5, 36036ea |
| DRC and LVS | pass at every level (drc finds 0 violations in the windows that it samples, 251 of the top's 1,254, and lvs traces metal to the cells' pins because ASAP7 has no LVS deck) | signoff drc, lvs | 927a0f1, 5601ac5, 36036ea |

### Closed

- `signoff run signoff/rtu_queue_eco.toml` passes on the queue's ECO round (5601ac5).
- Fifth pass: the lane's issue pick and the top's count lookup, the two setup misses of the fourth
  pass, meet timing after their RTL restructures (review rows I2 and I3), and the corrected wire
  estimate of the repair after global routing ([runs/correlation.rst](runs/correlation.rst)) took
  the slew misses from 3 and 378 to 0 and 2. The top's clock tree settings
  ([runs/pass5_top_clock.rst](runs/pass5_top_clock.rst)) pass every clock check at the top.
- The lane's ECO round passes 27 checks of its full run, among them slack, electrical, ir, drc,
  lvs, coverage and gatesim ([runs/pass5.rst](runs/pass5.rst)).
- Scan inputs are setup false paths in func and bist, where `scan_en` is held at 0
  ([runs/pass5_scan_exception.rst](runs/pass5_scan_exception.rst)).
- `make views` writes the hand-off views of every level, and the top's netlist, SPEF and SDC
  reproduce sign-off's slack ([runs/views.rst](runs/views.rst)).
- CI starts its two long chains first and runs the rest beside them
  ([runs/ci_time.rst](runs/ci_time.rst)).

### Open

Each miss stands in [signoff/pending](signoff/pending) with its figure and cause, and the open
bench items are in [tb/README.rst](tb/README.rst).

- The lane's ECO round: one clock pin at 69.9 ps, left slow by the round's own pin moves, and
  mutants at 83.3% (a survivor in the new `slot_loaded` arrival term wants a bench run).
- The top: hold at the fast corner on the lanes' AXI inputs (-21.0 ps flat) and two slew pins.
  Its ECO round routed every net again on the kept guides, but stopped on two router shorts on M6
  at the queue's east edge (`request_free[6]` against VDD), which the base route has as well, so
  the repaired database was not written. Its full run, and its `levels` check, which follows the
  lane, are open.
- The scan shift and `scripts/check_targets.py` have not been run on the fifth pass's databases,
  and `doc/test_timing.rst` and `doc/integration.rst` still give fourth-pass figures.
- Throughput of 980 against 1,000: two RTL attempts at the idle causes broke the window's queue
  condition and were not adopted.
- The top's full `signoff run` at 4 jobs needs more than the machine's 47 GB (fourth pass), and the
  Makefile's sign-off job counts have not been chosen from measured peaks yet.

## Using it

The project needs these tools on PATH: `signoff` (the machine's sign-off command, which judges every
level), OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, OpenROAD, OpenSTA (`sta`),
Yosys with `read_slang`, Verilator 5, Icarus Verilog, Python 3 with pytest and numpy, and KLayout's
Python module in `$PYTHON_EXE` for the layout pictures.

| command | what it does |
|---|---|
| `make ci` | the test command that CI runs: sign-off lock, design, bench and coverage of every level, the top's mutants, unit benches, model tests, the four-state reset test, the lane through placement with its checks, early sign-off of every level |
| `tb/run.sh`, `tb/queue/run.sh` | build the top-level or the queue partition's testbench and run all its runs |
| `make place-rtu_lane` (also `rtu_queue`) | the flow through placement, results under `build/LEVEL/` |
| `make final-rtu_lane` (also `rtu_queue`, `rtu_top`) | the flow to GDS, for the top after it writes the partitions' views from their routed databases |
| `make signoff` | every level to GDS, a full `signoff run` on each, an ECO round on each partition with its own run, then the own checks below (hours) |
| `make flat-timing scan-shift check-targets` | the project's own checks of the routed levels: flat timing across the hierarchy, a scan shift through every chain, and the targets that `signoff` does not measure |
| `make own-check-cases` | runs those checks on inputs made to fail and expects each to fail |
| `make views` | the hand-off views of every level (GDS, LEF, Liberty at three corners, netlists, SPEF, SDC of every mode) under `build/views`, listed, failing on a missing or empty one (`flow/views.mk`, [doc/integration.rst](doc/integration.rst)). `make views-check` times the top's slow view at its ports. |
| `make -f flow/flow.mk eco-rtu_lane` (also `rtu_queue`, `rtu_top`) | a scripted ECO round on the routed level (slew, setup and hold repair, clock pins moved off slow leaf wires) into the variant `eco`, judged by `signoff/LEVEL_eco.toml` |
| `make -f flow/flow.mk clock-report-LEVEL` | clock insertion delay and skew of a routed level, one corner a session (`CLOCK_REPORT_VARIANT`, default eco) |
| `python3 -m model.scene` | regenerates the test scenes in `tests/cases/` |

`build/` may be a link to a cache folder, and every result in it is rebuilt by `make`. A full
`signoff run signoff/rtu_top.toml` at 4 jobs holds more than 47 GB at its peak (runs/pass4.rst).

## Layout

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, with the shared formats in `rtu_pkg.sv` |
| `sram/` | the project's simulation models of the six macro types, and faulty ones for the BIST fault bench |
| `tb/` | the top-level self-checking testbench, and the queue partition's in `tb/queue/` |
| `model/` | Python reference model (box test, traversal) and the scene generator |
| `tests/` | unit benches of the lane, queue, top and memories, model tests, the four-state test, the own checks' failing inputs, generated scenes in `tests/cases/` |
| `design.json`, `designs/` | design descriptions (RTL files, clocks, bench entries) that sign-off reads |
| `constraints/` | SDC by level and mode (func, shift, bist) and the flow's SDC |
| `flow/` | ORFS configurations and the project's floorplan, pin, power-grid, scan, clock-tree, ECO, view and report scripts |
| `signoff/` | sign-off configurations, and in `*.limits.toml` locked copies of the specification's limits |
| `scripts/` | the project's own checks |
| `runs/` | run table and records |
