# Bowsaw-RTU top level after its ECO round

include = ["signoff/rtu_top.limits.toml", "signoff/rtu_top_power.toml", "signoff/rtu_top_checks.toml"]
design = "design.json"

# the flow's results; -D NAME=FOLDER judges another build
[vars]
results = "build/rtu_top/results/asap7/rtu_top/eco"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

# The ECO round may resize cells and add buffers, and keeps every port, pin and the outline.
[frozen]
start = "build/rtu_top/results/asap7/rtu_top/base/6_final.odb"
keep = ["ports", "logic", "pins", "pin_order", "outline"]
