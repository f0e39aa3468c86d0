# Bowsaw-RTU lane partition

include = "signoff/rtu_lane.limits.toml"
design = "designs/rtu_lane.json"

# the flow's results; -D results=FOLDER judges another build
[vars]
results = "build/rtu_lane/results/asap7/rtu_lane/base"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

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

# port budgets, as a share of the core clock period
[[timing.port]]
name = ["*"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["axi_*"]
input_pct = [0, 60]
output_pct = [0, 60]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# SRAMs with the project's own simulation models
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

[power]
workload = "test=workload,scene=workload,rays=2048"
