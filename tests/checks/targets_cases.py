#!/usr/bin/env python3
"""Bad inputs for check_targets.py, written from clean database dumps."""

import copy
import json
import os
import sys


def write(path, data):
    with open(path, "w") as stream:
        json.dump(data, stream)


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def ir_report(drops):
    items = [{"name": f"drop/{net}", "status": "pass", "text": f"{value} % (at most 5), 1 mV at x (0, 0)"}
             for net, value in drops.items()]
    return {"checks": {"ir": {"status": "pass", "items": items}}}


def main():
    source, out = sys.argv[1], sys.argv[2]
    os.makedirs(out, exist_ok=True)
    clean = {level: json.load(open(os.path.join(source, f"{level}.json"))) for level in ("rtu_lane", "rtu_queue", "rtu_top")}

    # routed stand-ins: 55.5% utilization, wires on the planned layers and the planned supplies
    routed = copy.deepcopy(clean)
    for level in ("rtu_lane", "rtu_queue"):
        data = routed[level]
        free = area(data["core"]) - sum(area(macro["box"]) for macro in data["macros"])
        data["cell_area"] = 0.555 * free - data["tap_area"]
        routed[level]["signal_layers"] = {"M2": 100.0, "M6": 10.0}
        routed[level]["supply_layers"] = {"VDD": ["M1", "M2", "M5", "M6"], "VSS": ["M1", "M2", "M5", "M6"]}
    routed["rtu_top"]["signal_layers"] = {"M2": 100.0, "M7": 50.0}
    routed["rtu_top"]["over_partitions"] = {"M7": 40.0}
    routed["rtu_top"]["supply_layers"] = {"VDD": ["M1", "M6", "M7", "M8", "M9"], "VSS": ["M1", "M6", "M7", "M8", "M9"]}
    os.makedirs(os.path.join(out, "routed"), exist_ok=True)
    for level, data in routed.items():
        write(os.path.join(out, "routed", f"{level}.json"), data)

    def case(name, level, change):
        folder = os.path.join(out, name)
        os.makedirs(folder, exist_ok=True)
        for other, data in routed.items():
            data = copy.deepcopy(data)
            if other == level:
                change(data)
            write(os.path.join(folder, f"{other}.json"), data)

    # a: lane cells grown past 56% of the free core
    def grow(data):
        data["cell_area"] *= 1.3
    case("utilization", "rtu_lane", grow)

    # b: lane 1 moved 5 um east, so the channel between the northern lanes widens
    def widen(data):
        for macro in data["macros"]:
            if macro["name"] == "u_lane1":
                macro["box"][0] += 5.0
                macro["box"][2] += 5.0
    case("channel", "rtu_top", widen)

    # c: a third of the queue's cells on SLVT
    def slvt(data):
        cells = sum(data["vt"].values())
        data["vt"] = {"R": cells - cells // 3, "SL": cells // 3}
    case("slvt", "rtu_queue", slvt)

    # f: one lane chain of 801 flops
    def long_chain(data):
        data["chains"][0]["flops"] = 801
    case("chain_length", "rtu_lane", long_chain)

    # f: a top chain that enters a partition after its own flops
    def crossing(data):
        data["chains"][0]["problem"] = "the chain enters u_lane0 after 12 own flops or another partition"
    case("chain_crossing", "rtu_top", crossing)

    # g: a top signal on M5 over a partition, and a partition whose supplies stop at M5
    def low_wire(data):
        data["over_partitions"]["M5"] = 3.5
    case("layer_over_partition", "rtu_top", low_wire)

    def low_supply(data):
        data["supply_layers"] = {"VDD": ["M1", "M2", "M5"], "VSS": ["M1", "M2", "M5"]}
    case("layer_supply", "rtu_queue", low_supply)

    # d: drops that pass apart and exceed 3% together, and a report without the check ir
    for name, drops in (("ir_clean", {"rtu_top": 2.4, "rtu_lane": 0.4, "rtu_queue": 0.3}),
                        ("ir_sum", {"rtu_top": 2.5, "rtu_lane": 0.55, "rtu_queue": 0.3})):
        folder = os.path.join(out, name)
        os.makedirs(folder, exist_ok=True)
        for level, value in drops.items():
            write(os.path.join(folder, f"{level}.json"), ir_report({"VDD": value, "VSS": value / 2}))
    folder = os.path.join(out, "ir_missing")
    os.makedirs(folder, exist_ok=True)
    for level in ("rtu_top", "rtu_lane", "rtu_queue"):
        write(os.path.join(folder, f"{level}.json"), {"checks": {"slack": {"status": "pass", "items": []}}})

    # e: bench logs with a clean loop, an eight-cycle loop and a line that is not understood
    logs = {
        "requeue_clean": ["REQUEUE exit lane 0 ray 5 cycle 100", "REQUEUE write ray 5 cycle 105",
                          "REQUEUE exit lane 1 ray 6 cycle 100", "REQUEUE write ray 6 cycle 109", "BENCH PASS"],
        "requeue_slow": ["REQUEUE exit lane 0 ray 5 cycle 100", "REQUEUE write ray 5 cycle 108",
                         "REQUEUE exit lane 1 ray 6 cycle 100", "REQUEUE write ray 6 cycle 110", "BENCH PASS"],
        "requeue_unparsed": ["REQUEUE exit lane 0 ray 5 cycle 100", "REQUEUE write ray five cycle 105", "BENCH PASS"],
    }
    for name, lines in logs.items():
        with open(os.path.join(out, f"{name}.log"), "w") as stream:
            stream.write("\n".join(lines) + "\n")
    print(f"targets_cases: cases written to {out}")


if __name__ == "__main__":
    main()
