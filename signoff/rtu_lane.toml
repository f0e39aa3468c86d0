# Bowsaw-RTU lane partition

include = ["signoff/rtu_lane.limits.toml", "signoff/rtu_lane_checks.toml"]
design = "designs/rtu_lane.json"

# the flow's results; -D results=FOLDER judges another build
[vars]
results = "build/rtu_lane/results/asap7/rtu_lane/base"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"
