# Bowsaw-RTU

Bowsaw-RTU is the treelet-queued ray traversal unit of a GPU ray-tracing core, one per streaming
multiprocessor. The shader launches rays into it; it walks a bounding volume hierarchy cut into
treelets of 64 nodes, queues rays by the treelet that they must visit next, hands full queues to
four lanes that load the treelet over AXI4 and run reduced-precision, conservatively rounded box
tests, sends leaves to the triangle unit and returns the closest hit of each ray. It is built in
ASAP7 at 937.5 MHz in three levels: `rtu_top` with its ray store, four instances of `rtu_lane`
and one `rtu_queue`, with 35 SRAM macros, memory BIST and scan.

![rtu_lane placed](runs/rtu_lane_place.png)

The specification is [doc/specification.rst](doc/specification.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and the design review table is
[doc/design_review.rst](doc/design_review.rst). Run records are in [runs/](runs/).

## Status

This is the trial netlist: full-size RTL of every level, its testbench, constraints by mode and the
flow through placement. Nothing is signed off. No level has been through clock tree synthesis,
routing or a full `signoff run` yet, and the RTL is not frozen.

| target (specification) | measured | where from |
|---|---|---|
| clock 937.5 MHz (1.0667 ns), slow corner, 5% OCV, 32 ps setup uncertainty | placed, ideal clocks, func mode: lane WNS +13.7 ps, queue +156.9 ps; top placed at -301.5 ps (func) with 423 trial-route overflows, which needs another pipeline stage in the leaf count and lane-port acceptance | runs/place_f76bac1.rst (commit f76bac1), estimate |
| placement goal: within 5% of the period (WNS no worse than -53 ps) | met by lane and queue in func, bist and shift; missed by the top | runs/place_f76bac1.rst, runs/runs.rst |
| throughput: lanes x units / 4 = 2 ray-node steps per cycle (1,000 per kilocycle per unit) | 1,660 per kilocycle at 2 units, 830 per unit (missed) | bench run test=workload at commit 3c547b8 |
| size: lane 22,000, queue 19,000, top 12,000 own cells (about 119,000 in total) | placed lane 59,649, queue 26,492; top own logic 42,576 synthesized, buffers aside (over the size bar of 36,000) | runs/place_f76bac1.rst, `make synth-rtu_top` |
| utilization 56% in both partitions | outlines sized for 56% after routing; 47.4% (lane) and 46.8% (queue) at placement | runs/outlines.rst |
| SLVT at most 25% of cells | lane 8.0%, queue 21.7% at placement | runs/place_f76bac1.rst |
| scan chains of at most 800 flops, inside their partition | lane 12 chains of 709 to 710, queue 6 of 543 | build/LEVEL/scan_chains.txt of the f76bac1 runs |
| March C- over all 35 macros, per-macro pass/fail | full run simulated, all 35 bits pass; a faulty node-buffer model shows its bits | bench runs test=bist and bist_fault_tb |
| static IR drop 3% per rail (2.5% top, 0.5% partition) | not measured yet | |
| layers: partitions M1-M6, top M7, M8-M9 power | set in the flow configurations; not checked on a routed database yet | flow/*/config.mk |
| top channels at most 8 um | top floorplan placed with the plan's channels; not yet checked by script | runs/rtu_top_views.rst |


Open items stand in [signoff/pending](signoff/pending) and [tb/pending](tb/pending), each with its
figure and reason.

## Using it

The project needs these tools on PATH: `signoff` (the sign-off command of the machine, which judges
every level), OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, OpenROAD, Yosys with
`read_slang`, Verilator 5, Icarus Verilog and Python 3 with pytest and numpy.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off lock, design and bench of every level, unit benches, model tests, the lane through placement with its checks, early sign-off of every level |
| `tb/run.sh` | builds the top-level testbench and runs all its runs |
| `make place-rtu_lane` (also `rtu_queue`, `rtu_top`) | the flow through placement, results under `build/LEVEL/` |
| `make signoff` | every level to GDS and a full `signoff run` on each (hours; not run yet) |
| `python3 -m model.scene` | regenerates the test scenes in `tests/cases/` |

`build/` may be a link to a cache folder; every result in it is rebuilt by `make`.

## Layout

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rtu_pkg.sv` holds the shared formats |
| `sram/` | the project's simulation models of the six macro types, and a faulty one for the BIST fault bench |
| `tb/` | the top-level self-checking testbench |
| `model/` | Python reference model (box test, traversal) and the scene generator |
| `tests/` | unit benches of the lane, queue, top and memories, model tests, generated scenes in `tests/cases/` |
| `constraints/` | SDC by level and mode (func, shift, bist) and the flow's SDC |
| `flow/` | ORFS configurations and the project's floorplan, pin, power-grid, scan and report scripts |
| `signoff/` | sign-off configurations; the `*.limits.toml` files are locked copies of the specification's limits |
| `scripts/` | the project's own checks of the placed design |
| `runs/` | run table and records |
