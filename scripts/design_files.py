#!/usr/bin/env python3
"""Refresh the RTL file lists of design.json and designs/*.json from the module hierarchy."""

import glob
import json
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PACKAGE = "rtl/rtu_pkg.sv"
BENCH = ["tb/rtu_tb_pkg.sv", "tb/rtu_tb_shader.sv", "tb/rtu_tb_triangle.sv", "tb/rtu_tb_axi_slave.sv",
         "tb/rtu_tb_csr.sv", "tb/rtu_tb.sv"]
KEYWORDS = {"module", "if", "for", "case", "assert", "assign", "always", "always_ff", "always_comb", "begin",
            "end", "function", "return", "while", "else"}


def modules():
    """Each RTL module's file and the module names it instantiates."""
    found = {}
    for path in sorted(glob.glob(os.path.join(ROOT, "rtl", "*.sv"))):
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path).read(), flags=re.S)
        match = re.search(r"^\s*module\s+(\w+)", text, re.M)
        if not match:
            continue
        used = set(re.findall(r"^\s*(\w+)\s*(?:#\s*\(.*?\)\s*)?\w+\s*\(", text, re.M | re.S)) - KEYWORDS
        found[match.group(1)] = (os.path.relpath(path, ROOT), used)
    return found


def files_under(top, found):
    """The package, then the files of every module that top reaches, in name order."""
    reached = set()
    pending = [top]
    while pending:
        name = pending.pop()
        if name in reached or name not in found:
            continue
        reached.add(name)
        pending.extend(found[name][1])
    return [PACKAGE] + sorted(found[name][0] for name in reached if found[name][0] != PACKAGE)


def main():
    found = modules()
    everything = files_under("rtu_top", found)
    for path in ["design.json"] + sorted(glob.glob(os.path.join(ROOT, "designs", "*.json"))):
        full = os.path.join(ROOT, path)
        design = json.load(open(full))
        design["files"] = files_under(design["top"], found)
        # a partition with a bench of its own keeps that bench's files
        if design["bench"]["top"] == "rtu_tb":
            rest = [name for name in everything if name not in design["files"]]
            design["bench"]["files"] = rest + BENCH
        with open(full, "w") as stream:
            json.dump(design, stream, indent=2)
            stream.write("\n")
        print(f"design_files: {os.path.relpath(full, ROOT)}: {len(design['files'])} RTL files, "
              f"{len(design['bench']['files'])} bench files")
    return 0


if __name__ == "__main__":
    sys.exit(main())
