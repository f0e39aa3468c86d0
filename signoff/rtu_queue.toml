# Bowsaw-RTU queue partition

include = ["signoff/rtu_queue.limits.toml", "signoff/rtu_queue_checks.toml"]
design = "designs/rtu_queue.json"

# the flow's results; -D results=FOLDER judges another build
[vars]
results = "build/rtu_queue/results/asap7/rtu_queue/base"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"
