#!/usr/bin/env python3
"""Global-route wire of a placed design by net class, and its share on overflowing gcell edges."""

import argparse
import collections
import re

GCELL = 6900
LAYERS = {"met1": "H", "met2": "V", "met3": "H", "met4": "V"}
PITCH = {"met1": 340, "met2": 460, "met3": 680, "met4": 920}

SEQUENTIAL = re.compile(r"__(s?e?df|s?dlclkp|dlx|dlr)")
CLOCK_GATE = re.compile(r"__s?dlclkp")
CLOCK_PINS = {"CLK", "GCLK", "clk0", "clk1"}

CLASSES = [
    "raw feedthrough",
    "count stream",
    "bin stream",
    "bank read data",
    "bank write data and rows",
    "twiddle reads",
    "rescale",
    "lane internal",
    "lane to post",
    "post to out",
    "sequencer to lanes and crossbar",
    "register interface",
    "scan chains",
    "scan_en and test_mode",
    "reset fanout",
    "clock-gate enables",
    "clock nets",
    "everything else",
]


def unescape(name):
    return name.replace("\\", "")


def read_lef_pins(paths):
    outputs = collections.defaultdict(set)
    sizes = {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and pin and words[1] == "OUTPUT":
                outputs[macro].add(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return outputs, sizes


def read_def(path):
    masters, places, nets = {}, {}, {}
    section = None
    text = open(path).read()
    for statement in text.split(";"):
        words = statement.split()
        while words and words[0] == "END":
            section = None
            words = words[2:]
        if words and words[0] in ("COMPONENTS", "NETS", "PINS", "SPECIALNETS"):
            section = words[0]
            words = words[2:]
        if not words or words[0] != "-":
            continue
        if section == "COMPONENTS":
            name = unescape(words[1])
            masters[name] = words[2]
            if "(" in words:
                at = words.index("(")
                places[name] = (int(words[at + 1]), int(words[at + 2]), words[at + 4])
        elif section == "NETS":
            name = unescape(words[1])
            pins = []
            for index, word in enumerate(words):
                if word == "(":
                    pins.append((unescape(words[index + 1]), words[index + 2]))
            nets[name] = pins
    return masters, places, nets


def read_guides(path):
    guides = collections.defaultdict(list)
    net = None
    for line in open(path):
        words = line.split()
        if len(words) == 1 and words[0] not in "()":
            net = unescape(words[0])
        elif len(words) == 5 and words[4] in LAYERS:
            guides[net].append((int(words[0]), int(words[1]), int(words[2]), int(words[3]), words[4]))
    return guides


def label(inst, master):
    if inst == "PIN":
        return None
    name = re.sub(r"\[\d+\]", "", inst)
    for pattern, unit in (
        (r"^u_raw_first\.", "raw_first"),
        (r"^u_raw_second\.", "raw_second"),
        (r"^u_accum\.", "accum"),
        (r"^u_out\.", "out"),
        (r"^g_bank\.u_bank\.(rd_data|read_return)", "bank_read"),
        (r"^g_bank\.u_bank\.u_sram", "bank_sram"),
        (r"^g_bank\.u_bank\.", "bank_write"),
        (r"^g_twiddle\.", "twiddle"),
        (r"^u_rescale\.", "rescale"),
        (r"^g_lane\.u_lane\.", "lane" + inst[inst.find("[") + 1:inst.find("]")]),
        (r"^g_lane\.u_post\.", "post"),
        (r"^u_seq\.", "seq"),
        (r"^u_csr\.", "csr"),
        (r"^u_(core|cfg)_reset\.", "reset"),
    ):
        if re.match(pattern, name):
            return unit
    return "other"


def port_label(port):
    for prefix, unit in (("raw_in", "raw_port"), ("raw_out", "raw_port"), ("cnt_", "cnt_port"),
                         ("bin_", "bin_port"), ("s_axi_", "axi_port"), ("scan_en", "scan_en"),
                         ("test_mode", "scan_en"), ("scan_in", "scan_port"), ("scan_out", "scan_port")):
        if port.startswith(prefix):
            return unit
    return "port"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--guides", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--resources", nargs=4, type=float, default=[159581, 173885, 185460, 173756],
                        help="derated resources of met1 to met4 from the global router's log")
    parser.add_argument("--report", help="congestion report of the global router")
    parser.add_argument("--nets", help="write each net's class and length here")
    parser.add_argument("--cross", nargs=4, type=float, metavar=("X1", "X2", "Y1", "Y2"),
                        help="table column from X1 to X2 and middle gap from Y1 to Y2, in um")
    args = parser.parse_args()

    outputs, sizes = read_lef_pins(args.lef)
    masters, places, nets = read_def(args.def_file)
    guides = read_guides(args.guides)

    def is_output(inst, pin):
        if inst == "PIN":
            return False
        return pin in outputs.get(masters.get(inst, ""), ())

    def is_endpoint(inst):
        master = masters.get(inst, "")
        return inst == "PIN" or bool(SEQUENTIAL.search(master)) or master.startswith("sky130_sram")

    # net graph through combinational cells
    driver_of, inputs_of, outputs_of = {}, collections.defaultdict(list), collections.defaultdict(list)
    for net, pins in nets.items():
        for inst, pin in pins:
            if inst == "PIN":
                continue
            if is_output(inst, pin):
                driver_of[net] = (inst, pin)
                outputs_of[inst].append(net)
            else:
                inputs_of[inst].append(net)

    sources, sinks = {}, {}

    def net_sources(start):
        stack = [start]
        while stack:
            net = stack[-1]
            if net in sources:
                stack.pop()
                continue
            result = set()
            pending = []
            ports = [pin for inst, pin in nets.get(net, []) if inst == "PIN"]
            driver = driver_of.get(net)
            if driver is None:
                result |= {port_label(port) for port in ports}
            elif is_endpoint(driver[0]):
                result.add(label(*driver))
            else:
                for other in inputs_of[driver[0]]:
                    if other in sources:
                        result |= sources[other]
                    elif other not in stack:
                        pending.append(other)
            if pending:
                stack.extend(pending)
                continue
            sources[net] = frozenset(result)
            stack.pop()
        return sources[start]

    def net_sinks(start):
        stack = [start]
        while stack:
            net = stack[-1]
            if net in sinks:
                stack.pop()
                continue
            result = set()
            pending = []
            for inst, pin in nets.get(net, []):
                if inst == "PIN":
                    result.add(port_label(pin))
                elif is_output(inst, pin):
                    continue
                elif is_endpoint(inst):
                    master = masters[inst]
                    if pin == "SCD":
                        result.add("scan_data")
                    elif pin == "SCE":
                        result.add("scan_enable_pin")
                    elif CLOCK_GATE.search(master) and pin == "GATE":
                        result.add("gate_enable")
                    elif pin in CLOCK_PINS:
                        result.add("clock_pin")
                    else:
                        result.add(label(inst, master))
                else:
                    for other in outputs_of[inst]:
                        if other in sinks:
                            result |= sinks[other]
                        elif other not in stack:
                            pending.append(other)
            if pending:
                stack.extend(pending)
                continue
            sinks[net] = frozenset(result)
            stack.pop()
        return sinks[start]

    def classify(net):
        pins = nets[net]
        if any(pin in CLOCK_PINS for inst, pin in pins if inst != "PIN") or net in ("core_clk", "cfg_clk"):
            return "clock nets"
        source = net_sources(net)
        sink = net_sinks(net)
        if sink and sink <= {"scan_data", "scan_port"}:
            return "scan chains"
        if source and source <= {"scan_en"}:
            return "scan_en and test_mode"
        if source and source <= {"reset", "port"}:
            return "reset fanout"
        if sink and sink <= {"gate_enable"}:
            return "clock-gate enables"
        data = source - {"reset", "scan_en", "port"}
        lanes = {unit for unit in data | sink if unit.startswith("lane")}
        if data & {"raw_first", "raw_second", "raw_port"} or sink & {"raw_first", "raw_second"}:
            return "raw feedthrough"
        if "cnt_port" in data:
            return "count stream"
        if "bin_port" in sink:
            return "bin stream"
        if "bank_read" in data or "bank_sram" in data:
            return "bank read data"
        if sink & {"bank_write", "bank_sram"}:
            return "bank write data and rows"
        if "twiddle" in data or "twiddle" in sink:
            return "twiddle reads" if lanes or "twiddle" in data else "register interface"
        if "rescale" in data or "rescale" in sink:
            return "rescale"
        if "post" in data and "out" in sink:
            return "post to out"
        if lanes and "post" in sink:
            return "lane to post"
        if len(lanes) == 1 and data <= lanes and sink - {"scan_data"} <= lanes:
            return "lane internal"
        if "seq" in data and lanes:
            return "sequencer to lanes and crossbar"
        if data & {"csr", "axi_port"} or sink & {"csr", "axi_port"}:
            return "register interface"
        return "everything else"

    # edge demand and capacity on the gcell grid
    macros = []
    for inst, master in masters.items():
        if master.startswith("sky130_sram") and inst in places:
            x, y, orient = places[inst]
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            macros.append((x, y, x + int(width * 1000), y + int(height * 1000)))
    die = re.search(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \)", open(args.def_file).read(2000000))
    die_x, die_y = int(die.group(1)), int(die.group(2))
    columns, rows = die_x // GCELL + 1, die_y // GCELL + 1

    free = [[1.0] * rows for _ in range(columns)]
    for x1, y1, x2, y2 in macros:
        for i in range(x1 // GCELL, x2 // GCELL + 1):
            for j in range(y1 // GCELL, y2 // GCELL + 1):
                overlap_x = max(0, min(x2, (i + 1) * GCELL) - max(x1, i * GCELL))
                overlap_y = max(0, min(y2, (j + 1) * GCELL) - max(y1, j * GCELL))
                if i < columns and j < rows:
                    free[i][j] -= overlap_x * overlap_y / GCELL ** 2

    def edges(rect):
        x1, y1, x2, y2, layer = rect
        i1, j1, i2, j2 = x1 // GCELL, y1 // GCELL, (x2 - 1) // GCELL, (y2 - 1) // GCELL
        if i2 > i1:
            return [(layer, i, j1) for i in range(i1, i2)]
        if j2 > j1:
            return [(layer, i1, j) for j in range(j1, j2)]
        return []

    demand = collections.Counter()
    for net, rects in guides.items():
        for rect in rects:
            for edge in edges(rect):
                demand[edge] += 1

    capacity = {}
    for index, layer in enumerate(LAYERS):
        raw = {}
        for i in range(columns):
            for j in range(rows):
                if LAYERS[layer] == "H":
                    if i + 1 >= columns:
                        continue
                    share = min(free[i][j], free[i + 1][j])
                else:
                    if j + 1 >= rows:
                        continue
                    share = min(free[i][j], free[i][j + 1])
                raw[(layer, i, j)] = max(0.0, share) * GCELL / PITCH[layer]
        scale = args.resources[index] / sum(raw.values())
        for edge, tracks in raw.items():
            capacity[edge] = int(tracks * scale)
    overflowing = {edge for edge, used in demand.items() if used > capacity.get(edge, 0)}
    print("layer  demand  capacity  overflow  edges over")
    for layer in LAYERS:
        used = sum(count for edge, count in demand.items() if edge[0] == layer)
        held = sum(tracks for edge, tracks in capacity.items() if edge[0] == layer)
        over = sum(demand[edge] - capacity.get(edge, 0) for edge in overflowing if edge[0] == layer)
        count = sum(1 for edge in overflowing if edge[0] == layer)
        print(f"{layer}  {used:7d}  {held:8d}  {over:8d}  {count:6d}")

    # gcells that the router reports as congested
    reported = set()
    if args.report:
        for match in re.finditer(r"bbox = \(([\d.]+), ([\d.]+)\)", open(args.report).read()):
            reported.add((int(float(match.group(1)) * 1000) // GCELL, int(float(match.group(2)) * 1000) // GCELL))

    def in_cross(edge):
        if not args.cross:
            return False
        x, y = (edge[1] + 0.5) * GCELL / 1000, (edge[2] + 0.5) * GCELL / 1000
        x1, x2, y1, y2 = args.cross
        return x1 <= x <= x2 or y1 <= y <= y2

    totals = {name: [0, 0, 0, 0, 0, 0] for name in CLASSES}
    class_demand = {name: collections.Counter() for name in CLASSES}
    listing = open(args.nets, "w") if args.nets else None
    for net in nets:
        rects = guides.get(net, [])
        if not rects and not nets[net]:
            continue
        name = classify(net)
        length = over = hot = blamed = middle = 0
        for rect in rects:
            for edge in edges(rect):
                length += GCELL
                if edge in overflowing:
                    class_demand[name][edge] += 1
                    over += GCELL
                    share = (demand[edge] - capacity.get(edge, 0)) / max(1, demand[edge])
                    blamed += share
                    if in_cross(edge):
                        middle += share
                if (edge[1], edge[2]) in reported:
                    hot += GCELL
        row = totals[name]
        row[0] += 1
        row[1] += length
        row[2] += over
        row[3] += hot
        row[4] += blamed
        row[5] += middle
        if listing:
            listing.write(f"{net} {name.replace(' ', '_')} {length / 1000:.1f} {over / 1000:.1f} "
                          f"{','.join(sorted(net_sources(net)))} {','.join(sorted(net_sinks(net)))}\n")

    # overflow left with a class taken out and nothing rerouted
    without = {}
    for name in CLASSES:
        without[name] = sum(max(0, demand[edge] - class_demand[name][edge] - capacity.get(edge, 0))
                            for edge in overflowing)

    all_length = sum(row[1] for row in totals.values())
    all_over = sum(row[2] for row in totals.values())
    all_blamed = sum(row[4] for row in totals.values())
    print()
    print(f"{'class':34s} {'nets':>6s} {'wire (mm)':>10s} {'share':>6s} {'on over (mm)':>12s} "
          f"{'of class':>8s} {'share over':>10s} {'in hot (mm)':>11s} {'overflow':>9s} {'in middle':>9s} {'without':>8s}")
    for name in CLASSES:
        count, length, over, hot, blamed, middle = totals[name]
        if not count:
            continue
        print(f"{name:34s} {count:6d} {length / 1e6:10.1f} {100 * length / all_length:5.1f}% "
              f"{over / 1e6:12.1f} {100 * over / max(1, length):7.1f}% {100 * over / all_over:9.1f}% "
              f"{hot / 1e6:11.1f} {blamed:9.0f} {middle:9.0f} {without[name]:8d}")
    print(f"{'total':34s} {sum(row[0] for row in totals.values()):6d} {all_length / 1e6:10.1f} {'':6s} "
          f"{all_over / 1e6:12.1f} {100 * all_over / all_length:7.1f}% {'':10s} "
          f"{sum(row[3] for row in totals.values()) / 1e6:11.1f} {all_blamed:9.0f} "
          f"{sum(row[5] for row in totals.values()):9.0f}")


if __name__ == "__main__":
    main()
