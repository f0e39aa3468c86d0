# Bowsaw-RTU

Bowsaw-RTU is the treelet-queued ray traversal unit of a GPU ray-tracing core, one per streaming
multiprocessor. The shader launches rays into it; it walks a bounding volume hierarchy cut into
treelets of 64 nodes, queues rays by the treelet that they must visit next, hands full queues to
four lanes that load the treelet over AXI4 and run reduced-precision, conservatively rounded box
tests, sends leaves to the triangle unit and returns the closest hit of each ray. It is built in
ASAP7 at 937.5 MHz in three levels: `rtu_top` with its ray store, four instances of `rtu_lane`
and one `rtu_queue`, with 35 SRAM macros, memory BIST and scan.

![rtu_top routed, cells and macros](runs/rtu_top_final_pass3.png)

The specification is [doc/specification.rst](doc/specification.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the design review table is
[doc/design_review.rst](doc/design_review.rst), and the BIST and scan timing summary is
[doc/test_timing.rst](doc/test_timing.rst). Run records are in [runs/](runs/).

## Status

This is the third pass. The RTL is frozen at commit b576e7d, and the partitions are built at the
outlines that the specification fixes from the first pass (Sizes and margins). Nothing is signed
off but the queue partition after its ECO round: `signoff run signoff/rtu_queue_eco.toml` gives
SIGNOFF PASS (runs/pass3.rst).

- `rtu_queue` and `rtu_lane` are routed to GDS at 55.9% and 55.8% utilization, and full `signoff
  run`s of this pass gave the same figures as the second (runs/partitions_pass2.rst,
  runs/pass3.rst). The queue's routed build misses only 12 slew pins, which its ECO round clears
  (SIGNOFF PASS); its own bench at its ports (tb/queue) passes the mutant bars. The lane misses
  setup by 20.4 ps on one path, IR drop by 0.04 points and 26 slew pins. Its ECO round (signoff/rtu_lane_eco.toml) leaves -1.3 ps on one endpoint and 2 slew
  pins; the IR drop needs the register-file straps studied in runs/pass3.rst.
- `rtu_top` is routed to GDS on the 323.244 x 437.130 um die. A buffer halfway along each long
  partition clock wire brought the lanes' clock pins within 28 ps of each other and cut the hold
  buffers from 2,545 to 1,295, and moving the band buffers that drove across a lane cleared the
  global route (0 overflow). Its first full `signoff run` passes bench, coverage, mutants, gate
  simulation, equivalence, power and IR drop (1.39%), and misses slack (setup -258.2 ps, hold
  -22.5 ps), slew (421 pins), routing, LVS and DRC (M7 markers at the die edge, cleared for routing
  and LVS by the strap trim before the fill, not yet rebuilt), and the structure, crossing and
  constraint lists. No ECO round has run on the top yet. Scan shift passes through all chains,
  flat timing shows the top's misses, and every target that `signoff` does not measure passes but
  one channel of 9.97 um (runs/pass3.rst).

Figures come from the runs of this commit's RTL (frozen at b576e7d) and flow files; the partitions'
flow files are those of commit 51c4845, the top's routed database comes from the flow files of
commit 68cb275 (whose strap trim ran too late to take effect), and its trim check from this commit's. Slow-corner figures
that touch the SRAMs are estimates, since the macros have only a typical view.

| target (specification) | measured | where from |
|---|---|---|
| clock 937.5 MHz (1.0667 ns), slow corner, 5% OCV, 32 ps setup uncertainty | routed, signoff: queue setup +115.2 ps; lane -20.4 ps (6 endpoints of one path), -1.3 ps after its ECO round; top routed: -258.2 ps setup, -22.5 ps hold, no ECO round yet | runs/partitions_pass2.rst, runs/pass3.rst |
| hold at every corner | queue +7.0 ps, lane +1.3 ps (+6.4 ps after its ECO round) at the fast corner | runs/partitions_pass2.rst, runs/pass3.rst |
| throughput: 1,000 ray-node steps per kilocycle per unit | 1,495 per kilocycle at 2 units, 748 per unit (missed) | bench run test=workload |
| size: top own logic at most 36,000 cells | 42,999 (missed); lane 65,013 and queue 27,560 placed cells routed | signoff size, runs/partitions_pass2.rst |
| utilization 56% in both partitions | 55.8% (lane) and 55.9% (queue) routed | runs/partitions_pass2.rst |
| SLVT at most 25% of cells | lane 8.9%, queue 18.4%, top 5.6% at placement | place reviews of the second pass |
| scan chains of at most 800 flops, inside their partition | lane 12 of 710, queue 6 of 561, top 13; scan shift simulated through all 85 chains of the routed levels of the third pass | scripts/scan_shift, runs/pass3.rst |
| static IR drop 3% per rail (0.5% partition) | lane 0.54% (missed), queue 0.28%, top 1.39%; top plus lane 1.76% (VDD) and 1.90% (VSS) | signoff ir, scripts/check_targets.py |
| coverage 90% of lines and branches | lane 100/100, queue 99.1/98.5, top 99.5/99.2 | signoff coverage |
| mutants 85% and 70% control | top 86.7% and 70% (top bench of commit 22e7fa0); lane 86.7% and 95%; queue 86.7% and 90% with its own bench | signoff mutants |
| DRC and LVS | lane and queue clean (no ASAP7 LVS deck: metal traced to pins); top 11 DRC markers and one short at the die edge's M7 pins | signoff drc, lvs |
| layers: partitions M1-M6, top M7, M8-M9 power | partitions: no net above M6 (signoff routing); top signals up to M7, M7 alone over the partitions | signoff routing, scripts/check_targets.py |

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
| `make -f flow/flow.mk eco-rtu_lane` (also `rtu_queue`) | a scripted ECO round on the routed partition (slew, setup and hold repair with incremental routing) into the variant `eco`, judged by `signoff/LEVEL_eco.toml`; on the lane of this pass it took setup from -20.4 to -1.3 ps, hold from +1.3 to +6.4 ps and the slew misses from 26 to 2 |
| `make own-check-cases` | the failing inputs of those checks |
| `python3 -m model.scene` | regenerates the test scenes in `tests/cases/` |

`build/` may be a link to a cache folder; every result in it is rebuilt by `make`.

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
