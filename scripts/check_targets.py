#!/usr/bin/env python3
"""Targets of the statement of work that sign-off does not measure."""

import argparse
import json
import os
import re
import statistics
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LEVELS = ("rtu_lane", "rtu_queue", "rtu_top")
PARTITIONS = ("rtu_lane", "rtu_queue")
INSTANCES = {"rtu_lane": 4, "rtu_queue": 1, "rtu_top": 1}

# utilization of each partition, measured on the routed database, that fixes the outlines
UTILIZATION_PCT = 56.0
ROUTED_FLOOR_PCT = 55.0

# top channels between partitions and macros; a wider gap is a logic region, not a channel
CHANNEL_UM = 8.0
REGION_UM = 20.0

SLVT_SHARE_PCT = 25.0

# the static drop of 3% per rail is the sum of the top's drop and the worst partition's
IR_TOTAL_PCT = 3.0

REQUEUE_CYCLES = 7
CHAIN_FLOPS = 800

# Top signal wires that touch a partition within this margin of its edge reach its pins.
PIN_MARGIN_UM = 1.0


# database dump, run under openroad -python
def dump_database(odb_path, json_path):
    import odb

    database = odb.dbDatabase.create()
    odb.read_db(database, odb_path)
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    def box(shape):
        return [shape.xMin() / dbu, shape.yMin() / dbu, shape.xMax() / dbu, shape.yMax() / dbu]

    print(f"check_targets: reading {block.getName()} from {odb_path}", flush=True)
    dump = {"block": block.getName(), "odb": odb_path, "die": box(block.getDieArea()), "core": box(block.getCoreArea()),
            "cell_area": 0.0, "tap_area": 0.0, "unplaced": 0, "macros": [], "vt": {}, "chains": [],
            "signal_layers": {}, "over_partitions": {}, "supply_layers": {}}

    # cells, taps, macros and threshold flavours
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            dump["macros"].append({"name": inst.getName().replace("\\", ""), "master": master.getName(), "box": box(inst.getBBox())})
            continue
        if master.isFiller() or master.getName().startswith(("FILLER", "DECAP")):
            continue
        if not inst.isPlaced():
            dump["unplaced"] += 1
        area = master.getWidth() * master.getHeight() / dbu / dbu
        if master.getType() == "CORE_WELLTAP":
            dump["tap_area"] += area
            continue
        dump["cell_area"] += area
        match = re.search(r"_ASAP7_75t_(\w+)$", master.getName())
        flavour = match.group(1) if match else "other"
        dump["vt"][flavour] = dump["vt"].get(flavour, 0) + 1

    # signal wires by layer, and top wires over the partitions
    partitions = [macro["box"] for macro in dump["macros"] if macro["master"] in PARTITIONS]
    inner = [[b[0] + PIN_MARGIN_UM, b[1] + PIN_MARGIN_UM, b[2] - PIN_MARGIN_UM, b[3] - PIN_MARGIN_UM] for b in partitions]

    def add_segment(layer, first, second):
        length = (abs(second[0] - first[0]) + abs(second[1] - first[1])) / dbu
        dump["signal_layers"][layer] = dump["signal_layers"].get(layer, 0.0) + length
        x0, x1 = sorted((first[0] / dbu, second[0] / dbu))
        y0, y1 = sorted((first[1] / dbu, second[1] / dbu))
        for b in inner:
            if x0 < b[2] and b[0] < x1 or x0 == x1 and b[0] < x0 < b[2]:
                if y0 < b[3] and b[1] < y1 or y0 == y1 and b[1] < y0 < b[3]:
                    over = min(x1, b[2]) - max(x0, b[0]) + min(y1, b[3]) - max(y0, b[1])
                    dump["over_partitions"][layer] = dump["over_partitions"].get(layer, 0.0) + max(over, 0.0)

    decoder = odb.dbWireDecoder()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            layers = set()
            for swire in net.getSWires():
                for shape in swire.getWires():
                    if shape.isVia():
                        continue
                    layers.add(shape.getTechLayer().getName())
            dump["supply_layers"][net.getName()] = sorted(layers)
            continue
        wire = net.getWire()
        if wire is None:
            continue
        decoder.begin(wire)
        layer = None
        point = None
        while True:
            operation = decoder.next()
            if operation == odb.dbWireDecoder.END_DECODE:
                break
            if operation in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                             odb.dbWireDecoder.VWIRE):
                layer = decoder.getLayer().getName()
                point = None
            elif operation in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
                current = decoder.getPoint() if operation == odb.dbWireDecoder.POINT else decoder.getPoint_ext()[:2]
                if point is not None and layer is not None:
                    add_segment(layer, point, current)
                point = current
            elif operation in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
                via = decoder.getVia() if operation == odb.dbWireDecoder.VIA else decoder.getTechVia()
                layer = via.getTopLayer().getName() if layer == via.getBottomLayer().getName() else via.getBottomLayer().getName()
            elif operation == odb.dbWireDecoder.RECT:
                dump["signal_layers"].setdefault(layer, 0.0)

    # scan chains, followed from each scan_in bit through buffers and inverters
    print("check_targets: tracing scan chains", flush=True)

    def followers(net):
        found = []
        stack = [net]
        seen = set()
        while stack:
            net = stack.pop()
            if net is None or net.getName() in seen:
                continue
            seen.add(net.getName())
            for bterm in net.getBTerms():
                if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out"):
                    found.append(("port", bterm.getName()))
            for iterm in net.getITerms():
                inst = iterm.getInst()
                master = inst.getMaster()
                pin = iterm.getMTerm().getName()
                if not iterm.isInputSignal():
                    continue
                if master.isBlock():
                    if pin.startswith("scan_in"):
                        found.append(("block", inst.getName(), pin))
                elif pin == "SI" and master.getName().startswith("SDFH"):
                    found.append(("flop", inst.getName()))
                elif pin == "A" and re.match(r"(BUF|HB\d|INV|CKINV)", master.getName()):
                    output = inst.findITerm("Y")
                    if output is not None:
                        stack.append(output.getNet())
        return found

    roots = {}

    def clock_root(net):
        """The port that a clock net comes from, through the tree's buffers, inverters and clock gates."""
        passed = []
        root = "none"
        while net is not None and len(passed) < 64:
            if net.getName() in roots:
                root = roots[net.getName()]
                break
            passed.append(net.getName())
            ports = [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
            if ports:
                root = ports[0]
                break
            drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
            if len(drivers) != 1:
                break
            inst = drivers[0].getInst()
            master = inst.getMaster().getName()
            if not re.match(r"(BUF|HB\d|INV|CKINV|ICG)", master):
                root = "inst:" + inst.getName()
                break
            source = inst.findITerm("CLK" if master.startswith("ICG") else "A")
            net = source.getNet() if source is not None else None
        for name in passed:
            roots[name] = root
        return root

    for bterm in sorted(block.getBTerms(), key=lambda item: item.getName()):
        match = re.fullmatch(r"scan_in\[(\d+)\]", bterm.getName())
        if not match:
            continue
        chain = {"bit": int(match.group(1)), "flops": 0, "clocks": [], "partition": None, "end": None, "problem": None}
        net = bterm.getNet()
        names = set()
        while True:
            found = followers(net)
            if len(found) != 1:
                chain["problem"] = f"after {chain['flops']} flops the chain reaches {len(found)} scan inputs or outputs"
                break
            item = found[0]
            if item[0] == "port":
                chain["end"] = item[1]
                break
            if item[0] == "block":
                inst = block.findInst(item[1])
                if chain["partition"] is not None or chain["flops"]:
                    chain["problem"] = f"the chain enters {item[1]} after {chain['flops']} own flops or another partition"
                    break
                chain["partition"] = [item[1], inst.getMaster().getName(), item[2]]
                output = inst.findITerm(item[2].replace("scan_in", "scan_out"))
                net = output.getNet() if output is not None else None
                if net is None:
                    chain["problem"] = f"{item[1]} has no net on its scan output"
                    break
                continue
            if chain["partition"] is not None:
                chain["problem"] = f"the chain leaves {chain['partition'][0]} into the top's own flop {item[1]}"
                break
            if item[1] in names:
                chain["problem"] = f"the chain loops at {item[1]}"
                break
            names.add(item[1])
            inst = block.findInst(item[1])
            chain["flops"] += 1
            clock_name = clock_root(inst.findITerm("CLK").getNet())
            if clock_name not in chain["clocks"]:
                chain["clocks"].append(clock_name)
            net = inst.findITerm("QN").getNet()
        dump["chains"].append(chain)

    with open(json_path, "w") as stream:
        json.dump(dump, stream)
    print(f"check_targets: dump written to {json_path}", flush=True)


# checks, run under the system's python
class Checks:
    def __init__(self):
        self.failed = []

    def result(self, name, ok, figure):
        verdict = "PASS" if ok else "FAIL"
        print(f"{verdict} {name}: {figure}", flush=True)
        if not ok:
            self.failed.append(name)


def area(box):
    return max(0.0, box[2] - box[0]) * max(0.0, box[3] - box[1])


def check_utilization(checks, dumps, routed):
    for level in PARTITIONS:
        dump = dumps[level]
        macro_area = sum(area(macro["box"]) for macro in dump["macros"])
        free = area(dump["core"]) - macro_area
        used = dump["cell_area"] + dump["tap_area"]
        percent = 100.0 * used / free if free > 0 else float("inf")
        ok = percent <= UTILIZATION_PCT and (not routed or percent >= ROUTED_FLOOR_PCT) and dump["unplaced"] == 0
        rule = f"at most {UTILIZATION_PCT}%" + (f" and at least {ROUTED_FLOOR_PCT}% when routed" if routed else "")
        checks.result(f"a utilization {level}", ok,
                      f"{percent:.2f}% ({dump['cell_area']:.1f} um2 of cells and {dump['tap_area']:.1f} um2 of taps over "
                      f"{free:.1f} um2 of core less macros; {rule}; {dump['unplaced']} cells unplaced)")


def channel_between(first, second):
    """The gap and the region between two boxes that face each other, or None."""
    if first[1] < second[3] and second[1] < first[3]:
        left, right = sorted((first, second), key=lambda item: item[0])
        return right[0] - left[2], [left[2], max(first[1], second[1]), right[0], min(first[3], second[3])]
    if first[0] < second[2] and second[0] < first[2]:
        lower, upper = sorted((first, second), key=lambda item: item[1])
        return upper[1] - lower[3], [max(first[0], second[0]), lower[3], min(first[2], second[2]), upper[1]]
    return None


def check_channels(checks, dump):
    objects = dump["macros"]
    if not any(item["master"] in PARTITIONS for item in objects):
        checks.result("b channels rtu_top", False, "the top's database holds no partition")
        return
    widest = 0.0
    channels = 0
    for index, first in enumerate(objects):
        for second in objects[index + 1:]:
            facing = channel_between(first["box"], second["box"])
            if facing is None or facing[0] <= 0 or facing[0] >= REGION_UM:
                continue

            # skip a pair with a third object in the gap between them
            gap, region = facing
            if any(other is not first and other is not second and
                   other["box"][0] < region[2] and region[0] < other["box"][2] and
                   other["box"][1] < region[3] and region[1] < other["box"][3] for other in objects):
                continue
            channels += 1
            widest = max(widest, gap)
            ok = gap <= CHANNEL_UM
            print(f"  channel {first['name']} to {second['name']}: {gap:.2f} um", flush=True)
            if not ok:
                checks.result(f"b channel {first['name']} to {second['name']}", ok, f"{gap:.2f} um (at most {CHANNEL_UM} um)")
    checks.result("b channels rtu_top", channels > 0 and widest <= CHANNEL_UM,
                  f"{channels} gaps below {REGION_UM} um between partitions and macros, widest {widest:.2f} um "
                  f"(at most {CHANNEL_UM} um)")


def check_vt(checks, dumps):
    totals = {}
    for level in LEVELS:
        counts = dumps[level]["vt"]
        cells = sum(counts.values())
        slvt = counts.get("SL", 0)
        share = 100.0 * slvt / cells if cells else float("inf")
        checks.result(f"c SLVT {level}", cells > 0 and share <= SLVT_SHARE_PCT,
                      f"{share:.1f}% ({slvt} of {cells} cells; at most {SLVT_SHARE_PCT}%)")
        for flavour, count in counts.items():
            totals[flavour] = totals.get(flavour, 0) + INSTANCES[level] * count
    cells = sum(totals.values())
    share = 100.0 * totals.get("SL", 0) / cells if cells else float("inf")
    checks.result("c SLVT chip", cells > 0 and share <= SLVT_SHARE_PCT,
                  f"{share:.1f}% ({totals.get('SL', 0)} of {cells} cells with four lanes; at most {SLVT_SHARE_PCT}%)")


def ir_drops(path):
    """{net: drop in % of the supply} from a signoff report.json that ran the check ir."""
    report = json.load(open(path))
    check = report.get("checks", {}).get("ir")
    if check is None:
        raise ValueError(f"{path} has no result of the check ir")
    drops = {}
    for item in check["items"]:
        match = re.fullmatch(r"drop/(\S+)", item["name"])
        if not match:
            continue
        value = re.match(r"([-+0-9.eE]+) %", item["text"])
        if not value:
            raise ValueError(f"{path}: item {item['name']} is not understood: {item['text']}")
        drops[match.group(1)] = float(value.group(1))
    if not drops:
        raise ValueError(f"{path}: the check ir gave no drop ({check['status']}: "
                         f"{'; '.join(item['text'] for item in check['items'])[:300]})")
    return drops


def check_ir(checks, reports):
    try:
        drops = {level: ir_drops(reports[level]) for level in LEVELS}
    except (OSError, ValueError, KeyError) as error:
        checks.result("d IR split", False, f"cannot read the drops: {error}")
        return
    for net in sorted(drops["rtu_top"]):
        worst = max(PARTITIONS, key=lambda level: drops[level].get(net, float("inf")))
        missing = [level for level in PARTITIONS if net not in drops[level]]
        total = drops["rtu_top"][net] + drops[worst].get(net, float("inf"))
        checks.result(f"d IR {net}", not missing and total <= IR_TOTAL_PCT,
                      f"{total:.3f}% (top {drops['rtu_top'][net]:.3f}% + {worst} {drops[worst].get(net, float('nan')):.3f}%; "
                      f"at most {IR_TOTAL_PCT}%)" + (f"; no drop of {net} in {', '.join(missing)}" if missing else ""))


# The bench runs with this monitor bound into the top. It prints each lane exit that the top accepts
# and each head/tail table write of the queue that makes a ray the tail of its treelet's list.
REQUEUE_MONITOR = """
module requeue_monitor
  import rtu_pkg::*;
(
  input logic clk,
  input logic [LANES-1:0] exit_valid,
  input logic [LANES-1:0] exit_ready,
  input exit_record_t exit_data [LANES],
  input logic table_write_enable,
  input logic [63:0] table_write_data,
  input logic [63:0] table_write_mask
);
  localparam int TAIL_LSB = RAY_ID_W + NODE_W;
  longint cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    for (int lane = 0; lane < LANES; lane++)
      if (exit_valid[lane] && exit_ready[lane])
        $display("REQUEUE exit lane %0d ray %0d cycle %0d", lane, exit_data[lane].ray, cycle);
    if (table_write_enable && table_write_mask[TAIL_LSB])
      $display("REQUEUE write ray %0d cycle %0d", table_write_data[TAIL_LSB +: RAY_ID_W], cycle);
  end
endmodule

bind rtu_top requeue_monitor requeue_monitor_0 (
  .clk(clk),
  .exit_valid(exit_valid),
  .exit_ready(exit_ready),
  .exit_data(exit_data),
  .table_write_enable(u_queue.table_write_enable),
  .table_write_data(u_queue.table_write_data),
  .table_write_mask(u_queue.table_write_mask)
);
"""


def run_requeue_bench(work):
    os.makedirs(work, exist_ok=True)
    monitor = os.path.join(work, "requeue_monitor.sv")
    with open(monitor, "w") as stream:
        stream.write(REQUEUE_MONITOR)
    design = json.load(open(os.path.join(ROOT, "design.json")))
    models = [macro.get("model") or [] for macro in design.get("macros", [])]
    sources = design["files"] + [path for model in models for path in ([model] if isinstance(model, str) else model)]
    bench = design["bench"]["files"]
    top = design["bench"]["top"]
    workload = design["bench"]["plusargs"][0].split()
    print("check_targets: building the top bench with the requeue monitor (Verilator)", flush=True)
    build = subprocess.run(["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
                            "-Wno-style", "-j", os.environ.get("CHECK_TARGETS_JOBS", "3"), "--top-module", top, "-Mdir", os.path.join(work, "obj"),
                            "-o", "bench", *sources, *bench, monitor],
                           cwd=ROOT, capture_output=True, text=True)
    with open(os.path.join(work, "build.log"), "w") as stream:
        stream.write(build.stdout + build.stderr)
    if build.returncode != 0:
        raise RuntimeError(f"the bench does not build, see {work}/build.log")
    log = os.path.join(work, "workload.log")
    print(f"check_targets: running the bench's first run, {' '.join(workload)}", flush=True)
    with open(log, "w") as stream:
        subprocess.run([os.path.join(work, "obj", "bench"), *workload, "+period_ns=1.0667"], cwd=ROOT,
                       stdout=stream, stderr=subprocess.STDOUT)
    return log


def check_requeue(checks, log):
    exits = []
    writes = {}
    try:
        text = open(log).read()
    except OSError as error:
        checks.result("e requeue loop", False, f"cannot read {log}: {error}")
        return
    for line in text.splitlines():
        if not line.startswith("REQUEUE"):
            continue
        match = re.fullmatch(r"REQUEUE exit lane (\d+) ray (\d+) cycle (\d+)", line)
        if match:
            exits.append((int(match.group(2)), int(match.group(3))))
            continue
        match = re.fullmatch(r"REQUEUE write ray (\d+) cycle (\d+)", line)
        if match:
            writes.setdefault(int(match.group(1)), []).append(int(match.group(2)))
            continue
        checks.result("e requeue loop", False, f"unparsed line in {log}: {line}")
        return
    passed = "BENCH PASS" in text and "BENCH FAIL" not in text
    latencies = []
    lost = 0
    for ray, cycle in exits:
        later = [write for write in writes.get(ray, []) if write > cycle]
        if later:
            latencies.append(min(later) - cycle)
        else:
            lost += 1
    if not latencies or not passed:
        checks.result("e requeue loop", False,
                      f"{len(exits)} exits and {sum(len(item) for item in writes.values())} tail writes in {log}, "
                      f"bench {'passed' if passed else 'did not pass'}")
        return
    fastest = min(latencies)
    slow = sum(1 for latency in latencies if latency > REQUEUE_CYCLES)
    checks.result("e requeue loop", fastest <= REQUEUE_CYCLES and lost == 0,
                  f"table write in cycle {fastest} without contention, where cycle 0 holds the record in the lane's "
                  f"exit register (at most {REQUEUE_CYCLES}); over {len(latencies)} exits median {statistics.median(latencies):g}, "
                  f"longest {max(latencies)}, {slow} above {REQUEUE_CYCLES} while waiting for the append arbiter or an "
                  f"earlier leaf request; {lost} exits with no write")


def check_chains(checks, dumps, constants):
    for level in LEVELS:
        dump = dumps[level]
        chains = dump["chains"]
        problems = [f"scan_in[{chain['bit']}]: {chain['problem']}" for chain in chains if chain["problem"]]
        own = [chain for chain in chains if chain["flops"]]
        longest = max((chain["flops"] for chain in own), default=0)
        for chain in chains:
            end = f"scan_out[{chain['bit']}]"
            if not chain["problem"] and chain["end"] != end:
                problems.append(f"scan_in[{chain['bit']}] ends at {chain['end']}")
            if len(chain["clocks"]) > 1:
                problems.append(f"scan_in[{chain['bit']}] mixes clocks {chain['clocks']}")
            if level != "rtu_top" and chain["partition"] is not None:
                problems.append(f"scan_in[{chain['bit']}] passes {chain['partition'][0]}")
            if chain["flops"] == 0 and chain["partition"] is None and not chain["problem"]:
                problems.append(f"scan_in[{chain['bit']}] holds no flop")
        expected = {"rtu_lane": constants["LANE_CHAINS"], "rtu_queue": constants["QUEUE_CHAINS"],
                    "rtu_top": constants["CHIP_CHAINS"]}[level]
        if len(chains) != expected:
            problems.append(f"{len(chains)} scan inputs, the package gives {expected}")
        passing = sum(1 for chain in chains if chain["partition"] is not None)
        checks.result(f"f chains {level}", not problems and longest <= CHAIN_FLOPS and own,
                      f"{len(own)} own chains of at most {longest} flops (at most {CHAIN_FLOPS})"
                      + (f", {passing} through a partition alone" if level == "rtu_top" else "")
                      + "".join(f"; {problem}" for problem in problems[:5])
                      + (f"; {len(problems) - 5} more" if len(problems) > 5 else ""))


def check_layers(checks, dumps):
    for level in LEVELS:
        dump = dumps[level]
        layers = dump["signal_layers"]
        if not layers:
            checks.result(f"g layers {level}", False, "no signal wires: the database is not routed")
            continue
        highest = max(layers, key=lambda name: int(re.sub(r"\D", "", name) or 0))
        supply = {net: ", ".join(names) for net, names in dump["supply_layers"].items()}
        if level == "rtu_top":
            over = {name: length for name, length in dump["over_partitions"].items() if name != "M7" and length > 0}
            power = all({"M8", "M9"} <= set(dump["supply_layers"].get(net, [])) for net in ("VDD", "VSS"))
            checks.result(f"g layers {level}", not over and power,
                          f"signals up to {highest}; over the partitions "
                          + (", ".join(f"{length:.1f} um on {name}" for name, length in sorted(over.items())) or "M7 alone")
                          + f"; supplies {supply} (M8 and M9 must carry VDD and VSS)")
        else:
            pins = all("M6" in names for names in dump["supply_layers"].values())
            checks.result(f"g layers {level}", pins and bool(dump["supply_layers"]),
                          f"signals up to {highest}; supplies {supply} (power pins on M6)")
    print("note: signal wires above M6 in a partition or above M7 at the top are judged by signoff's routing check "
          "(top_layer), and are not judged here", flush=True)


def package_constants():
    text = open(os.path.join(ROOT, "rtl", "rtu_pkg.sv")).read()
    values = {}
    for name, expression in re.findall(r"localparam\s+int\s+(\w+)\s*=\s*([^;]+);", text):
        try:
            values[name] = int(eval(expression, {}, dict(values)))
        except (NameError, SyntaxError):
            pass
    return values


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--stage", choices=["final", "place"], default="final",
                        help="final: each level's 6_final.odb; place: its 3_place.odb, without the checks that need wires")
    parser.add_argument("--variant", default="eco",
                        help="flow variant of the final databases (default eco, the ECO rounds' results); "
                             "the placed stage is always base")
    parser.add_argument("--odb", action="append", default=[], metavar="LEVEL=PATH")
    parser.add_argument("--dump", action="append", default=[], metavar="LEVEL=JSON", help="a dump written earlier")
    parser.add_argument("--ir", action="append", default=[], metavar="LEVEL=REPORT",
                        help="signoff's report.json of a run with the check ir (default build/signoff/LEVEL_eco/report.json "
                             "for the variant eco, else build/signoff/LEVEL/report.json)")
    parser.add_argument("--requeue-log", help="a bench log with the requeue monitor's lines, instead of a fresh run")
    parser.add_argument("--only", default="abcdefg", help="letters of the checks to run")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "check_targets"))
    parser.add_argument("--dump-level", nargs=2, metavar=("ODB", "JSON"), help=argparse.SUPPRESS)
    arguments = parser.parse_args()

    if arguments.dump_level:
        dump_database(*arguments.dump_level)
        return 0

    os.makedirs(arguments.work, exist_ok=True)
    checks = Checks()
    odbs = dict(item.split("=", 1) for item in arguments.odb)
    dumps = {level: json.load(open(path)) for level, path in (item.split("=", 1) for item in arguments.dump)}
    needs_database = set(arguments.only) & set("abcfg")

    # dump each level's database
    for level in LEVELS if needs_database else ():
        if level in dumps:
            continue
        stage = "6_final" if arguments.stage == "final" else "3_place"
        variant = arguments.variant if arguments.stage == "final" else "base"
        path = odbs.get(level, os.path.join(ROOT, "build", level, "results", "asap7", level, variant, f"{stage}.odb"))
        json_path = os.path.join(arguments.work, f"{level}.json")
        if not os.path.exists(path):
            checks.result(f"database {level}", False, f"{path} is missing")
            continue
        print(f"check_targets: dumping {path}", flush=True)
        result = subprocess.run(["openroad", "-python", "-no_splash", "-exit", os.path.abspath(__file__),
                                 "--dump-level", path, json_path], capture_output=True, text=True)
        if result.returncode != 0 or not os.path.exists(json_path):
            sys.stdout.write(result.stdout[-3000:] + result.stderr[-3000:])
            checks.result(f"database {level}", False, f"the dump of {path} failed")
            continue
        dumps[level] = json.load(open(json_path))
        if dumps[level]["block"] != level:
            checks.result(f"database {level}", False, f"{path} holds {dumps[level]['block']}")
            del dumps[level]

    complete = all(level in dumps for level in LEVELS)
    routed = arguments.stage == "final"
    if "a" in arguments.only:
        if all(level in dumps for level in PARTITIONS):
            check_utilization(checks, dumps, routed)
        else:
            checks.result("a utilization", False, "a partition's database was not read")
    if "b" in arguments.only:
        if "rtu_top" in dumps:
            check_channels(checks, dumps["rtu_top"])
        else:
            checks.result("b channels", False, "the top's database was not read")
    if "c" in arguments.only:
        if complete:
            check_vt(checks, dumps)
        else:
            checks.result("c SLVT", False, "a level's database was not read")
    if "d" in arguments.only:
        suffix = "_eco" if arguments.variant == "eco" else ""
        reports = {level: os.path.join(ROOT, "build", "signoff", level + suffix, "report.json") for level in LEVELS}
        reports.update(dict(item.split("=", 1) for item in arguments.ir))
        check_ir(checks, reports)
    if "e" in arguments.only:
        log = arguments.requeue_log
        if log is None:
            try:
                log = run_requeue_bench(os.path.join(arguments.work, "requeue"))
            except (RuntimeError, OSError) as error:
                checks.result("e requeue loop", False, str(error))
        if log is not None:
            check_requeue(checks, log)
    if "f" in arguments.only:
        if complete:
            check_chains(checks, dumps, package_constants())
        else:
            checks.result("f chains", False, "a level's database was not read")
    if "g" in arguments.only:
        if complete:
            check_layers(checks, dumps)
        else:
            checks.result("g layers", False, "a level's database was not read")

    if checks.failed:
        print(f"check_targets: FAIL, {len(checks.failed)} failing: {', '.join(checks.failed)}")
        return 1
    print("check_targets: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
