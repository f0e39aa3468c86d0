"""Partition-output probe: compares the slack tables of view.tcl and flat.tcl (runs/pass10.rst).

python3 runs/pass10_probe/compare.py FOLDER
"""
import statistics
import sys


def load(path):
    table = {}
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if len(fields) == 4:
                table[(fields[0], fields[1])] = (fields[2], float(fields[3]))
    return table


def main(folder):
    view = load(f"{folder}/view_func.txt")
    flat = load(f"{folder}/flat_func.txt")
    rows = [(key, view[key][1], flat[key][1]) for key in view
            if key in flat and view[key][0] == "output"]
    if not rows:
        sys.exit("compare: no output port has a slack in both tables")
    for instance in sorted({key[0] for key, _, _ in rows}):
        own = [(v - f) for key, v, f in rows if key[0] == instance]
        print(f"{instance}: {len(own)} outputs, view less flat min {min(own):.1f} "
              f"median {statistics.median(own):.1f} max {max(own):.1f} ps")
    print("lowest flat slack at an output:")
    for key, v, f in sorted(rows, key=lambda row: row[2])[:6]:
        print(f"  {key[0]} {key[1]}: view {v:.1f} ps, flat {f:.1f} ps")


if __name__ == "__main__":
    main(sys.argv[1])
