# Bowsaw-RTU queue partition checks, shared by its routed build and its ECO round

# modes
[[mode]]
name = "func"
sdc = ["constraints/rtu_queue/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rtu_queue/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/rtu_queue/bist.sdc"]

# port budgets of the specification, (T + W) / 2 for the top-level wire delay W
# The first entry is a floor below every port's budget in any mode.
[[timing.port]]
name = ["*"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["append*", "disp_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.559]
output_ns = [0.0, 0.559]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["launch_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.544]
output_ns = [0.0, 0.544]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["request*", "grant*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.575]
output_ns = [0.0, 0.575]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["mbist_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.542]
output_ns = [0.0, 0.542]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 5.03]
output_ns = [0.0, 5.03]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# SRAMs with the project's own simulation models: this partition's, then the rest of the bench's
[[macro]]
name = "fakeram7_256x32"
model = ["sram/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sram/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_256x256"
model = ["sram/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["sram/fakeram_256x128.sv"]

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

# coverage exclusions
[[coverage.exclude]]
module = "rtu_queue_grant"
text = ["check_limit <= (lane_free > BATCH_MAX)"]
reason = "a lane requests work with 32 to 64 free slots, so the limit of 64 never cuts its request"
