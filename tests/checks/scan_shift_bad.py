#!/usr/bin/env python3
"""Bad netlists for scan_shift.py: a chain flop with its scan enable tied low, and two flops swapped."""

import re
import sys


def chain_list(path):
    chains = {}
    current = None
    for line in open(path):
        match = re.match(r"chain (\d+) ", line)
        if match:
            current = int(match.group(1))
            chains[current] = []
        elif line.startswith("  ") and current is not None:
            chains[current].append(line.strip().replace("\\", ""))
    return chains


def statement(text, name):
    """Start and end of the instance statement of name."""
    escaped = re.escape(name) if re.fullmatch(r"[A-Za-z_]\w*", name) else r"\\" + re.escape(name)
    match = re.search(r"\s" + escaped + r"\s+\(", text)
    if match is None:
        sys.exit(f"scan_shift_bad: instance {name} not found")
    return match.start(), text.index(";", match.start())


def main():
    netlist, chains_path, out = sys.argv[1:4]
    text = open(netlist).read()
    chains = chain_list(chains_path)

    # Tie SE of stage 100 of chain 2 low, so that it captures its functional input while the chain shifts.
    name = chains[2][100]
    start, end = statement(text, name)
    body, count = re.subn(r"\.SE\([^)]*\)", ".SE(1'b0)", text[start:end])
    if count != 1:
        sys.exit(f"scan_shift_bad: {name} has no SE connection")
    with open(f"{out}/se_low.v", "w") as stream:
        stream.write(text[:start] + body + text[end:])
    print(f"scan_shift_bad: se_low.v: SE of {name} (chain 2, stage 100) tied low")

    # Swap the scan inputs of stages 10 and 11 of chain 1, so that the chain no longer follows the list.
    first, second = chains[1][10], chains[1][11]
    spans = [statement(text, name) for name in (first, second)]
    inputs = [re.search(r"\.SI\(([^)]*)\)", text[start:end]).group(1) for start, end in spans]
    swapped = text
    for (start, end), old, new in sorted(zip(spans, inputs, reversed(inputs)), reverse=True):
        swapped = swapped[:start] + swapped[start:end].replace(f".SI({old})", f".SI({new})") + swapped[end:]
    with open(f"{out}/swapped.v", "w") as stream:
        stream.write(swapped)
    print(f"scan_shift_bad: swapped.v: scan inputs of {first} and {second} (chain 1, stages 10 and 11) swapped")


if __name__ == "__main__":
    main()
