# Bowsaw-RTU lane partition after its ECO round

include = ["signoff/rtu_lane.limits.toml", "signoff/rtu_lane_checks.toml"]
design = "designs/rtu_lane.json"

# the flow's results; -D results=FOLDER judges another build
[vars]
results = "build/rtu_lane/results/asap7/rtu_lane/eco"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

# The ECO round may resize cells and add buffers, and keeps every port, pin and the outline.
[frozen]
start = "build/rtu_lane/results/asap7/rtu_lane/base/6_final.odb"
keep = ["ports", "logic", "pins", "pin_order", "outline"]
