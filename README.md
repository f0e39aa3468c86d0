# Bowsaw-RTU

Bowsaw-RTU is the treelet-queued ray traversal unit of a GPU ray-tracing core, one for each
streaming multiprocessor. It queues the shader's rays by the 64-node treelet that they visit next,
and four lanes load a treelet over AXI4, step its rays through reduced-precision, conservatively
rounded box tests and send leaves to the triangle unit. It is built in ASAP7 at 937.5 MHz in three
levels (`rtu_top` with the ray store, one `rtu_queue` and four `rtu_lane`) with 35 SRAM macros,
memory BIST and scan.

<img src="runs/rtu_top_final_pass10.png" alt="rtu_top routed, tenth pass" width="300">

*The routed `rtu_top` after its second ECO round (tenth pass), with partitions and macros in red,
flops in green, logic in blue and buffers in orange.*

The design is specified in [doc/specification.rst](doc/specification.rst) and its ports and
registers in [doc/interface.rst](doc/interface.rst). [doc/design_review.rst](doc/design_review.rst)
holds the review table, [doc/test_timing.rst](doc/test_timing.rst) the BIST and scan timing, and
[doc/integration.rst](doc/integration.rst) the notes for placing the block in a chip.
[runs/runs.rst](runs/runs.rst) holds the table of runs.

## Status

The design is not signed off. `signoff run` gives SIGNOFF PASS on the two partitions, the lane's
second ECO round (`signoff/rtu_lane_eco.toml`) and the queue's ECO round
(`signoff/rtu_queue_eco.toml`). Both were built again from a clean build folder in the eighth pass,
with every recorded figure unchanged, and the lane, whose bench is the top's, was signed off again
on the tenth pass's RTL. The top was built in the ninth pass from the RTL of ad8b1ab, whose register
port serves no access while its `clk` side sees `csr_rst_n` low, so that the resets keep to the
specification's rules whichever clock starts first
([runs/register_port_resets.rst](runs/register_port_resets.rst)). In the tenth pass it took a second
ECO round, which repairs the paths through the partitions' outputs with room for what their Liberty
views leave out ([runs/pass10.rst](runs/pass10.rst)). After it (`signoff/rtu_top_eco.toml`) every
check that sign-off makes passes but the throughput goal (980 against 1,000 steps per kilocycle per
unit), which is the one item left in [signoff/pending](signoff/pending) for that configuration, and
flat timing across the levels passes in every mode. A whole `signoff run` of that configuration
gives SIGNOFF OPEN with 31 checks passed and the goals open, its record check passing on the
figures below ([runs/pass10.rst](runs/pass10.rst)).

The figures are those of the tenth pass ([runs/pass10.rst](runs/pass10.rst), recorded at d561f5c)
for the top, built from the RTL of ad8b1ab (231ea96 changed a comment alone), and of the eighth
pass's rebuilds for the partitions ([runs/pass8.rst](runs/pass8.rst)), which repeat the lane's
second ECO round of the sixth pass ([runs/pass6.rst](runs/pass6.rst)) and the queue's ECO round of
the fourth pass ([runs/pass4.rst](runs/pass4.rst), RTL frozen at 201f729, with two timing
restructures in the fifth pass, [runs/pass5.rst](runs/pass5.rst)). Where a row names several
levels, its figures and commits are in the order lane, queue, top, then the flat or whole-chip
figure. The commit column gives the commit that recorded the run.
The kit gives the SRAM macros a typical view only, which every corner reads with a further 10%
derate, so every timing figure that touches a macro is an estimate.

| target | measured | run | commit |
|---|---|---|---|
| setup at 937.5 MHz in func and bist, slow corner (SS, 0.63 V, 100 C, 5% OCV, 32 ps uncertainty) | lane +14.2 ps, queue +104.0 ps, top +7.6 ps, flat +7.6 ps | signoff slack, `scripts/flat_timing.tcl` | e06384c, a297af5, d561f5c |
| hold at the slow and fast corners (10 ps uncertainty) | lane +5.7 ps, queue +5.9 ps, top +5.4 ps, flat +3.3 ps at the fast corner | signoff slack, `scripts/flat_timing.tcl` | e06384c, a297af5, d561f5c |
| scan shift at 100 MHz | setup lane +4,572.9 ps, queue +4,573.9 ps, top +5,446.4 ps, flat +5,382.2 ps; the shift simulation passes on all 85 chains (12, 6 and 67) | signoff slack, `scripts/flat_timing.tcl`, `scripts/scan_shift/scan_shift.py` | e06384c, a297af5, d561f5c |
| memory BIST at 937.5 MHz, March C- on all 35 macros, one full run simulated | bist slack as in the first row, bench run `bist` passes a full run, and the seven fault runs pass | signoff bench, `tb/run.sh` | e06384c, d561f5c |
| port budgets 430 ps (shader, triangle unit), 530 ps (AXI4), 4 ns (register port) | top's worst setup by group +43.1 ps (shader inputs), +70.1 ps (triangle unit inputs), +203.4 ps (AXI4 inputs), +87.8 ps (worst output group, the test outputs) | `make views-check`, reference session | d561f5c |
| register port on an asynchronous 100 MHz clock | every crossing passes, the read data held by the handshake also under `rst_n`, no access served while `csr_rst_n` is seen low | signoff crossings | e06384c, a297af5, d561f5c |
| sign-off slew, capacitance and clock limits | no miss at any level (the top's first ECO round splits its three slew pins' net and moves two clock pins off branch nets) | signoff electrical, clocks | e06384c, a297af5, d561f5c |
| utilization 56% in both partitions | lane 56.14%, over the check's 56.0% bound (a miss), queue 55.05% routed | `scripts/check_targets.py` | d561f5c |
| outlines frozen at RTL freeze (157.518 x 102.060, 84.132 x 93.420 and 323.244 x 373.410 um) | unchanged, die areas 16,076.3, 7,859.61 and 120,703 um2 | signoff record (`die_area_um2`) | e06384c, a297af5, d561f5c |
| top channels at most 8 um | the store 7.97 um from the queue, every other at most 8.00 um | `scripts/check_targets.py` | d561f5c |
| SLVT at most 25% of cells | 9.0%, 18.8% and 5.8% routed, 9.3% for the chip | `scripts/check_targets.py` | d561f5c |
| layers M1 to M6 in the partitions, M7 at the top, M8 and M9 for power | signal wires up to M6 and M7 | `scripts/check_targets.py`, signoff routing | d561f5c |
| static IR drop 3% per rail (1.0% in a partition, 2.0% at the top) | VDD and VSS 0.54 and 0.52% (lane), 0.25 and 0.28% (queue), 1.36 and 1.59% (top, partitions' currents included); chip 1.904 and 2.106% | signoff ir, `scripts/check_targets.py` | e06384c, a297af5, d561f5c |
| scan chains of at most 800 flops inside their partition | 12 chains of at most 522, 6 of at most 562 and 13 of at most 645 | `scripts/check_targets.py`, `scripts/scan_shift/scan_shift.py` | d561f5c |
| requeue loop of at most 7 cycles without contention | queue table written in cycle 5 (median 5 over 6,672 exits) | `scripts/check_targets.py` | d561f5c |
| throughput lanes x units / 4 steps per cycle (1,000 per kilocycle for each unit) | 980 committed steps at one unit (a replayed attempt is not a step) | signoff goals, bench run `workload` | d561f5c |
| cells at first synthesis (sign-off limit 1.5 x 44,000, 38,000 and 92,000) | 40,467, 26,739 and 52,070 | `synth_stat.txt`, signoff size | e06384c, a297af5, d561f5c |
| coverage 90% of lines and branches | lane 100/100%, queue 99.1/99.0%, top 99.7/99.5% | signoff coverage | e06384c, a297af5, d561f5c |
| mutants 85%, control mutants 70% | lane 90 and 90%, queue 86.7 and 90%, top 90 and 80% (the tenth pass's RTL and bench, survivors' proofs complete) | signoff mutants | e06384c, a297af5, d561f5c |
| DRC and LVS | every level passes (drc samples windows, and lvs traces metal to the cells' pins because ASAP7 has no LVS deck) | signoff drc, lvs | e06384c, a297af5, d561f5c |

### Closed

- `signoff run` gives SIGNOFF PASS on the lane's ECO round and the queue's, rebuilt in the eighth
  pass with every recorded figure unchanged, and `--release` passed on both in the release run.
- Flat timing passes in every mode (setup +7.6 ps, hold +3.3 ps). The ninth pass's top missed it by
  2.3 ps on the path from lane 3's last scan flop to `scan_out[57]`, which the top's sign-off passed:
  the lane's output buffer drives 38 fF of the lane's own wire to that port, and the lane's Liberty
  view, whose clock-to-output arc is indexed by the load alone, leaves that wire's delay and slew out
  at the top (51.3 ps on that path, measured by the probe in `runs/pass10_probe/`). The top's second
  ECO round repairs the paths through the partitions' outputs with the partitions' cells derated by
  1.17 in place of the SDC's 1.05 (`ECO_PARTITION_DERATE`), which takes that path to +42.9 ps flat
  ([runs/pass10.rst](runs/pass10.rst)).
- The register port under its resets (a14d3f6, ad8b1ab): no access is served in the `clk` side's
  reset or while that side sees `csr_rst_n` low, the acknowledge of an access served before the
  reset stays up until the request drops, and the `csr_clk` side's request falls with its reset
  synchronizer. Both resets may be applied together with the clocks started in either order. The
  bench's `resets` run sweeps `rst_n` over a read and a write, `tests/power_up` starts the top from
  3,400 random states with the first `csr_clk` edge up to 60 ns after `clk` or `clk` up to 100 ns
  after `csr_clk`, and the four-state test runs at eight first `csr_clk` edges up to 60 ns. Each
  failed on the RTL before its mend
  ([runs/register_port_resets.rst](runs/register_port_resets.rst)).
- The top's mutants: the paced round of run stalls holds a fixed stimulus to the RTL's cycle and
  latency figures and catches two timing-only survivors ([tb/README.rst](tb/README.rst)). On the
  RTL and bench of the tenth pass the check gives 27 of 30 and 16 of 20 control mutants.
- The top's slew, hold and clock-pin misses before its ECO rounds are repaired by the rounds (wire
  splits, 31 hold buffers and two clock pins moved off branch nets).
- The hand-off views were written again on the tenth pass, and `make views-check` times them
  ([runs/views.rst](runs/views.rst), section Tenth pass).
- The scan shift passes on every chain of the final netlists.
- `scripts/check_floorplan.py` passes on the routed top ([runs/pass10.rst](runs/pass10.rst)).
- The top's route after clock tree synthesis overflowed at the floorplan's 17% layer adjustment in
  the ninth pass and routes at 11% (`GRT_LAYER_ADJUSTMENT`), and the ECO round's script now moves
  clock pins off branch nets and gives its split nets guides ([runs/pass9.rst](runs/pass9.rst)).
- CI passed in 835 s on cce5d98, and `.ci/run` in a clean clone of 89dcbe3 with an empty HOME and
  the machine's environment passed in 750 s.

### Open

Each miss stands in [signoff/pending](signoff/pending) with its figure and cause, and the open
bench items are in [tb/README.rst](tb/README.rst).

- Throughput of 980 against 1,000. Two RTL attempts at the idle causes broke the window's queue
  condition. A third removed every replay and reached 999, but adds about 2,650 cells to a lane
  whose outline is frozen at 56% and doubles run hitstorm's cycles, and was not adopted
  ([runs/throughput_attempt3.rst](runs/throughput_attempt3.rst)).
- The lane's routed utilization is 56.14%, over the 56.0% that `scripts/check_targets.py` and
  `scripts/check_floorplan.py` allow, because its hold repair may use only `BUFx2`. Allowing the
  kit's delay cells gave 55.17% at global route in a trial, which was not adopted
  ([runs/lane_hold_cells.rst](runs/lane_hold_cells.rst)). Every other target of that script passes.
- `--release` was not run on the top (it cannot pass with the throughput goal open).
- The release run (`make signoff` from a clean checkout) has not been completed: the one started
  in the thirteenth session stopped before the top's ECO configuration and the own checks, and its
  builds were not kept ([runs/release.rst](runs/release.rst)). It now includes the top's second
  ECO round.
- The partitions' views still read the paths through their outputs optimistic where a partition's
  own output wire is long: after the second round the top's sign-off reads lane 3's `scan_out[2]`
  path 44.4 ps better than flat timing does, and every output of lane 1 13.0 ps or more better, a
  difference that was not traced. The top's sign-off alone therefore does not bound these paths;
  flat timing does. The lane's long output wires were not shortened, since that needs a new lane
  layout and sign-off.
- The top's static drop is 1.36 and 1.59%, with the worst point at `u_lane2`, within the top's
  2.0% but twice the sixth pass's figure, and the cause of that rise was not traced.

## Using it

The project needs these tools on PATH: `signoff` (the machine's sign-off command, which judges every
level), OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, OpenROAD, OpenSTA (`sta`),
Yosys with `read_slang`, Verilator 5, Icarus Verilog, Python 3 with pytest and numpy, and KLayout's
Python module in `$PYTHON_EXE` for the layout pictures.

| command | what it does |
|---|---|
| `make ci` | the test command that CI runs: sign-off lock, design, bench and coverage of every level, the top's mutants, unit benches, model tests, the four-state reset test at eight first `csr_clk` edges, the power-up reset bench, the lane through placement with its checks, early sign-off of every level |
| `tb/run.sh`, `tb/queue/run.sh` | build the top-level or the queue partition's testbench and run all its runs |
| `make place-rtu_lane` (also `rtu_queue`) | the flow through placement, results under `build/LEVEL/` |
| `make final-rtu_lane` (also `rtu_queue`, `rtu_top`) | the flow to GDS, for the top after it writes the partitions' views from their routed databases |
| `make signoff` | the release run: every level to GDS, a full `signoff run` on each, an ECO round on each level with its own run, then the own checks below (hours). The partitions run side by side and the top after them; each finished step leaves a stamp with its seconds and verdict in `build/release/`, so a stopped run goes on from the first unfinished step (`make release-summary` lists them, `make release-clean` forgets them) |
| `make flat-timing scan-shift check-targets` | the project's own checks of the routed levels: flat timing across the hierarchy, a scan shift through every chain, and the targets that `signoff` does not measure |
| `make own-check-cases` | runs those checks on inputs made to fail and expects each to fail |
| `make views` | the hand-off views of every level (GDS, LEF, Liberty at three corners, netlists, SPEF, SDC of every mode) under `build/views`, listed, failing on a missing or empty one (`flow/views.mk`, [doc/integration.rst](doc/integration.rst)). `make views-check` times the top's slow view at its ports. |
| `make -f flow/flow.mk eco-rtu_lane` (also `rtu_queue`, `rtu_top`) | a scripted ECO round on the routed level (slew, setup and hold repair, nets split where the extracted slew misses a limit, clock pins moved off slow leaf wires) into the variant `eco`, judged by `signoff/LEVEL_eco.toml`; the lane and the top take a second round on sign-off's extraction of the first (`ECO_ROUNDS_LEVEL`), the top's with the partitions' cells derated by 1.17 (`ECO_ROUND2_PARTITION_DERATE_LEVEL`) |
| `make -f flow/flow.mk clock-report-LEVEL` | clock insertion delay and skew of a routed level, one corner a session (`CLOCK_REPORT_VARIANT`, default eco) |
| `python3 -m model.scene` | regenerates the test scenes in `tests/cases/` |

`build/` may be a link to a cache folder, and every result in it is rebuilt by `make`. The full
`signoff run` of the top held 43.5 GB at 4 jobs (96.5 minutes, sixth pass) and 45.0 GB at 3 jobs
(126 minutes, seventh pass, with the views and flat timing beside it for part of the run), and the
release run's base run of the top reached 46.5 GB of its own at 3 jobs, with the machine at 47.2 of
its 48 GB and no swap. The lane's took 13.2 GB at 4 jobs (20.6 minutes). So `make signoff` runs the
top at 2 jobs (`SIGNOFF_JOBS_LEVEL`), and nothing else should run beside it on a 48 GB machine. In
the eighth pass the top's checks without the mutant check took 31 minutes at 5 jobs, and the machine
peaked at 42.1 GB with drc, flat timing and a layout picture beside them. In the tenth pass the
top's mutant check (two Yosys processes of 11.5 and 12.8 GiB) beside the top's ECO round (21.7 GiB
in its detailed route) ran the machine out of memory, and the kernel killed the round: run the
mutant check beside no route of the top. The tenth pass's whole run of the top at 3 jobs, with
nothing beside it, took 115 minutes and peaked at 46.5 GB used on the machine. The top's drc takes about
one minute per window and core, so give it 8 or more jobs. Note that `make -n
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
