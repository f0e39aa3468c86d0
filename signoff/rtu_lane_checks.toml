# Bowsaw-RTU lane partition checks, shared by its routed build and its ECO round

# modes
[[mode]]
name = "func"
sdc = ["constraints/rtu_lane/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rtu_lane/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/rtu_lane/bist.sdc"]

# port budgets of the specification, (T + W) / 2 for the top-level wire delay W
# The first entry is a floor below every port's budget in any mode.
[[timing.port]]
name = ["*"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["ray_*", "exit_*", "leaf_*", "done_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["request_*", "grant_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.575]
output_ns = [0.0, 0.575]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["cfg_treelet_base*", "mbist_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.593]
output_ns = [0.0, 0.593]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["axi_*"]
input_ns = [0.0, 0.545]
output_ns = [0.0, 0.545]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 5.09]
output_ns = [0.0, 5.09]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# SRAMs with the project's own simulation models: this partition's, then the rest of the bench's
[[macro]]
name = "fakeram7_64x256"
model = ["sram/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sram/fakeregfile_64x64.sv"]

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

# AXI4 fields that the treelet loader never varies
[[allow]]
what = "constant_output"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]",
  "axi_araddr[5]", "axi_araddr[6]", "axi_araddr[7]", "axi_araddr[8]", "axi_araddr[9]",
  "axi_araddr[10]", "axi_arlen", "axi_arsize", "axi_arburst", "axi_arid"]
reason = "every read is one 64-beat INCR burst of 32-byte beats with ID 0 at a 2 KB treelet boundary"

[[allow]]
what = "unread_input"
names = ["axi_rid", "axi_rlast", "axi_rresp[0]"]
reason = "one burst is outstanding, so the ID and the last beat carry nothing that the beat count does not, and both error responses have rresp[1] set"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps flops for scan flops after the floorplan and stitches the chains after global placement"

# coverage exclusions
[[coverage.exclude]]
module = "rtu_lane_loader"
text = ["default: begin"]
reason = "the load state register holds one of its three named codes from reset on, so no input leads to the fourth code"
