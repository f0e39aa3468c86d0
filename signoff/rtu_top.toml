# Bowsaw-RTU top level

include = ["signoff/rtu_top.limits.toml", "signoff/rtu_top_power.toml"]
design = "design.json"

# the flow's results; -D NAME=FOLDER judges another build
[vars]
results = "build/rtu_top/results/asap7/rtu_top/base"
lane = "build/rtu_lane/results/asap7/rtu_lane/base"
queue = "build/rtu_queue/results/asap7/rtu_queue/base"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/rtu_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rtu_top/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/rtu_top/bist.sdc"]

# port budgets beyond the locked ones: test pins in every mode, and the functional ports in scan shift
[[timing.port]]
name = ["scan_*", "mbist_*"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["launch_*", "finish_*", "leaf_*", "hit_*"]
modes = ["shift"]
input_ns = [0.0, 0.430]
output_ns = [0.0, 0.430]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["axi*"]
modes = ["shift"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["csr_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# hardened partitions, with the views of their own builds
[[macro]]
name = "rtu_lane"
lef = "$lane/rtu_lane.lef"
gds = "$lane/6_final.gds"
lib = { slow = "$lane/rtu_lane_slow.lib", typical = "$lane/rtu_lane_typ.lib", fast = "$lane/rtu_lane_fast.lib" }

[[macro]]
name = "rtu_queue"
lef = "$queue/rtu_queue.lef"
gds = "$queue/6_final.gds"
lib = { slow = "$queue/rtu_queue_slow.lib", typical = "$queue/rtu_queue_typ.lib", fast = "$queue/rtu_queue_fast.lib" }

# SRAMs of every level, with the project's own simulation models
[[macro]]
name = "fakeram7_256x256"
model = ["sram/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["sram/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["sram/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sram/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["sram/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sram/fakeregfile_64x64.sv"]

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps flops for scan flops after the floorplan and stitches the chains after global placement"

# Crossing sources are named with a trailing *, which covers every bit and the suffix that synthesis gives a register.

# crossings in scan shift
[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_n", "csr_rst_n", "u_csr_port.cross_request*", "u_registers.cross_acknowledge*", "u_csr_port.cross_write*", "u_csr_port.cross_address*", "u_csr_port.cross_wdata*", "u_registers.cross_rdata*"]
reason = "in shift every second stage and capture register takes its scan input, and each chain stays on one clock, so nothing crosses as data"

# resets
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n", "csr_rst_n"]
reason = "outside pins, each sampled by a two-flop synchronizer of its own clock"

[[crossing]]
scheme = "reset"
modes = ["bist"]
from = ["rst_n", "csr_rst_n"]
reason = "outside pins, each sampled by a two-flop synchronizer of its own clock; BIST holds scan_en low, so the synchronizers are as in func"

[[crossing]]
scheme = "reset"
modes = ["func", "bist"]
from = ["rst_core", "rst_lane[0]"]
reason = "the clk side's registered reset, watched in csr_clk through the two-flop synchronizer u_csr_port.u_reset_sync; synthesis merges rst_core with the equal rst_lane registers"

# fixed AXI4 read fields of the lanes
[[crossing]]
scheme = "static"
from = ["u_lane*.axi_araddr", "u_lane*.axi_arlen", "u_lane*.axi_arsize", "u_lane*.axi_arburst", "u_lane*.axi_arid"]
to = ["axi*_araddr", "axi*_arlen", "axi*_arsize", "axi*_arburst", "axi*_arid"]
reason = "tied inside each lane: every read is one 64-beat INCR burst of 32-byte beats with ID 0 at a 2 KB treelet boundary, so these bits never change"

# register port handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_csr_port.cross_request*"]
reason = "the request of the four-phase handshake, from csr_clk into clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_registers.cross_acknowledge*"]
reason = "the acknowledge of the four-phase handshake, from clk into csr_clk"

[[crossing]]
scheme = "qualified"
from = ["u_csr_port.cross_write*", "u_csr_port.cross_address*", "u_csr_port.cross_wdata*"]
reason = "held from before the request rises until the acknowledge is seen, and used in clk only while the synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_registers.cross_rdata*"]
reason = "held from before the acknowledge rises until the next request, and captured in csr_clk only when the synchronized acknowledge is seen"


# coverage exclusions
[[coverage.exclude]]
module = "rtu_lane_loader"
text = ["default: begin"]
reason = "the load state register holds one of its three named codes from reset on, so no input leads to the fourth code"

[[coverage.exclude]]
module = "rtu_queue_grant"
text = ["check_limit <= (lane_free > BATCH_MAX)"]
reason = "a lane requests work with 32 to 64 free slots, so the limit of 64 never cuts its request"


# The bump feed points are generated by flow/scripts/bumps.tcl at the floorplan (rtu_top_power.toml,
# a copy of build/rtu_top/power_sources.toml), and each run compares the copy with the one built.
[[rebuilt]]
committed = "signoff/rtu_top_power.toml"
built = "build/rtu_top/power_sources.toml"
