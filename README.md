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

FIGURES_TABLE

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
