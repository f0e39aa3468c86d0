# Bowsaw-RTU queue partition

include = "signoff/rtu_queue.limits.toml"
design = "designs/rtu_queue.json"

# the flow's results; -D results=FOLDER judges another build
[vars]
results = "build/rtu_queue/results/asap7/rtu_queue/base"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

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

# port budgets, as a share of the core clock period
[[timing.port]]
name = ["*"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# SRAMs with the project's own simulation models
[[macro]]
name = "fakeram7_256x32"
model = ["sram/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sram/fakeregfile_128x64.sv"]

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps flops for scan flops after the floorplan and stitches the chains after global placement"

[power]
workload = "test=workload,scene=workload,rays=2048"
