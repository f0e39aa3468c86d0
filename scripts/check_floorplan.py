#!/usr/bin/env python3
"""Floorplan and scan check of a placed level."""

import argparse
import fnmatch
import json
import os
import re
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Standard-cell area over free core area on the routed database. A placed design must already be below it,
# and a routed one more than a point below it means the frozen outline costs die area for nothing.
UTILIZATION_PCT = 56.0
ROUTED_FLOOR_PCT = 55.0

# Widest channel between two partitions at the top. Gaps wider than STRIP_UM are the strip, not a channel.
CHANNEL_UM = 8.0
STRIP_UM = 20.0

# Logic room in front of a macro's pin edge: about five hold buffers for each input.
PIN_ROOM_UM = 5.0

# flops on one scan chain
CHAIN_FLOPS = 800

# Rotations by 90 degrees would turn the fakeram pin edge (M4) across the routing direction.
ORIENTATIONS = {"R0", "MX", "MY", "R180"}

# Pin sides from the floorplan: first matching pattern wins, and a port may sit on any side listed.
# A lane is drawn as lane 0 (R0): AXI4 on its outer (north) edge, every other port facing the strip.
# The queue's buses face the ray store (east), and no queue pin faces the die's west edge.
LEVELS = {
    "rtu_lane": {
        "routing_layer": "M6",
        "supply_layer": "M6",
        "utilization": True,
        "sides": [("axi_*", "N"), ("*", "S")],
        "chains": ["LANE_CHAINS"],
    },
    "rtu_queue": {
        "routing_layer": "M6",
        "supply_layer": "M6",
        "utilization": True,
        "sides": [
            ("append*", "E"),
            ("request*", "E"),
            ("grant*", "E"),
            ("disp_*", "E"),
            ("launch_*", "SE"),
            ("*", "NSE"),
        ],
        "chains": ["QUEUE_CHAINS"],
    },
    "rtu_top": {
        "routing_layer": "M7",
        "supply_layer": "M9",
        "utilization": False,
        "sides": [
            ("leaf_*", "E"),
            ("hit_*", "E"),
            ("axi0_*", "N"),
            ("axi1_*", "N"),
            ("axi2_*", "S"),
            ("axi3_*", "S"),
            ("scan_*", "N"),
            ("mbist_*", "N"),
            ("*", "W"),
        ],
        "chains": ["TOP_CHAINS", "TOP_CSR_CHAINS"],
    },
}

# printed failures per rule; the rest are counted
PRINTED = 10

failures = []


def check(rule, ok, message):
    if ok:
        return
    failures.append(rule)
    if failures.count(rule) <= PRINTED:
        print(f"FAIL {rule}: {message}", flush=True)


def report(rule, message):
    print(f"  {rule}: {message}", flush=True)


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    return int(match.group(1)) if match else None


def area(box):
    return max(0.0, box[2] - box[0]) * max(0.0, box[3] - box[1])


def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def package_constants():
    text = open(os.path.join(ROOT, "rtl", "rtu_pkg.sv")).read()
    values = {}
    for name, expression in re.findall(r"localparam\s+int\s+(\w+)\s*=\s*([^;]+);", text):
        try:
            values[name] = int(eval(expression, {}, dict(values)))
        except (NameError, SyntaxError):
            pass
    return values


def flow_settings(level, names, view_variant):
    """Values of the flow's make variables for one level."""
    config = os.path.join(ROOT, "flow", level, "config.mk")
    rules = "".join(f"\t@echo '{name}=$({name})'\n" for name in names)
    makefile = f"include {config}\nprint_settings:\n{rules}"
    result = subprocess.run(
        ["make", "--no-print-directory", "-s", "-f", "-", "print_settings"],
        input=makefile, capture_output=True, text=True, cwd=ROOT,
        env=dict(os.environ, PROJECT_ROOT=ROOT, FLOW_VIEW_VARIANT=view_variant))
    if result.returncode != 0:
        raise SystemExit(f"check_floorplan: reading {config} failed:\n{result.stderr}")
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("=")
        settings[name] = value.strip()
    return settings


def dump_database(odb, dump):
    print(f"check_floorplan: dumping {odb}", flush=True)
    environment = dict(os.environ, FLOORPLAN_ODB=odb, FLOORPLAN_JSON=dump)
    result = subprocess.run(
        ["openroad", "-no_init", "-no_splash", "-exit", os.path.join(ROOT, "scripts", "dump_floorplan.tcl")],
        env=environment, capture_output=True, text=True)
    if result.returncode != 0 or not os.path.exists(dump):
        sys.stdout.write(result.stdout + result.stderr)
        raise SystemExit("check_floorplan: the database dump failed")


def side_of(box, die, tolerance=0.01):
    sides = ""
    if abs(box[0] - die[0]) <= tolerance:
        sides += "W"
    if abs(box[2] - die[2]) <= tolerance:
        sides += "E"
    if abs(box[1] - die[1]) <= tolerance:
        sides += "S"
    if abs(box[3] - die[3]) <= tolerance:
        sides += "N"
    return sides


def check_settings(level, rules, design, settings):
    print("check_floorplan: flow settings", flush=True)
    check("settings", settings.get("MAX_ROUTING_LAYER") == rules["routing_layer"],
          f"MAX_ROUTING_LAYER is '{settings.get('MAX_ROUTING_LAYER')}', the floorplan allows {rules['routing_layer']}")
    for name, key in (("DIE_AREA", "die"), ("CORE_AREA", "core")):
        value = settings.get(name, "")
        numbers = [float(item) for item in value.split()] if value else []
        check("settings", len(numbers) == 4 and all(abs(a - b) < 0.01 for a, b in zip(numbers, design[key])),
              f"{name} '{value}' differs from the database's {design[key]}")
    report("settings", f"MAX_ROUTING_LAYER {settings.get('MAX_ROUTING_LAYER')}, outline {design['die']}")


def check_utilization(rules, design, routed):
    print("check_floorplan: utilization", flush=True)
    core = design["core"]
    macro_area = sum(area(macro["box"]) for macro in design["macros"])
    cell_area = sum(area(cell[:4]) for cell in design["cells"] if cell[4] in ("cell", "tap"))
    unplaced = sum(1 for cell in design["cells"] if not cell[5])
    check("placement", unplaced == 0, f"{unplaced} cells are not placed")
    free = area(core) - macro_area
    percent = 100.0 * cell_area / free if free > 0 else 100.0
    report("utilization", f"{cell_area:.1f} um2 of cells and taps over {free:.1f} um2 free core: {percent:.2f}%")
    if rules["utilization"]:
        check("utilization", percent <= UTILIZATION_PCT, f"{percent:.2f}% is above {UTILIZATION_PCT}%")
        if routed:
            check("utilization", percent >= ROUTED_FLOOR_PCT, f"{percent:.2f}% of the routed core is below {ROUTED_FLOOR_PCT}%")


def check_keepouts(design, settings):
    print("check_floorplan: keep-outs", flush=True)
    halo_x = float(settings.get("MACRO_ROWS_HALO_X") or 0)
    halo_y = float(settings.get("MACRO_ROWS_HALO_Y") or 0)
    check("keep-outs", halo_x > 0 and halo_y > 0, f"the flow sets no macro row halo (MACRO_ROWS_HALO_X {halo_x}, _Y {halo_y})")
    inside = 0
    for macro in design["macros"]:
        box = macro["box"]
        keepout = [box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y]
        for cell in design["cells"]:
            if cell[4] != "fill" and overlap(cell[:4], keepout):
                inside += 1
                check("keep-outs", False, f"a cell at {cell[:4]} lies within {halo_x} x {halo_y} um of {macro['name']}")
    report("keep-outs", f"{len(design['macros'])} macros, halo {halo_x} x {halo_y} um, {inside} cells inside")


def check_macros(design):
    print("check_floorplan: macro orientation and pin edges", flush=True)
    core = design["core"]
    partitions = [macro for macro in design["macros"] if macro["master"].startswith("rtu_")]
    for macro in design["macros"]:
        name = macro["name"]
        check("macros", macro["orient"] in ORIENTATIONS, f"{name} is placed {macro['orient']}, rotated by 90 degrees")
        if macro in partitions or macro["pins"] is None:
            continue
        box, pins = macro["box"], macro["pins"]
        edges = {"W": pins[0] - box[0], "E": box[2] - pins[2], "S": pins[1] - box[1], "N": box[3] - pins[3]}
        side = min(edges, key=edges.get)
        room = {
            "W": [box[0] - PIN_ROOM_UM, pins[1], box[0], pins[3]],
            "E": [box[2], pins[1], box[2] + PIN_ROOM_UM, pins[3]],
            "S": [pins[0], box[1] - PIN_ROOM_UM, pins[2], box[1]],
            "N": [pins[0], box[3], pins[2], box[3] + PIN_ROOM_UM],
        }[side]
        inside = room[0] >= core[0] and room[1] >= core[1] and room[2] <= core[2] and room[3] <= core[3]
        check("macros", inside, f"{name} faces the core edge with its pins ({side} side)")
        for other in design["macros"]:
            if other is not macro and overlap(room, other["box"]):
                check("macros", False, f"{name} faces {other['name']} with its pins ({side} side)")
        report("macros", f"{name} {macro['master']} {macro['orient']}, pins on the {side} side")


def check_channels(design):
    partitions = [macro for macro in design["macros"] if macro["master"].startswith("rtu_")]
    if not partitions:
        return
    print("check_floorplan: channels between partitions", flush=True)
    for index, first in enumerate(partitions):
        for second in partitions[index + 1:]:
            a, b = first["box"], second["box"]
            if a[1] < b[3] and b[1] < a[3]:
                gap = max(b[0] - a[2], a[0] - b[2])
            elif a[0] < b[2] and b[0] < a[2]:
                gap = max(b[1] - a[3], a[1] - b[3])
            else:
                continue
            if gap < STRIP_UM:
                check("channels", gap <= CHANNEL_UM, f"{first['name']} and {second['name']} are {gap:.2f} um apart")
                report("channels", f"{first['name']} to {second['name']}: {gap:.2f} um")


def check_pins(rules, design):
    print("check_floorplan: pin sides and layers", flush=True)
    top_layer = layer_number(rules["routing_layer"])
    counts = {}
    for port in design["ports"]:
        name = port["name"]
        allowed = next(sides for pattern, sides in rules["sides"] if fnmatch.fnmatchcase(name, pattern))
        check("pins", bool(port["shapes"]), f"{name} has no pin shape")
        for shape in port["shapes"]:
            number = layer_number(shape["layer"])
            check("pins", number is not None and number <= top_layer,
                  f"{name} is on {shape['layer']}, above {rules['routing_layer']}")
            side = side_of(shape["box"], design["die"])
            check("pins", any(letter in allowed for letter in side),
                  f"{name} sits on side '{side or 'inside'}', the floorplan puts it on {'/'.join(allowed)}")
            counts[side] = counts.get(side, 0) + 1
    report("pins", ", ".join(f"{count} on {side or 'no edge'}" for side, count in sorted(counts.items())))


def check_supplies(rules, design):
    print("check_floorplan: supply layers", flush=True)
    top_layer = layer_number(rules["supply_layer"])
    check("supplies", bool(design["supply_layers"]), "the database has no supply wires")
    for net, layers in design["supply_layers"].items():
        check("supplies", bool(layers), f"{net} has no wires")
        highest = max((layer_number(layer) or 0 for layer in layers), default=0)
        check("supplies", highest <= top_layer, f"{net} reaches M{highest}, above {rules['supply_layer']}")
        if rules["supply_layer"] == "M6":
            check("supplies", highest == top_layer, f"{net} ends on M{highest}, the partition's supply pins belong on M6")
        report("supplies", f"{net} on {', '.join(sorted(layers, key=lambda layer: layer_number(layer) or 0))}")


def check_scan(level, rules, design, settings, constants):
    print("check_floorplan: scan chains", flush=True)
    expected = sum(constants[name] for name in rules["chains"])
    scan_inputs = sorted(port["name"] for port in design["ports"]
                         if port["direction"] == "INPUT" and port["name"].startswith("scan_in"))
    flops = {flop["name"]: flop for flop in design["flops"]}
    followers = {}
    for flop in flops.values():
        if flop["scan_from"] is not None:
            followers.setdefault(flop["scan_from"], []).append(flop["name"])
    for driver, names in followers.items():
        check("scan", driver == "none" or len(names) == 1, f"{driver} feeds {len(names)} scan inputs")

    # walk each chain from its port
    on_chain = set()
    chains = 0
    ends = {driver: port for port, driver in design["output_drivers"].items() if port.startswith("scan_out")}
    partition_inputs = set(design["macro_scan_inputs"].values())
    for port in scan_inputs:
        driver = f"port:{port}"
        if driver in partition_inputs and driver not in followers:
            continue
        members = []
        while driver in followers and len(followers[driver]) == 1 and len(members) <= len(flops):
            name = followers[driver][0]
            if name in on_chain:
                check("scan", False, f"the chain from {port} loops back to {name}")
                break
            members.append(name)
            on_chain.add(name)
            driver = f"inst:{name}"
        if not members:
            check("scan", False, f"{port} starts no chain")
            continue
        chains += 1
        clocks = {flops[name]["clock"] for name in members}
        check("scan", len(members) <= CHAIN_FLOPS, f"the chain from {port} holds {len(members)} flops, above {CHAIN_FLOPS}")
        check("scan", len(clocks) == 1, f"the chain from {port} mixes clocks {sorted(clocks)}")
        check("scan", driver in ends, f"the chain from {port} ends at {members[-1]}, on no scan output")
        stage = [name for name in members if "first_stage" in name]
        check("scan", not stage, f"the chain from {port} holds synchronizer first stages {stage[:3]}")
        report("scan", f"{port}: {len(members)} flops on {'/'.join(sorted(clocks))}, out at {ends.get(driver, 'nothing')}")
    check("scan", chains == expected, f"{chains} chains, the design has {expected} ({'+'.join(rules['chains'])})")

    # every flop but the synchronizers' first stages is on a chain, and no chain enters a partition
    partition_names = {macro["name"] for macro in design["macros"] if macro["master"].startswith("rtu_")}
    left = [name for name in flops if name not in on_chain and "first_stage" not in name]
    check("scan", not left, f"{len(left)} flops are on no chain, such as {left[:3]}")
    # A partition's own chain runs from a scan input port to a scan output port, so only a top flop
    # that follows a partition's scan output is a top-level chain through it.
    for driver in followers:
        if driver.startswith("inst:") and driver[5:] in partition_names:
            check("scan", False, f"a top-level chain passes through partition {driver[5:]}")
    for pin, driver in design["macro_scan_inputs"].items():
        check("scan", driver.startswith("port:scan_in"), f"{pin} is fed by {driver}, not by a scan input port")
    report("scan", f"{chains} chains, {len(on_chain)} flops on them, {len(flops) - len(on_chain)} off")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=sorted(LEVELS))
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb", help="placed database")
    source.add_argument("--dump", help="dump written by scripts/dump_floorplan.tcl")
    parser.add_argument("--keep-dump", help="also write the dump here")
    parser.add_argument("--routed", action="store_true", help="the database is routed: hold utilization to its target")
    arguments = parser.parse_args()

    rules = LEVELS[arguments.level]
    if arguments.odb:
        dump = arguments.keep_dump or os.path.join(tempfile.mkdtemp(prefix="check_floorplan_"), "dump.json")
        dump_database(arguments.odb, dump)
    else:
        dump = arguments.dump
    with open(dump) as stream:
        design = json.load(stream)
    check("level", design["block"] == arguments.level, f"the database holds {design['block']}, not {arguments.level}")

    # The top's outline follows the lane's LEF, which a routed top reads from the lane's ECO round.
    view_variant = os.environ.get("FLOW_VIEW_VARIANT") or ("eco" if arguments.routed else "base")
    settings = flow_settings(arguments.level, ["MAX_ROUTING_LAYER", "DIE_AREA", "CORE_AREA",
                                               "MACRO_ROWS_HALO_X", "MACRO_ROWS_HALO_Y"], view_variant)
    constants = package_constants()
    print(f"check_floorplan: {arguments.level}, {len(design['cells'])} cells, {len(design['macros'])} macros, "
          f"{len(design['flops'])} flops", flush=True)

    check_settings(arguments.level, rules, design, settings)
    check_utilization(rules, design, arguments.routed)
    check_keepouts(design, settings)
    check_macros(design)
    check_channels(design)
    check_pins(rules, design)
    check_supplies(rules, design)
    check_scan(arguments.level, rules, design, settings, constants)

    if failures:
        rules_failed = sorted(set(failures))
        counts = ", ".join(f"{rule} {failures.count(rule)}" for rule in rules_failed)
        print(f"check_floorplan: FAIL, {len(failures)} problems in {arguments.level} ({counts})")
        return 1
    print(f"check_floorplan: PASS, {arguments.level}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
