# Bowsaw-RTU top level: the checks of every build of the top, included by rtu_top.toml and
# rtu_top_eco.toml

# the partitions' builds: their ECO rounds' results
[vars]
lane = "build/rtu_lane/results/asap7/rtu_lane/eco"
queue = "build/rtu_queue/results/asap7/rtu_queue/eco"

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
from = ["rst_n", "csr_rst_n", "u_csr_port.cross_request*", "u_registers.cross_acknowledge*"]
reason = "in shift every second stage and capture register takes its scan input, and each chain stays on one clock, so nothing crosses as data"

# scan inputs into the partitions' chains in func and bist
[[crossing]]
scheme = "static"
modes = ["func", "bist"]
from = ["scan_in"]
to = ["u_lane*.scan_in", "u_queue.scan_in"]
reason = "scan_en is held low in func and bist, so every scan flop takes its functional input and the partitions' first chain stages never capture scan_in; the SDC makes scan_in's setup a false path in these modes (runs/pass5_scan_exception.rst), and the bench fails any cycle with scan_en high"

# resets
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n", "csr_rst_n"]
reason = "outside pins, each sampled by a two-flop synchronizer of its own clock, and csr_rst_n by one on clk as well, which only stops the register block from serving an access"

[[crossing]]
scheme = "reset"
modes = ["bist"]
from = ["rst_n", "csr_rst_n"]
reason = "outside pins, each sampled by a two-flop synchronizer of its own clock, and csr_rst_n by one on clk as well; BIST holds scan_en low, so the synchronizers are as in func"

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
reason = "loaded only when an access is served, which needs the acknowledge low and the clk side out of reset; the acknowledge stays high, also through a clk reset, until the request drops, and csr_clk captures the data only when the synchronized acknowledge is seen, before it drops the request"


# constant outputs and unread inputs of the final netlist
[[allow]]
what = "constant_output"
names = ["axi0_araddr[0]", "axi0_araddr[1]", "axi0_araddr[2]", "axi0_araddr[3]", "axi0_araddr[4]",
  "axi0_araddr[5]", "axi0_araddr[6]", "axi0_araddr[7]", "axi0_araddr[8]", "axi0_araddr[9]",
  "axi0_araddr[10]", "axi1_araddr[0]", "axi1_araddr[1]", "axi1_araddr[2]", "axi1_araddr[3]",
  "axi1_araddr[4]", "axi1_araddr[5]", "axi1_araddr[6]", "axi1_araddr[7]", "axi1_araddr[8]",
  "axi1_araddr[9]", "axi1_araddr[10]", "axi2_araddr[0]", "axi2_araddr[1]", "axi2_araddr[2]",
  "axi2_araddr[3]", "axi2_araddr[4]", "axi2_araddr[5]", "axi2_araddr[6]", "axi2_araddr[7]",
  "axi2_araddr[8]", "axi2_araddr[9]", "axi2_araddr[10]", "axi3_araddr[0]", "axi3_araddr[1]",
  "axi3_araddr[2]", "axi3_araddr[3]", "axi3_araddr[4]", "axi3_araddr[5]", "axi3_araddr[6]",
  "axi3_araddr[7]", "axi3_araddr[8]", "axi3_araddr[9]", "axi3_araddr[10]", "axi0_arlen",
  "axi0_arsize", "axi0_arburst", "axi0_arid", "axi1_arlen", "axi1_arsize", "axi1_arburst",
  "axi1_arid", "axi2_arlen", "axi2_arsize", "axi2_arburst", "axi2_arid", "axi3_arlen",
  "axi3_arsize", "axi3_arburst", "axi3_arid"]
reason = "fixed AXI4 read fields, driven by the top itself: every read is one 64-beat INCR burst (arlen 63, arburst INCR) of 32-byte beats (arsize 5) with ID 0 at a 2 KB treelet boundary (araddr[10:0] zero), doc/interface.rst"

[[allow]]
what = "constant_output"
names = ["finish_data[9]", "finish_data[10]", "finish_data[11]", "finish_data[12]",
  "finish_data[13]", "leaf_data[271]", "leaf_data[272]", "leaf_data[273]", "leaf_data[274]",
  "leaf_data[275]", "leaf_data[276]", "leaf_data[277]", "leaf_data[278]", "leaf_data[279]",
  "leaf_data[280]", "leaf_data[281]", "leaf_data[282]", "leaf_data[283]", "leaf_data[284]",
  "leaf_data[285]", "leaf_data[286]", "leaf_data[287]", "leaf_data[297]", "leaf_data[298]",
  "leaf_data[299]", "leaf_data[300]", "leaf_data[301]", "leaf_data[302]", "leaf_data[303]",
  "leaf_data[304]", "leaf_data[305]", "leaf_data[306]", "leaf_data[307]", "leaf_data[308]",
  "leaf_data[309]", "leaf_data[310]", "leaf_data[311]", "leaf_data[312]", "leaf_data[313]",
  "leaf_data[314]", "leaf_data[315]", "leaf_data[316]", "leaf_data[317]", "leaf_data[318]",
  "leaf_data[319]"]
reason = "reserved bits that doc/interface.rst gives as zero: finish_data[13:9], the 17 upper bits of the leaf reference (leaf_data[287:271]) and leaf_data[319:297]"

[[allow]]
what = "unread_input"
names = ["csr_wdata[8]", "csr_wdata[9]", "csr_wdata[10]"]
reason = "no register has a writable bit 8, 9 or 10: the writable fields are 0x04 [31:11], 0x08 [7:0] and single bits at 0x10, 0x20 and 0x28 (doc/interface.rst)"

[[allow]]
what = "unread_input"
names = ["hit_data[10]", "hit_data[11]", "hit_data[12]", "hit_data[13]", "hit_data[14]", "hit_data[15]"]
reason = "hit_data[15:10] is zero by doc/interface.rst and is not read"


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
