#!/usr/bin/env python3
"""Faulty copies of a floorplan dump, one fault each."""

import copy
import json
import sys


def chains(design):
    followers = {flop["scan_from"]: flop["name"] for flop in design["flops"] if flop["scan_from"]}
    found = []
    for port in sorted(port["name"] for port in design["ports"] if port["name"].startswith("scan_in")):
        members = []
        driver = f"port:{port}"
        while driver in followers:
            members.append(followers[driver])
            driver = f"inst:{followers[driver]}"
        if members:
            found.append(members)
    return found


def flop(design, name):
    return next(item for item in design["flops"] if item["name"] == name)


def rotated_macro(design):
    design["macros"][0]["orient"] = "R90"


def long_chain(design):
    first, second = chains(design)[:2]
    flop(design, second[0])["scan_from"] = f"inst:{first[-1]}"


def mixed_clock(design):
    flop(design, chains(design)[0][1])["clock"] = "port:csr_clk"


def first_stage_on_chain(design):
    member = chains(design)[0][1]
    for item in design["flops"]:
        if item["scan_from"] == f"inst:{member}":
            item["scan_from"] = f"inst:u_sync.first_stage"
    flop(design, member)["name"] = "u_sync.first_stage"


def pinned_port(design):
    return next(port for port in design["ports"] if port["shapes"])


def wrong_pin_side(design):
    shape = pinned_port(design)["shapes"][0]
    box = shape["box"]
    middle = [(design["die"][0] + design["die"][2]) / 2, (design["die"][1] + design["die"][3]) / 2]
    shape["box"] = [middle[0], middle[1], middle[0] + box[2] - box[0], middle[1] + box[3] - box[1]]


def high_pin_layer(design):
    pinned_port(design)["shapes"][0]["layer"] = "M9"


def cell_in_keepout(design):
    box = design["macros"][0]["box"]
    design["cells"].append([box[2] + 0.1, box[1] + 1.0, box[2] + 0.5, box[1] + 1.27, "cell", True])


def crowded_core(design):
    core = design["core"]
    design["cells"].append([core[0], core[1], core[0] + 0.3 * (core[2] - core[0]), core[3], "cell", True])


def macro_faces_macro(design):
    first, second = design["macros"][0], design["macros"][1]
    width = first["box"][2] - first["box"][0]
    pins = first["pins"]
    if pins[0] - first["box"][0] < first["box"][2] - pins[2]:
        x = first["box"][0] - width - 1.0
    else:
        x = first["box"][2] + 1.0
    offset = x - second["box"][0]
    second["box"] = [second["box"][0] + offset, first["box"][1], second["box"][2] + offset, first["box"][1] + second["box"][3] - second["box"][1]]
    if second["pins"]:
        second["pins"] = None


def supply_above_m6(design):
    for layers in design["supply_layers"].values():
        layers.append("M7")


FAULTS = {function.__name__: function for function in (
    rotated_macro, long_chain, mixed_clock, first_stage_on_chain, wrong_pin_side, high_pin_layer,
    cell_in_keepout, crowded_core, macro_faces_macro, supply_above_m6)}


def main():
    name, source, target = sys.argv[1:4]
    design = copy.deepcopy(json.load(open(source)))
    FAULTS[name](design)
    json.dump(design, open(target, "w"))


if __name__ == "__main__":
    main()
