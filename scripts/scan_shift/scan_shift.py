#!/usr/bin/env python3
"""Scan shift simulation of every chain of every level."""

import argparse
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
HERE = os.path.dirname(os.path.abspath(__file__))
LIB_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lib", "NLDM")
PARTITIONS = {"rtu_lane": ["u_lane0", "u_lane1", "u_lane2", "u_lane3"], "rtu_queue": ["u_queue"]}
CHAIN_FLOPS = 800

# cells that pass a scan bit on unchanged or inverted
PASS_CELLS = re.compile(r"^(BUF|HB\d|CKBUF)")
INVERT_CELLS = re.compile(r"^(INV|CKINV)")


def fail(message):
    print(f"scan_shift: FAIL {message}", flush=True)
    sys.exit(1)


def progress(message):
    print(f"scan_shift: {message}", flush=True)


# netlist reading
# The netlists are OpenROAD's write_verilog output: one module per level, ports, wires and cell
# instances with named connections, a bus connection written as a concatenation, MSB first.
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bhd][0-9a-fA-FxXzZ]+|\d+|[(){},.;:\[\]]|\S")


def identifier(token):
    return token[1:] if token.startswith("\\") else token


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.assigns = []


def read_netlist(path):
    progress(f"reading {path}")
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    modules = {}
    module = None
    for statement in text.split(";"):
        tokens = TOKEN.findall(statement)
        if not tokens:
            continue
        head = tokens[0]
        if head == "module":
            module = Module(identifier(tokens[1]))
            modules[module.name] = module
            tokens = tokens[tokens.index(")") + 1:] if ")" in tokens else []
            if not tokens:
                continue
            head = tokens[0]
        if module is None:
            raise SystemExit(f"scan_shift: FAIL {path}: statement outside a module: {statement.strip()[:80]}")
        if head == "endmodule":
            module = None
            if len(tokens) > 1:
                raise SystemExit(f"scan_shift: FAIL {path}: text after endmodule: {statement.strip()[:80]}")
            continue
        if head in ("input", "output", "inout", "wire"):
            width = 1
            names = tokens[1:]
            if names and names[0] == "[":
                msb, lsb = int(names[1]), int(names[3])
                width = abs(msb - lsb) + 1
                names = names[5:]
            for name in names:
                if name == ",":
                    continue
                if head != "wire":
                    module.ports[identifier(name)] = head
                    module.widths[identifier(name)] = width
            continue
        if head == "assign":
            if len(tokens) != 4 or tokens[2] != "=":
                raise SystemExit(f"scan_shift: FAIL {path}: unparsed assign: {statement.strip()[:80]}")
            module.assigns.append((identifier(tokens[1]), identifier(tokens[3])))
            continue
        # cell instance: MASTER NAME ( .PIN(NET), .PIN({NET, ...}) )
        if len(tokens) < 3 or tokens[2] != "(":
            raise SystemExit(f"scan_shift: FAIL {path}: unparsed statement: {statement.strip()[:80]}")
        master, name = identifier(tokens[0]), identifier(tokens[1])
        pins = {}
        index = 3
        while index < len(tokens) and tokens[index] != ")":
            if tokens[index] == ",":
                index += 1
                continue
            if tokens[index] != "." or tokens[index + 2] != "(":
                raise SystemExit(f"scan_shift: FAIL {path}: unparsed connection in {name}: {' '.join(tokens[index:index + 6])}")
            pin = identifier(tokens[index + 1])
            index += 3
            nets = []
            depth = 0
            while True:
                token = tokens[index]
                index += 1
                if token == "(":
                    depth += 1
                elif token == ")":
                    if depth == 0:
                        break
                    depth -= 1
                elif token not in ("{", "}", ","):
                    nets.append(identifier(token))
            pins[pin] = nets
        module.instances.append((master, name, pins))
    return modules


# chain tracing
class Graph:
    """Loads of each net, keyed by (instance, pin, bit) with bit 0 for a scalar pin."""

    def __init__(self, module, blocks):
        self.module = module
        self.loads = {}
        self.instances = {}
        for master, name, pins in module.instances:
            self.instances[name] = (master, pins)
            block = blocks.get(master)
            for pin, nets in pins.items():
                if block is not None:
                    direction = block.ports.get(pin)
                    if direction is None:
                        raise SystemExit(f"scan_shift: FAIL {name} connects {pin}, which {master} has not")
                    if direction != "input":
                        continue
                    for offset, net in enumerate(nets):
                        self.loads.setdefault(net, []).append((name, pin, len(nets) - 1 - offset))
                elif pin in ("A", "SI"):
                    for net in nets:
                        self.loads.setdefault(net, []).append((name, pin, 0))
        self.aliases = {}
        for target, source in module.assigns:
            self.aliases.setdefault(source, []).append(target)

    def follow(self, net, port_loads):
        """Scan inputs and output ports that a net reaches through buffers and inverters, with the inversion."""
        found = []
        stack = [(net, 0, 0)]
        seen = set()
        while stack:
            net, inverted, depth = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in port_loads:
                found.append((("port", port_loads[net]), inverted))
            for target in self.aliases.get(net, []):
                stack.append((target, inverted, depth + 1))
            for name, pin, bit in self.loads.get(net, []):
                master, pins = self.instances[name]
                if master in PARTITIONS:
                    if pin == "scan_in":
                        found.append((("block", name, bit), inverted))
                elif pin == "SI" and master.startswith("SDFH"):
                    found.append((("flop", name), inverted))
                elif pin == "A" and (PASS_CELLS.match(master) or INVERT_CELLS.match(master)) and depth < 64:
                    output = pins.get("Y")
                    if output:
                        stack.append((output[0], inverted ^ bool(INVERT_CELLS.match(master)), depth + 1))
        return found


def trace_chains(module, blocks, block_chains):
    """{index: (flop names, inversions, partition chains passed)} from each scan_in bit to its scan_out bit."""
    graph = Graph(module, blocks)
    port_loads = {}
    width = module.widths.get("scan_out", 0)
    for bit in range(width):
        name = f"scan_out[{bit}]" if width > 1 or "scan_out" not in module.ports else "scan_out"
        port_loads[name] = bit
    chains = {}
    for bit in range(module.widths.get("scan_in", 0)):
        net = f"scan_in[{bit}]"
        flops = []
        inverted = 0
        passed = []
        while True:
            targets = graph.follow(net, port_loads)
            if len(targets) != 1:
                described = ", ".join(str(item[0]) for item in targets) or "nothing"
                raise SystemExit(f"scan_shift: FAIL {module.name}: the chain from scan_in[{bit}] reaches {described} after {len(flops)} flops")
            (kind, *where), inversion = targets[0]
            inverted ^= inversion
            if kind == "port":
                if where[0] != bit:
                    raise SystemExit(f"scan_shift: FAIL {module.name}: the chain from scan_in[{bit}] ends at scan_out[{where[0]}]")
                break
            if kind == "flop":
                name = where[0]
                if name in flops:
                    raise SystemExit(f"scan_shift: FAIL {module.name}: the chain from scan_in[{bit}] loops at {name}")
                flops.append(name)
                inverted ^= 1
                master, pins = graph.instances[name]
                net = pins["QN"][0]
                continue
            # a partition's chain, then on from its scan_out bit
            instance, block_bit = where
            master, pins = graph.instances[instance]
            length, block_inverted = block_chains[master][block_bit]
            passed.append((instance, block_bit, length))
            inverted ^= block_inverted
            outputs = pins["scan_out"]
            net = outputs[len(outputs) - 1 - block_bit]
        chains[bit] = (flops, int(inverted), passed)
    return chains


def read_chain_list(path):
    """{index: (clock, flop names)} from the flow's scan_chains.txt."""
    chains = {}
    current = None
    for number, line in enumerate(open(path), 1):
        if not line.strip() or line.startswith("#"):
            continue
        match = re.fullmatch(r"chain (\d+) clock (\S+) scan_in\[\d+\] scan_out\[\d+\] length (\d+)\n?", line)
        if match:
            current = int(match.group(1))
            chains[current] = (match.group(2), [], int(match.group(3)))
            continue
        if line.startswith("  ") and current is not None:
            chains[current][1].append(line.strip().replace("\\", ""))
            continue
        raise SystemExit(f"scan_shift: FAIL {path} line {number} is not understood: {line.rstrip()}")
    for index, (clock, flops, length) in chains.items():
        if len(flops) != length:
            raise SystemExit(f"scan_shift: FAIL {path}: chain {index} lists {len(flops)} flops under length {length}")
    return chains


# cell models
CLOCK_GATE = """module {name}(CLK, ENA, SE, GCLK);
  input CLK, ENA, SE;
  output GCLK;
  reg enable;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
"""


def cell_models(work):
    """Verilog models of every ASAP7 cell at the slow corner, from Liberty, with clock gates written here."""
    models = os.path.join(work, "cells.v")
    if os.path.exists(models):
        return models
    progress("writing cell models from Liberty")
    libraries = []
    for vt in ("LVT", "RVT", "SLVT"):
        for pattern in ("AO_{}_SS_nldm_211120.lib.gz", "INVBUF_{}_SS_nldm_220122.lib.gz", "OA_{}_SS_nldm_211120.lib.gz",
                        "SEQ_{}_SS_nldm_220123.lib", "SIMPLE_{}_SS_nldm_211120.lib.gz"):
            path = os.path.join(LIB_DIR, "asap7sc7p5t_" + pattern.format(vt))
            if not os.path.exists(path):
                fail(f"{path} is missing")
            if path.endswith(".gz"):
                plain = os.path.join(work, os.path.basename(path)[:-3])
                subprocess.run(f"zcat {path} > {plain}", shell=True, check=True)
                path = plain
            libraries.append(path)
    raw = os.path.join(work, "cells_raw.v")
    script = "".join(f"read_liberty -ignore_miss_func {path}\n" for path in libraries) + f"write_verilog -noattr {raw}\n"
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True,
                            env=dict(os.environ, TMPDIR=os.environ.get("TMPDIR", "/tmp")))
    if result.returncode != 0:
        fail(f"yosys could not read the Liberty files:\n{result.stderr[-2000:]}")

    # Give every register a unit delay, so that no result depends on the order in which the branches of
    # a zero-delay clock tree are evaluated. Replace the clock gates, which Liberty gives as a statetable.
    output = []
    gates = set()
    for path in libraries:
        if "_SEQ_" in path:
            gates.update(re.findall(r"^\s*cell\s*\((ICG\w+)\)", open(path).read(), re.M))
    for block in re.findall(r"module .*?endmodule\n", open(raw).read(), re.S):
        name = re.match(r"module (\S+)\(", block).group(1)
        if name not in gates:
            output.append(re.sub(r"(\S+) <= ", r"\1 <= #1 ", block))
    output.extend(CLOCK_GATE.format(name=name) for name in sorted(gates))
    with open(models, "w") as stream:
        stream.write("`timescale 1ps / 1ps\n")
        stream.writelines(output)
    progress(f"{len(output)} cell models, {len(gates)} clock gates written by hand")
    return models


# bench
WRAPPER = """`timescale 1ps / 1ps
module shift_dut(input shift_clock, input [{last}:0] chain_in, output [{last}:0] chain_out);
  {top} dut (
{connections}
  );
endmodule
"""


def write_physical_cells(work, netlists, models, srams):
    """Empty modules for cells that connect nothing, such as taps and fillers."""
    defined = set(re.findall(r"^module (\S+)\(", open(models).read(), re.M))
    for path in srams:
        defined.update(re.findall(r"^\s*module\s+(\w+)", open(path).read(), re.M))
    defined.update(PARTITIONS)
    empty = set()
    for netlist in netlists:
        defined.update(netlist)
        for module in netlist.values():
            for master, name, pins in module.instances:
                if master in defined or master in empty:
                    continue
                if pins:
                    fail(f"{name} is a {master}, which has no simulation model")
                empty.add(master)
    path = os.path.join(work, "physical_cells.v")
    with open(path, "w") as stream:
        stream.writelines(f"module {master}();\nendmodule\n" for master in sorted(empty))
    return path


def write_partition_models(work, modules, traced):
    """Chain models of the partitions for the top's run: each scan_out bit is its chain's length of
    registers behind scan_in, inverted as the partition's own netlist inverts it, and every other
    output is held low."""
    path = os.path.join(work, "partition_chains.v")
    with open(path, "w") as stream:
        stream.write("`timescale 1ps / 1ps\n")
        for name in PARTITIONS:
            module = modules[name][1]
            ports = ", ".join(module.ports)
            stream.write(f"module {name}({ports});\n")
            for port, direction in module.ports.items():
                width = module.widths[port]
                stream.write(f"  {direction} {f'[{width - 1}:0] ' if width > 1 else ''}{port};\n")
            for port, direction in module.ports.items():
                if direction == "output" and port != "scan_out":
                    stream.write(f"  assign {port} = 0;\n")
            for bit, (flops, inverted, _) in sorted(traced[name].items()):
                length = len(flops)
                stream.write(f"  reg [{length - 1}:0] chain_{bit};\n")
                stream.write(f"  always @(posedge clk) chain_{bit} <= #1 {{chain_{bit}[{max(length - 2, 0)}:0], scan_in[{bit}]}};\n"
                             if length > 1 else f"  always @(posedge clk) chain_{bit} <= #1 scan_in[{bit}];\n")
                stream.write(f"  assign scan_out[{bit}] = chain_{bit}[{length - 1}] ^ 1'b{inverted};\n")
            stream.write("endmodule\n")
    return path


def write_wrapper(work, module, chain_count):
    connections = []
    for port, direction in module.ports.items():
        width = module.widths[port]
        if port == "scan_in":
            value = "chain_in"
        elif port == "scan_out":
            value = "chain_out"
        elif direction == "output":
            value = ""
        elif port in ("clk", "csr_clk"):
            value = "shift_clock"
        elif port == "scan_en":
            value = "1'b1"
        else:
            value = f"{width}'d0"
        connections.append(f"    .{port}({value})")
    path = os.path.join(work, "shift_dut.v")
    with open(path, "w") as stream:
        stream.write(WRAPPER.format(last=chain_count - 1, top=module.name, connections=",\n".join(connections)))
    return path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("levels", nargs="*", default=["rtu_lane", "rtu_queue", "rtu_top"])
    parser.add_argument("--stage", choices=["final", "place"], default="final",
                        help="final: the flow's 6_final.v; place: a netlist written from 3_place.odb")
    parser.add_argument("--variant", default="eco",
                        help="flow variant of the final netlists (default eco, the ECO rounds' results)")
    parser.add_argument("--netlist", action="append", default=[], metavar="LEVEL=PATH", help="a level's netlist")
    parser.add_argument("--chains", action="append", default=[], metavar="LEVEL=PATH", help="a level's chain list")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "scan_shift"))
    parser.add_argument("--extra", type=int, default=200, help="bits checked beyond the longest chain")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    netlists = dict(item.split("=", 1) for item in arguments.netlist)
    chain_lists = dict(item.split("=", 1) for item in arguments.chains)
    os.makedirs(arguments.work, exist_ok=True)
    for tool in ("yosys", "iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not on PATH")

    def netlist_of(level):
        if level in netlists:
            return netlists[level]
        results = os.path.join(ROOT, "build", level, "results", "asap7", level, "base")
        if arguments.stage == "final":
            return os.path.join(ROOT, "build", level, "results", "asap7", level, arguments.variant, "6_final.v")
        written = os.path.join(arguments.work, f"{level}_place.v")
        if not os.path.exists(written):
            progress(f"writing {written} from {level}'s 3_place.odb")
            script = f"read_db {os.path.join(results, '3_place.odb')}\nwrite_verilog {written}\n"
            result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1"],
                                    input=script, capture_output=True, text=True)
            if result.returncode != 0 or not os.path.exists(written):
                fail(f"writing the placed netlist of {level} failed:\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
        return written

    # read and trace each level, partitions first
    order = [level for level in ("rtu_lane", "rtu_queue", "rtu_top") if level in arguments.levels
             or (level in PARTITIONS and "rtu_top" in arguments.levels)]
    modules = {}
    netlists_read = {}
    traced = {}
    failures = []
    for level in order:
        path = netlist_of(level)
        if not os.path.exists(path):
            fail(f"{level}: {path} is missing")
        netlist = read_netlist(path)
        if level not in netlist:
            fail(f"{path} holds no module {level}")
        modules[level] = (path, netlist[level])
        netlists_read[level] = netlist
        block_chains = {name: {bit: (len(flops), inverted) for bit, (flops, inverted, _) in traced[name].items()}
                        for name in PARTITIONS if name in traced}
        traced[level] = trace_chains(netlist[level], {name: modules[name][1] for name in block_chains}, block_chains)

        # compare the netlist's chains with the flow's list
        chain_path = chain_lists.get(level, os.path.join(ROOT, "build", level, "scan_chains.txt"))
        if not os.path.exists(chain_path):
            fail(f"{level}: {chain_path} is missing")
        listed = read_chain_list(chain_path)
        own = {bit: chain for bit, chain in traced[level].items() if chain[0]}
        if sorted(own) != sorted(listed):
            failures.append(f"{level}: the netlist has own chains {sorted(own)}, {chain_path} lists {sorted(listed)}")
        for bit, (flops, inverted, passed) in sorted(own.items()):
            if bit in listed and flops != listed[bit][1]:
                first = next((index for index, (a, b) in enumerate(zip(flops, listed[bit][1])) if a != b), min(len(flops), len(listed[bit][1])))
                failures.append(f"{level}: chain {bit} differs from {chain_path} at stage {first} "
                                f"({len(flops)} flops in the netlist, {len(listed[bit][1])} listed)")
            if len(flops) > CHAIN_FLOPS:
                failures.append(f"{level}: chain {bit} holds {len(flops)} flops, above {CHAIN_FLOPS}")
            if passed:
                failures.append(f"{level}: chain {bit} holds own flops and passes a partition too")
        progress(f"{level}: {len(traced[level])} chains traced in {path}")

    # simulate each level
    models = cell_models(arguments.work)
    srams = sorted(os.path.join(ROOT, "sram", name) for name in os.listdir(os.path.join(ROOT, "sram")) if name.endswith(".sv"))
    results = []
    for level in arguments.levels:
        path, module = modules[level]
        chains = traced[level]
        work = os.path.join(arguments.work, level)
        os.makedirs(work, exist_ok=True)
        wrapper = write_wrapper(work, module, len(chains))
        # The top runs with chain models of the partitions, because Icarus had not finished elaborating
        # the top linked with the partitions' netlists after 25 minutes. Those netlists run alone.
        physical = write_physical_cells(work, [netlists_read[level]], models, srams)
        sources = [models, physical] + srams + [path, wrapper]
        if level == "rtu_top":
            sources.append(write_partition_models(work, modules, traced))
        lengths = {bit: len(flops) + sum(length for _, _, length in passed) for bit, (flops, _, passed) in chains.items()}
        cycles = max(lengths.values()) + arguments.extra
        with open(os.path.join(work, "chains.hex"), "w") as stream:
            for bit in range(len(chains)):
                stream.write(f"{lengths[bit]:04x} {chains[bit][1]:x}\n")
        progress(f"{level}: building with Icarus ({len(chains)} chains, {cycles} shift cycles)")
        binary = os.path.join(work, "shift.vvp")
        build = subprocess.run(["iverilog", "-g2012", "-s", "shift_tb", "-o", binary,
                                f"-Pshift_tb.CHAINS={len(chains)}", f"-Pshift_tb.CYCLES={cycles}",
                                f"-Pshift_tb.SEED={arguments.seed}",
                                *sources, os.path.join(HERE, "shift_tb.sv")],
                               capture_output=True, text=True)
        with open(os.path.join(work, "build.log"), "w") as stream:
            stream.write(build.stdout + build.stderr)
        if build.returncode != 0:
            failures.append(f"{level}: the Icarus build failed, see {work}/build.log")
            continue
        progress(f"{level}: shifting")
        log = os.path.join(work, "run.log")
        with open(log, "w") as stream:
            run = subprocess.Popen(["vvp", "-n", binary, f"+chains={os.path.join(work, 'chains.hex')}"],
                                   stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
            for line in run.stdout:
                stream.write(line)
                if line.startswith(("shift_tb:", "ERROR")):
                    progress(f"{level}: {line.strip()}")
            run.wait()
        text = open(log).read()
        seen = {}
        for match in re.finditer(r"^chain (\d+) length (\d+) inverted (\d) checked (\d+) mismatches (\d+)$", text, re.M):
            seen[int(match.group(1))] = tuple(int(group) for group in match.groups()[1:])
        for bit in range(len(chains)):
            flops, inverted, passed = chains[bit]
            where = " + ".join([f"{len(flops)} own"] * bool(flops) + [f"{instance} chain {block_bit}" for instance, block_bit, _ in passed])
            if bit not in seen:
                failures.append(f"{level}: chain {bit} has no result in {log}")
                results.append((level, bit, lengths[bit], inverted, where, "FAIL, no result"))
                continue
            length, _, checked, mismatches = seen[bit][0], seen[bit][1], seen[bit][2], seen[bit][3]
            ok = mismatches == 0 and checked > 0 and run.returncode == 0
            results.append((level, bit, length, inverted, where, "PASS" if ok else f"FAIL, {mismatches} of {checked} bits wrong"))
            if not ok:
                failures.append(f"{level}: chain {bit}: {mismatches} of {checked} bits wrong")
        if "SHIFT DONE" not in text or run.returncode != 0:
            failures.append(f"{level}: the simulation did not finish, see {log}")

    # report
    print(f"\n{'level':<10} {'chain':>5} {'length':>6} {'output':<9} {'stages':<40} result")
    for level, bit, length, inverted, where, result in results:
        print(f"{level:<10} {bit:>5} {length:>6} {'inverted' if inverted else 'true':<9} {where:<40} {result}")
    for failure in failures:
        print(f"scan_shift: FAIL {failure}")
    if failures or not results:
        print("scan_shift: FAIL")
        return 1
    print(f"scan_shift: PASS, {len(results)} chains")
    return 0


if __name__ == "__main__":
    sys.exit(main())
