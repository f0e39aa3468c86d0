# Bowsaw-RTU top level

include = ["signoff/rtu_top.limits.toml", "signoff/rtu_top_power.toml", "signoff/rtu_top_checks.toml"]
design = "design.json"

# the flow's results; -D NAME=FOLDER judges another build
[vars]
results = "build/rtu_top/results/asap7/rtu_top/base"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"
