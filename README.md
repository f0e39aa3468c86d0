# Bowsaw-RTU

Bowsaw-RTU is the treelet-queued ray traversal unit of a GPU ray-tracing core, one for each
streaming multiprocessor. It queues the shader's rays by the 64-node treelet that they visit next,
and four lanes load a treelet over AXI4, step its rays through reduced-precision, conservatively
rounded box tests and send leaves to the triangle unit. It is built in ASAP7 at 937.5 MHz in three
levels (`rtu_top` with the ray store, one `rtu_queue` and four `rtu_lane`) with 35 SRAM macros,
memory BIST and scan.

<img src="runs/rtu_top_final_pass7.png" alt="rtu_top routed, seventh pass" width="300">

*The routed `rtu_top` after its seventh-pass ECO round, with partitions and macros in red, flops in
green, logic in blue and buffers in orange.*

The design is specified in [doc/specification.rst](doc/specification.rst) and its ports and
registers in [doc/interface.rst](doc/interface.rst). [doc/design_review.rst](doc/design_review.rst)
holds the review table, [doc/test_timing.rst](doc/test_timing.rst) the BIST and scan timing, and
[doc/integration.rst](doc/integration.rst) the notes for placing the block in a chip.
[runs/runs.rst](runs/runs.rst) holds the table of runs.

## Status

The design is not signed off. `signoff run` gives SIGNOFF PASS on the two partitions, the lane's
second ECO round (`signoff/rtu_lane_eco.toml`, e06384c) and the queue's ECO round
(`signoff/rtu_queue_eco.toml`, a297af5), and both pass again with `--release`. The release run from
a clean checkout rebuilt both partitions with every recorded figure unchanged and gave SIGNOFF PASS
on both again ([runs/release.rst](runs/release.rst)). The top, built again in the seventh pass on
the lane's final views, gave SIGNOFF OPEN after its ECO round (`signoff/rtu_top_eco.toml`, ef0fedc):
29 checks passed, among them slack, electrical, clocks, macros, lvs, drc, ir and levels, and two
were open, mutants (83.3% against 85%) and the throughput goal (980 against 1,000 steps per
kilocycle per unit). A paced round added to bench run stalls since then catches 27 of 30 mutants
(90%) and 16 of 20 control mutants (80%), so the throughput goal is the one item left in
[signoff/pending](signoff/pending) for the top's ECO round. The release run has rebuilt the top to
the same route, and its full run of the top's base configuration gives SIGNOFF OPEN with only the
pending items of that configuration open, mutants passing, and its ECO round repeated the
seventh pass's edits; the full run of the top's ECO configuration is still to come.

The figures are those of the seventh pass ([runs/pass7.rst](runs/pass7.rst)): the top built again
on the lane's final views and its ECO round, the lane's second ECO round of the sixth pass
([runs/pass6.rst](runs/pass6.rst)) and the queue's ECO round of the fourth pass
([runs/pass4.rst](runs/pass4.rst), RTL frozen at 201f729, with two timing restructures in the
fifth pass, [runs/pass5.rst](runs/pass5.rst)). The release run reproduced the partitions' figures
exactly. Where a row names several levels, its figures and commits are in the order lane, queue,
top, then the flat or whole-chip figure. The commit column gives the commit that recorded the run.
The kit gives the SRAM macros a typical view only, which every corner reads with a further 10%
derate, so every timing figure that touches a macro is an estimate.

| target | measured | run | commit |
|---|---|---|---|
| setup at 937.5 MHz in func and bist, slow corner (SS, 0.63 V, 100 C, 5% OCV, 32 ps uncertainty) | lane +14.2 ps, queue +104.0 ps, top +21.5 ps, flat +14.3 ps | signoff slack, `scripts/flat_timing.tcl` | e06384c, a297af5, ef0fedc |
| hold at the slow and fast corners (10 ps uncertainty) | lane +5.7 ps, queue +5.9 ps, top +4.8 ps, flat +5.6 ps at the fast corner | signoff slack, `scripts/flat_timing.tcl` | e06384c, a297af5, ef0fedc |
| scan shift at 100 MHz | setup lane +4,572.9 ps, queue +4,573.9 ps, top +5,390.0 ps, flat +5,395.5 ps; the shift simulation passes on all 85 chains (12, 6 and 67) | signoff slack, `scripts/flat_timing.tcl`, `scripts/scan_shift/scan_shift.py` | e06384c, a297af5, ef0fedc |
| memory BIST at 937.5 MHz, March C- on all 35 macros, one full run simulated | bist slack as in the first row, bench run `bist` passes a full run, and the seven fault runs pass | signoff bench, `tb/run.sh` | e06384c, ef0fedc |
| port budgets 430 ps (shader, triangle unit), 530 ps (AXI4), 4 ns (register port) | top's worst setup by group +46.9 ps (shader inputs), +51.1 ps (triangle unit inputs), +225.4 ps (AXI4 inputs), +29.6 ps (worst output group, the test outputs) | `make views-check`, reference session | ab8fb39 |
| register port on an asynchronous 100 MHz clock | every crossing passes | signoff crossings | e06384c, a297af5, ef0fedc |
| sign-off slew, capacitance and clock limits | no miss at any level (the top's two slew pins were split by its ECO round) | signoff electrical, clocks | e06384c, a297af5, ef0fedc |
| utilization 56% in both partitions | lane 56.14%, over the check's 56.0% bound (a miss), queue 55.05% routed | `scripts/check_targets.py` | b88b95b |
| outlines frozen at RTL freeze (157.518 x 102.060, 84.132 x 93.420 and 323.244 x 373.410 um) | unchanged, die areas 16,076.3, 7,859.61 and 120,703 um2 | signoff record (`die_area_um2`) | e06384c, a297af5, ef0fedc |
| top channels at most 8 um | the store 7.97 um from the queue, every other at most 8.00 um | `scripts/check_targets.py` | b88b95b |
| SLVT at most 25% of cells | 9.0%, 18.8% and 5.8% routed, 9.3% for the chip | `scripts/check_targets.py` | b88b95b |
| layers M1 to M6 in the partitions, M7 at the top, M8 and M9 for power | signal wires up to M6 and M7 | `scripts/check_targets.py`, signoff routing | b88b95b, ef0fedc |
| static IR drop 3% per rail (1.0% in a partition, 2.0% at the top) | VDD and VSS 0.54 and 0.52% (lane), 0.25 and 0.28% (queue), 1.36 and 1.59% (top, partitions' currents included); chip 1.903 and 2.106% | signoff ir, `scripts/check_targets.py` | e06384c, a297af5, ef0fedc, b88b95b |
| scan chains of at most 800 flops inside their partition | 12 chains of at most 522, 6 of at most 562 and 13 of at most 644 | `scripts/check_targets.py`, `scripts/scan_shift/scan_shift.py` | b88b95b |
| requeue loop of at most 7 cycles without contention | queue table written in cycle 5 (median 5 over 6,672 exits) | `scripts/check_targets.py` | b88b95b |
| throughput lanes x units / 4 steps per cycle (1,000 per kilocycle for each unit) | 980 committed steps at one unit (a replayed attempt is not a step) | signoff goals, bench run `workload` | ef0fedc |
| cells at first synthesis (sign-off limit 1.5 x 44,000, 38,000 and 92,000) | 40,467, 26,739 and 52,314 | `synth_stat.txt`, signoff size | e06384c, a297af5, ef0fedc |
| coverage 90% of lines and branches | lane 100/100%, queue 99.1/99.0%, top 99.7/99.5% | signoff coverage | e06384c, a297af5, ef0fedc |
| mutants 85%, control mutants 70% | lane 90 and 90%, queue 86.7 and 90%, top 90 and 80% (with the paced round of run stalls: CI's mutants check in a clean clone of e8b2ace, its proof of the 7 survivors complete) | signoff mutants | e06384c, a297af5, e8b2ace |
| DRC and LVS | every level passes (drc samples windows, and lvs traces metal to the cells' pins because ASAP7 has no LVS deck) | signoff drc, lvs | e06384c, a297af5, ef0fedc |

### Closed

- `signoff run` gives SIGNOFF PASS on the lane's ECO round (e06384c) and the queue's (a297af5),
  and `--release` passes on both, also on the release run's builds of them.
- The top's mutants: the paced round of run stalls holds a fixed stimulus to the RTL's cycle and
  latency figures and catches two timing-only survivors ([tb/README.rst](tb/README.rst)).
- The top matches the lane's pins: built again from its synthesis database on the lane's final views,
  it passes macros and lvs ([runs/pass7.rst](runs/pass7.rst)).
- The top's slew misses: the ECO round now splits the nets whose extracted slew misses a limit, with a
  buffer halfway to the far loads, and the top has no electrical miss.
- The top's hold misses at the lanes' AXI inputs: 333 hold buffers in its ECO round. Flat timing meets
  setup (+14.3 ps) and hold (+5.6 ps) in every mode.
- The hand-off views are written from the final databases (`make views`), and the top's slow view
  is timed at its ports against the routed top ([runs/views.rst](runs/views.rst)).
- The scan shift passes on every chain of the final netlists.
- `make signoff` rebuilds the partitions from a clean checkout to the same figures, and the top's
  route to the same wire length at every router iteration ([runs/release.rst](runs/release.rst)).
- CI took 1,172 s in a clean clone of e8b2ace (empty HOME, `CI_JOBS=3`, `CI_MUTANT_JOBS=4`), beside the
  release run's ECO round.

### Open

Each miss stands in [signoff/pending](signoff/pending) with its figure and cause, and the open
bench items are in [tb/README.rst](tb/README.rst).

- Throughput of 980 against 1,000. Two RTL attempts at the idle causes broke the window's queue
  condition. A third removed every replay and reached 999, but adds about 2,650 cells to a lane
  whose outline is frozen at 56% and doubles run hitstorm's cycles, and was not adopted
  ([runs/throughput_attempt3.rst](runs/throughput_attempt3.rst)).
- The lane's routed utilization is 56.14%, over the 56.0% that `scripts/check_targets.py` allows,
  because its hold repair may use only `BUFx2`. Allowing the kit's delay cells gave 55.17% at global
  route in a trial, which was not adopted while the release run was under way
  ([runs/lane_hold_cells.rst](runs/lane_hold_cells.rst)). Every other target of that script passes.
- The paced round catches the two timing-only survivors on this stimulus only, and no full run of
  the top's ECO configuration has been made with it yet.
- The top's static drop rose from 0.72 and 0.74% (sixth pass) to 1.36 and 1.59% with the worst
  point at `u_lane2`, still within the top's 2.0%; the top's power figure now includes the
  partitions' (312.9 mW against 66.5 mW). The cause of the rise was not traced.
- The release run has built the partitions, their ECO rounds, the top's route, its base run and
  its ECO round. The ECO configuration's full run and the own checks are still to run, after which the release
  record and `--release` on the top follow. The top cannot pass `--release` with the throughput goal
  open.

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
| `make signoff` | the release run: every level to GDS, a full `signoff run` on each, an ECO round on each level with its own run, then the own checks below (hours). The partitions run side by side and the top after them; each finished step leaves a stamp with its seconds and verdict in `build/release/`, so a stopped run goes on from the first unfinished step (`make release-summary` lists them, `make release-clean` forgets them) |
| `make flat-timing scan-shift check-targets` | the project's own checks of the routed levels: flat timing across the hierarchy, a scan shift through every chain, and the targets that `signoff` does not measure |
| `make own-check-cases` | runs those checks on inputs made to fail and expects each to fail |
| `make views` | the hand-off views of every level (GDS, LEF, Liberty at three corners, netlists, SPEF, SDC of every mode) under `build/views`, listed, failing on a missing or empty one (`flow/views.mk`, [doc/integration.rst](doc/integration.rst)). `make views-check` times the top's slow view at its ports. |
| `make -f flow/flow.mk eco-rtu_lane` (also `rtu_queue`, `rtu_top`) | a scripted ECO round on the routed level (slew, setup and hold repair, nets split where the extracted slew misses a limit, clock pins moved off slow leaf wires) into the variant `eco`, judged by `signoff/LEVEL_eco.toml`; the lane takes a second round on sign-off's extraction of the first (`ECO_ROUNDS_LEVEL`) |
| `make -f flow/flow.mk clock-report-LEVEL` | clock insertion delay and skew of a routed level, one corner a session (`CLOCK_REPORT_VARIANT`, default eco) |
| `python3 -m model.scene` | regenerates the test scenes in `tests/cases/` |

`build/` may be a link to a cache folder, and every result in it is rebuilt by `make`. The full
`signoff run` of the top held 43.5 GB at 4 jobs (96.5 minutes, sixth pass) and 45.0 GB at 3 jobs
(126 minutes, seventh pass, with the views and flat timing beside it for part of the run), and the
release run's base run of the top reached 46.5 GB of its own at 3 jobs, with the machine at 47.2 of
its 48 GB and no swap. The lane's took 13.2 GB at 4 jobs (20.6 minutes). So `make signoff` runs the
top at 2 jobs (`SIGNOFF_JOBS_LEVEL`), and nothing else should run beside it on a 48 GB machine. Note that `make -n
signoff` runs sign-off, because its recipe calls make.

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
