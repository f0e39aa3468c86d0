#!/usr/bin/env python3
"""Port register check of a synthesized partition netlist."""

import argparse
import glob
import gzip
import re
import sys

# Ports outside the rule, per partition, printed with their reason on every run
# Exit status: 0 when every other port holds, 1 when one breaks the rule, 2 when an input can't be read.
EXEMPT = {
    "rtu_lane": {
        "clk": "clock",
        "mbist_en": "static mode pin; case analysis must reach the collar selects",
        "scan_en": "scan enable, connected at scan insertion",
        "scan_in": "scan chain inputs, connected at scan insertion",
        "scan_out": "scan chain outputs, connected at scan insertion",
        "axi_arready": "AXI4 lets the slave hold arready high, so the address handshake must see it in the cycle it is high",
    },
    "rtu_queue": {
        "clk": "clock",
        "mbist_en": "static mode pin; case analysis must reach the collar selects",
        "scan_en": "scan enable, connected at scan insertion",
        "scan_in": "scan chain inputs, connected at scan insertion",
        "scan_out": "scan chain outputs, connected at scan insertion",
    },
}


def fail(message):
    print(f"check_port_registers: ERROR: {message}")
    sys.exit(2)


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt", errors="replace")
    return open(path, errors="replace")


def read_liberty(paths):
    """Cell name -> {'pins': {pin: direction}, 'sequential': bool, 'function': {pin: text}}."""
    cells = {}
    opening = re.compile(r'^\s*(\w+)\s*\((.*?)\)\s*\{')
    attribute = re.compile(r'^\s*(\w+)\s*:\s*("[^"]*"|[^;]*?)\s*;')
    for path in paths:
        stack = []
        cell = None
        pin = None
        with open_text(path) as handle:
            text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
        for line in text.replace("\\\n", " ").splitlines():
            match = opening.match(line)
            if match:
                kind, name = match.group(1), match.group(2).strip().strip('"')
                stack.append(kind)
                if kind == "cell" and len(stack) == 2:
                    cell = {"pins": {}, "sequential": False, "function": {}}
                    cells[name] = cell
                elif cell is not None and kind in ("pin", "bus") and len(stack) == 3:
                    pin = name
                    cell["pins"].setdefault(pin, None)
                elif cell is not None and kind in ("ff", "latch", "ff_bank", "latch_bank", "statetable", "memory"):
                    cell["sequential"] = True
                line = line[match.end():]
            if "{" in line:
                fail(f"unparsed group in {path}: {line.strip()[:80]}")
            match = attribute.match(line)
            if match and cell is not None and pin is not None and stack[-1] in ("pin", "bus"):
                key, value = match.group(1), match.group(2).strip().strip('"')
                if key == "direction":
                    cell["pins"][pin] = value
                elif key == "function":
                    cell["function"][pin] = value
            for _ in range(line.count("}")):
                if not stack:
                    fail(f"unbalanced braces in {path}")
                kind = stack.pop()
                if kind in ("pin", "bus") and len(stack) == 2:
                    pin = None
                elif kind == "cell":
                    cell = None
        if stack:
            fail(f"unclosed group {stack[-1]} in {path}")
    if not cells:
        fail("no cell found in the Liberty files")
    return cells


def classify(cell):
    """'sequential', 'buffer', 'tie' or 'logic'."""
    if cell["sequential"]:
        return "sequential"
    outputs = [p for p, d in cell["pins"].items() if d == "output"]
    inputs = [p for p, d in cell["pins"].items() if d == "input"]
    # A macro's outputs carry no function, only timing from its clock
    if outputs and all(p not in cell["function"] for p in outputs):
        return "sequential"
    if len(outputs) == 1 and not inputs and cell["function"].get(outputs[0]) in ("0", "1"):
        return "tie"
    if len(outputs) == 1 and len(inputs) == 1:
        function = cell["function"].get(outputs[0], "").replace(" ", "")
        if function == inputs[0]:
            return "buffer"
        if function in (f"!{inputs[0]}", f"(!{inputs[0]})", f"{inputs[0]}'"):
            return "inverter"
    return "logic"


TOKEN = re.compile(r"\\\S+\s|[A-Za-z_][\w$]*|\d+'[sS]?[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[\[\]{}:,()=;.]")


def tokens(text):
    for match in TOKEN.finditer(text):
        yield match.group(0).strip()


def constant_bits(literal):
    width, value = literal.split("'")
    base = value[0].lower()
    if base == "s":
        value = value[1:]
        base = value[0].lower()
    digits = value[1:].replace("_", "")
    width = int(width)
    if "x" in digits.lower() or "z" in digits.lower():
        return ["const"] * width
    number = int(digits, {"b": 2, "h": 16, "d": 10}[base])
    return [f"const{(number >> bit) & 1}" for bit in range(width)]


class Netlist:
    def __init__(self, path, top):
        with open(path, errors="replace") as handle:
            text = handle.read()
        text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        body = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule\b", text, re.S)
        if not body:
            fail(f"module {top} not found in {path}")
        self.ranges = {}
        self.inputs = []
        self.outputs = []
        self.instances = []
        self.assigns = []
        self.parse(body.group(1))

    def bits(self, name):
        low, high = self.ranges.get(name, (None, None))
        if low is None:
            return [name]
        return [f"{name}[{bit}]" for bit in range(low, high + 1)]

    def expression(self, items, position):
        """Bits of one expression, most significant first, and the next position."""
        item = items[position]
        if item == "{":
            result = []
            position += 1
            while items[position] != "}":
                part, position = self.expression(items, position)
                result += part
                if items[position] == ",":
                    position += 1
            return result, position + 1
        if "'" in item:
            return list(reversed(constant_bits(item))), position + 1
        name = item
        position += 1
        if position < len(items) and items[position] == "[":
            first = int(items[position + 1])
            if items[position + 2] == ":":
                second = int(items[position + 3])
                position += 5
                step = -1 if first >= second else 1
                return [f"{name}[{bit}]" for bit in range(first, second + step, step)], position
            return [f"{name}[{first}]"], position + 3
        return list(reversed(self.bits(name))), position

    def parse(self, text):
        for statement in text.split(";"):
            items = list(tokens(statement))
            if not items:
                continue
            head = items[0]
            if head in ("input", "output", "wire", "inout", "reg"):
                position = 1
                low = high = None
                if position < len(items) and items[position] == "[":
                    msb, lsb = int(items[position + 1]), int(items[position + 3])
                    low, high = min(msb, lsb), max(msb, lsb)
                    position += 5
                for name in items[position:]:
                    if name == ",":
                        continue
                    if low is not None:
                        self.ranges[name] = (low, high)
                    if head == "input":
                        self.inputs.append(name)
                    elif head == "output":
                        self.outputs.append(name)
            elif head == "assign":
                left, position = self.expression(items, 1)
                if items[position] != "=":
                    fail(f"unparsed assign: {statement.strip()[:120]}")
                right, _ = self.expression(items, position + 1)
                if len(left) != len(right):
                    fail(f"assign of unequal widths: {statement.strip()[:120]}")
                self.assigns += list(zip(left, right))
            elif head in ("module", "endmodule", "parameter", "localparam"):
                continue
            elif len(items) > 2 and items[2] == "(":
                cell, instance = items[0], items[1]
                pins = {}
                position = 3
                while position < len(items) and items[position] == ".":
                    pin = items[position + 1]
                    if items[position + 2] != "(":
                        fail(f"unparsed connection in {instance}")
                    if items[position + 3] == ")":
                        pins[pin] = []
                        position += 4
                    else:
                        pins[pin], position = self.expression(items, position + 3)
                        position += 1
                    if position < len(items) and items[position] == ",":
                        position += 1
                self.instances.append((cell, instance, pins))
            elif items[0] == "(":
                continue
            else:
                fail(f"unparsed statement: {statement.strip()[:120]}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files or globs (.lib or .lib.gz)")
    parser.add_argument("--limit", type=int, default=40, help="violations printed in full")
    arguments = parser.parse_args()

    paths = []
    for pattern in arguments.liberty:
        found = sorted(glob.glob(pattern))
        if not found:
            fail(f"no Liberty file matches {pattern}")
        paths += found
    print(f"check_port_registers: reading {len(paths)} Liberty files")
    cells = read_liberty(paths)
    kinds = {name: classify(cell) for name, cell in cells.items()}

    print(f"check_port_registers: reading {arguments.netlist}, top {arguments.top}")
    netlist = Netlist(arguments.netlist, arguments.top)
    exempt = EXEMPT.get(arguments.top, {})

    # Join the bits that assign statements alias
    parent = {}

    def find(bit):
        parent.setdefault(bit, bit)
        while parent[bit] != bit:
            parent[bit] = parent[parent[bit]]
            bit = parent[bit]
        return bit

    for left, right in netlist.assigns:
        parent[find(left)] = find(right)

    # Drivers and loads of every net
    drivers = {}
    loads = {}
    for cell, instance, pins in netlist.instances:
        if cell not in cells:
            fail(f"cell {cell} of {instance} is in no Liberty file")
        for pin, bits in pins.items():
            base = re.sub(r"\[\d+\]$", "", pin)
            direction = cells[cell]["pins"].get(pin) or cells[cell]["pins"].get(base)
            if direction is None:
                fail(f"pin {pin} of cell {cell} has no direction")
            for index, bit in enumerate(reversed(bits)):
                net = find(bit)
                entry = (cell, instance, pin if len(bits) == 1 else f"{pin}[{index}]")
                if direction == "output":
                    drivers.setdefault(net, []).append(entry)
                else:
                    loads.setdefault(net, []).append(entry)
    port_bits = {}
    for name in netlist.inputs + netlist.outputs:
        for bit in netlist.bits(name):
            port_bits.setdefault(find(bit), []).append(bit)

    violations = []
    notes = []
    checked = 0

    instance_pins = {instance: (cell, pins) for cell, instance, pins in netlist.instances}

    def cell_output(instance):
        cell, pins = instance_pins[instance]
        for pin, bits in pins.items():
            if cells[cell]["pins"].get(pin) == "output":
                return find(bits[0])
        return None

    # An inverter right at a register counts as part of it, because the kit's scan-capable flops
    # (DFFHQN) have an inverted output alone
    def inverter_nets(instance):
        cell, pins = instance_pins[instance]
        source = target = None
        for pin, bits in pins.items():
            if cells[cell]["pins"].get(pin) == "output":
                target = find(bits[0])
            else:
                source = find(bits[0])
        return source, target

    def inverter_into_registers(instance):
        _, target = inverter_nets(instance)
        return bool(loads.get(target)) and all(kinds[c] == "sequential" for c, _, _ in loads[target])

    def inverter_from_register(instance):
        source, _ = inverter_nets(instance)
        return any(kinds[c] == "sequential" for c, _, _ in drivers.get(source, []))

    # Inputs: every load is a flop or macro, at most one buffer on the way
    output_names = set(netlist.outputs)
    input_names = set(netlist.inputs)

    def ports_on(net, names):
        return [b for b in port_bits.get(net, []) if re.sub(r"\[\d+\]$", "", b) in names]

    for name in netlist.inputs:
        if name in exempt:
            continue
        for bit in netlist.bits(name):
            checked += 1
            net = find(bit)
            if net.startswith("const"):
                violations.append(f"{bit}: input tied to a constant in the netlist")
                continue
            frontier = [(net, 0, bit)]
            while frontier:
                current, buffers, path = frontier.pop()
                for other in ports_on(current, output_names):
                    violations.append(f"{bit}: feeds output {other}: {path}")
                for cell, instance, pin in loads.get(current, []):
                    kind = kinds[cell]
                    step = f"{path} -> {instance}/{pin} ({cell})"
                    if kind == "sequential":
                        if buffers > 1:
                            violations.append(f"{bit}: {buffers} buffers before a register: {step}")
                    elif kind == "buffer":
                        frontier.append((cell_output(instance), buffers + 1, step))
                    elif kind == "inverter" and inverter_into_registers(instance):
                        if buffers > 1:
                            violations.append(f"{bit}: {buffers} buffers before a register: {step}")
                    else:
                        violations.append(f"{bit}: logic before a register: {step}")
            if not loads.get(net) and not ports_on(net, output_names):
                notes.append(f"{bit}: no load")

    # Outputs: driven by a flop or macro, at most one buffer on the way
    for name in netlist.outputs:
        if name in exempt:
            continue
        for bit in netlist.bits(name):
            checked += 1
            net = find(bit)
            buffers = 0
            path = bit
            while True:
                if net.startswith("const"):
                    notes.append(f"{bit}: constant {net[-1:]}")
                    break
                sources = drivers.get(net, [])
                if not sources:
                    inputs_here = ports_on(net, input_names)
                    if inputs_here:
                        violations.append(f"{bit}: driven straight from input {inputs_here[0]}")
                    else:
                        violations.append(f"{bit}: undriven")
                    break
                if len(sources) > 1:
                    violations.append(f"{bit}: {len(sources)} drivers")
                    break
                cell, instance, pin = sources[0]
                kind = kinds[cell]
                path = f"{instance}/{pin} ({cell}) -> {path}"
                if kind == "sequential":
                    if buffers > 1:
                        violations.append(f"{bit}: {buffers} buffers after a register: {path}")
                    break
                if kind == "tie":
                    notes.append(f"{bit}: tie cell {cell}")
                    break
                if kind == "inverter" and inverter_from_register(instance):
                    if buffers > 1:
                        violations.append(f"{bit}: {buffers} buffers after a register: {path}")
                    break
                if kind == "buffer":
                    buffers += 1
                    _, pins = instance_pins[instance]
                    source = [bits for p, bits in pins.items() if cells[cell]["pins"].get(p) == "input"]
                    net = find(source[0][0])
                    continue
                violations.append(f"{bit}: logic after a register: {path}")
                break

    # Report
    for name in sorted(exempt):
        if name in netlist.inputs or name in netlist.outputs:
            print(f"check_port_registers: exempt {name}: {exempt[name]}")
    grouped = {}
    for note in notes:
        port = re.sub(r"\[\d+\]", "", note.split(":")[0])
        grouped.setdefault((port, note.split(":", 1)[1].strip()), 0)
        grouped[(port, note.split(":", 1)[1].strip())] += 1
    for (port, text), count in sorted(grouped.items()):
        print(f"check_port_registers: note {port}: {text} ({count} bits)")
    by_port = {}
    for violation in violations:
        port = re.sub(r"\[\d+\]", "", violation.split(":")[0])
        by_port.setdefault(port, []).append(violation)
    shown = 0
    for port in sorted(by_port):
        print(f"check_port_registers: VIOLATION {port}: {len(by_port[port])} paths")
        for violation in by_port[port][:3]:
            if shown < arguments.limit:
                print(f"    {violation}")
                shown += 1
    print(f"check_port_registers: {checked} port bits checked, {len(violations)} violations on {len(by_port)} ports")
    if violations:
        print("check_port_registers: FAIL")
        return 1
    print("check_port_registers: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
