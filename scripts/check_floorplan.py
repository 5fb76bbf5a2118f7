#!/usr/bin/env python3
"""Hold a placed ftdmx layout (DEF) and the flow's settings to the floorplan and scan targets."""

import argparse
import math
import re
import sys
from collections import defaultdict

ORIENTS = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}
PORT_SIDES = [
    (r"^(cnt_|raw_in_)", "W"),
    (r"^(bin_|raw_out_)", "E"),
    (r"^(s_axi_|irq$|core_clk$|cfg_clk$|core_rst_n$|cfg_rst_n$|scan_|test_mode$)", "S"),
    (r"^gate_", "N"),
]
FEEDTHROUGH = {"u_raw_first.": "W", "u_raw_second.": "E"}


def read_settings(paths):
    settings = {}
    for path in paths:
        for line in open(path):
            match = re.match(r"^([A-Z_0-9]+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_lef(paths):
    """Macro sizes and pin rectangles, in microns."""
    macros = {}
    for path in paths:
        name = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name, pin = words[1], None
                macros[name] = {"size": (0.0, 0.0), "pins": defaultdict(list), "block": False, "power": set()}
            elif name is None:
                continue
            elif words[0] == "CLASS" and words[1] == "BLOCK":
                macros[name]["block"] = True
            elif words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "USE" and pin and words[1] in ("POWER", "GROUND"):
                macros[name]["power"].add(pin)
            elif words[0] == "RECT" and pin:
                macros[name]["pins"][pin].append(tuple(float(value) for value in words[1:5]))
            elif words[0] == "OBS":
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return macros


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "routed_layers": set()}
    text = open(path).read()
    design["dbu"] = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(float(value) / design["dbu"] for value in die.groups())
    for row in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY \d+ STEP (\d+)", text, re.M):
        x, y, count, step = (float(value) for value in row.groups())
        design["rows"].append((x / design["dbu"], y / design["dbu"], (x + count * step) / design["dbu"]))
    for block in re.split(r"\n(?=COMPONENTS|PINS|NETS|SPECIALNETS|END )", text):
        section = block.split(None, 1)[0]
        entries = block.split("\n    - ")[1:] if section in ("COMPONENTS", "PINS", "NETS") else []
        for entry in entries:
            entry = " ".join(entry.split())
            if section == "COMPONENTS":
                name, master = entry.split()[:2]
                place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", entry)
                if place:
                    x, y = (float(value) / design["dbu"] for value in place.groups()[:2])
                    design["components"][name] = (master, x, y, place.group(3))
            elif section == "PINS":
                name = entry.split()[0]
                layer = re.search(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
                place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
                if "USE POWER" in entry or "USE GROUND" in entry or not place:
                    continue
                x, y = (float(value) / design["dbu"] for value in place.groups())
                design["pins"][name] = (layer.group(1) if layer else "", x, y)
            elif section == "NETS":
                name = entry.split()[0]
                design["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", entry.split(" + ")[0])
                design["routed_layers"].update(re.findall(r"(?:ROUTED|NEW) (\w+)", entry))
    return design


def placed_rect(rect, size, orient, origin):
    """A master rectangle in die coordinates for a DEF orientation."""
    x1, y1, x2, y2 = rect
    width, height = size
    points = []
    for x, y in ((x1, y1), (x2, y2)):
        points.append({
            "N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
            "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x),
        }[orient])
    xs = [point[0] + origin[0] for point in points]
    ys = [point[1] + origin[1] for point in points]
    return min(xs), min(ys), max(xs), max(ys)


def placed_size(size, orient):
    return (size[1], size[0]) if orient in ("W", "E", "FW", "FE") else size


def pin_side(box, rect):
    x1, y1, x2, y2 = box
    px1, py1, px2, py2 = rect
    return min((py1 - y1, "S"), (y2 - py2, "N"), (px1 - x1, "W"), (x2 - px2, "E"))[1]


def merge(spans, gap):
    merged = []
    for low, high in sorted(spans):
        if merged and low <= merged[-1][1] + 2 * gap:
            merged[-1][1] = max(merged[-1][1], high)
        else:
            merged.append([low, high])
    return merged


def halo_boxes(box, pin_rects, pin_halo, halo, gap=10.0):
    x1, y1, x2, y2 = box
    boxes = [(x1 - halo, y1 - halo, x2 + halo, y2 + halo)]
    spans = defaultdict(list)
    for rect in pin_rects:
        side = pin_side(box, rect)
        spans[side].append((rect[0], rect[2]) if side in "SN" else (rect[1], rect[3]))
    for side, stretches in spans.items():
        for low, high in merge(stretches, gap):
            low, high = low - gap, high + gap
            boxes.append({"S": (low, y1 - pin_halo, high, y1), "N": (low, y2, high, y2 + pin_halo),
                          "W": (x1 - pin_halo, low, x1, high), "E": (x2, low, x2 + pin_halo, high)}[side])
    return boxes


def overlaps(a, b, margin=0.001):
    return a[0] < b[2] - margin and b[0] < a[2] - margin and a[1] < b[3] - margin and b[1] < a[3] - margin


def free_regions(core, boxes, area_min):
    """The core outside the macros as regions: rectangles between the macros' x edges, joined
    across edges where their heights agree; regions under area_min join their widest neighbour."""
    xs = sorted({core[0], core[2]} | {min(max(x, core[0]), core[2]) for box in boxes for x in (box[0], box[2])})
    rects = []
    for left, right in zip(xs, xs[1:]):
        if right - left < 1e-6:
            continue
        blocked = sorted((box[1], box[3]) for box in boxes if box[0] < right - 1e-6 and left < box[2] - 1e-6)
        bottom = core[1]
        for low, high in blocked + [(core[3], core[3])]:
            if low > bottom + 1e-6:
                rects.append([left, bottom, right, min(low, core[3])])
            bottom = max(bottom, high)
    joined = True
    while joined:
        joined = False
        for first in rects:
            for second in rects:
                if first is not second and abs(first[2] - second[0]) < 1e-6 and abs(first[1] - second[1]) < 1e-6 \
                        and abs(first[3] - second[3]) < 1e-6:
                    first[2] = second[2]
                    rects.remove(second)
                    joined = True
                    break
            if joined:
                break
    regions = [[tuple(rect)] for rect in rects]

    def area(region):
        return sum((r[2] - r[0]) * (r[3] - r[1]) for r in region)

    def contact(one, other):
        length = 0.0
        for a in one:
            for b in other:
                if abs(a[2] - b[0]) < 1e-6 or abs(b[2] - a[0]) < 1e-6:
                    length += max(0.0, min(a[3], b[3]) - max(a[1], b[1]))
                if abs(a[3] - b[1]) < 1e-6 or abs(b[3] - a[1]) < 1e-6:
                    length += max(0.0, min(a[2], b[2]) - max(a[0], b[0]))
        return length

    while True:
        small = [region for region in regions if area(region) < area_min]
        if not small or len(regions) == 1:
            break
        region = min(small, key=area)
        neighbour = max((other for other in regions if other is not region), key=lambda other: contact(region, other))
        if contact(region, neighbour) <= 0:
            break
        neighbour.extend(region)
        regions.remove(region)
    return regions


class Report:
    """Items whose key (check_floorplan.NAME) stands in the pending list print as PEND and fail nothing."""

    def __init__(self, pending):
        self.failed = 0
        self.pending = pending
        self.covered = set()

    def item(self, name, ok, detail):
        key = "check_floorplan." + name.replace(" ", "_")
        if not ok and key in self.pending:
            self.covered.add(key)
            print(f"PEND  {name:12} {detail}")
            return
        print(f"{'PASS' if ok else 'FAIL'}  {name:12} {detail}")
        self.failed += not ok

    def close(self):
        for key in sorted(set(self.pending) - self.covered):
            print(f"FAIL  pending      {key} is listed, but nothing under it fails")
            self.failed += 1


def read_pending(path):
    keys = set()
    if path:
        for line in open(path):
            words = line.split()
            if words and not words[0].startswith("#") and words[0].startswith("check_floorplan."):
                keys.add(words[0])
    return keys


def netlist_area(path, lef):
    area = 0.0
    for master in re.findall(r"^\s*(sky130_fd_sc_hd__\w+)\s+\S+\s*\(", open(path).read(), re.M):
        match = re.match(r"^(sky130_fd_sc_hd__)(e?df\w+?)(_\d+)$", master)
        if match:
            twin = match.group(1) + "s" + match.group(2) + match.group(3)
            master = twin if twin in lef else master
        width, height = lef[master]["size"]
        area += width * height
    return area


def rev_b_strip(macro_area, cell_area, util_a, util_b, aspect):
    """North strip that rev B gives up: the specification's, in whole rows at least as tall."""
    core_a = macro_area + cell_area * 100.0 / util_a
    core_b = macro_area + cell_area * 100.0 / util_b
    strip = (core_a - core_b) / math.sqrt(core_a * aspect)
    return math.ceil(strip / 2.72 - 1e-6) * 2.72


def rev_b_utilization(macro_area, cell_area, util_a, aspect, strip):
    """Utilization of rev A's outline at the flow's setting, less the strip."""
    core_a = macro_area + cell_area * 100.0 / util_a
    width = math.floor(math.sqrt(core_a * aspect) / 0.46) * 0.46
    height = math.ceil(core_a / width / 2.72) * 2.72 - strip
    return 100.0 * cell_area / (width * height - macro_area)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--settings", action="append", required=True)
    parser.add_argument("--netlist", required=True, help="synthesized netlist, before scan")
    parser.add_argument("--rev", choices=("A", "B"), default="A")
    parser.add_argument("--pending", help="list of known misses (signoff/pending)")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    lef = read_lef(args.lef)
    design = read_def(args.def_file)
    report = Report(read_pending(args.pending))
    number = lambda key: float(settings[key])

    margin_x, margin_y = number("CORE_MARGIN_X"), number("CORE_MARGIN_Y")
    core = (margin_x, margin_y, design["die"][2] - margin_x, design["die"][3] - margin_y)
    width, height = core[2] - core[0], core[3] - core[1]

    macros = {name: entry for name, entry in design["components"].items() if lef.get(entry[0], {}).get("block")}
    cells = {name: entry for name, entry in design["components"].items() if name not in macros}
    macro_area = sum(lef[entry[0]]["size"][0] * lef[entry[0]]["size"][1] for entry in macros.values())
    if not macros or not cells or not design["rows"]:
        report.item("design", False, f"{len(macros)} macros, {len(cells)} cells and {len(design['rows'])} rows placed")
        report.close()
        print(f"{report.failed} failed")
        return 1

    # utilization by the specification, and the rev B outline
    cell_area = netlist_area(args.netlist, lef)
    utilization = 100.0 * cell_area / (width * height - macro_area)
    specified = number("SPEC_UTIL_A" if args.rev == "A" else "SPEC_UTIL_B")
    strip = rev_b_strip(macro_area, cell_area, number("SPEC_UTIL_A"), number("SPEC_UTIL_B"), number("ASPECT"))
    if args.rev == "A":
        target = number("UTIL_A")
        height_b = height - strip
    else:
        target = rev_b_utilization(macro_area, cell_area, number("UTIL_A"), number("ASPECT"), strip)
        height_b = height
    report.item("utilization", abs(utilization - target) <= 0.5,
                f"{utilization:.1f}% of the core outside the macros, the flow's {target:.3g}% (cells {cell_area:.0f} um2)")
    report.item("specified_utilization", abs(utilization - specified) <= 0.5,
                f"{utilization:.1f}% against the specification's {specified:g}%")
    top_b = core[1] + height_b
    if args.rev == "A":
        aspect = width / height
        report.item("aspect", number("ASPECT_MIN") - 0.005 <= aspect <= number("ASPECT_MAX") + 0.005,
                    f"{aspect:.3f}, allowed {settings['ASPECT_MIN']} to {settings['ASPECT_MAX']}")

    # macros: inside the core below the rev B outline, apart, on the grid rule, read ports toward the middle
    connected = defaultdict(set)
    for connections in design["nets"].values():
        for instance, pin in connections:
            if instance in macros:
                connected[instance].add(pin)
    step, offset = number("MACRO_GRID"), number("MACRO_GRID_OFFSET")
    middle = ((core[0] + core[2]) / 2, (core[1] + core[3]) / 2)
    boxes, halos = {}, []
    for name, (master, x, y, orient) in sorted(macros.items()):
        size = placed_size(lef[master]["size"], orient)
        box = (x, y, x + size[0], y + size[1])
        boxes[name] = box
        inside = core[0] - 0.01 <= box[0] and box[2] <= core[2] + 0.01 and core[1] - 0.01 <= box[1] and box[3] <= core[3] + 0.01
        report.item("macro", inside, f"{name} {ORIENTS.get(orient, orient)} at ({x:.2f}, {y:.2f}) within the core")
        if orient in ("N", "S", "FN", "FS"):
            phase = (box[3] - offset) / step
            report.item("macro grid", abs(phase - round(phase)) * step < 0.01,
                        f"{name} top edge {box[3]:.2f} is {settings['MACRO_GRID_OFFSET']} above a multiple of {settings['MACRO_GRID']}")
        # Banks turn their address ends (addr0, csb0, web0) towards the passage between the
        # lower and the upper row, so the lower ones face north and the upper ones south.
        address_pins = [placed_rect(rect, lef[master]["size"], orient, (x, y))
                        for pin, rects in lef[master]["pins"].items() if pin in ("csb0", "web0") for rect in rects[:1]]
        if "512" in master and address_pins:
            sides = {pin_side(box, rect) for rect in address_pins}
            lower = (box[1] + box[3]) / 2 < middle[1]
            want = "N" if lower else "S"
            report.item("orientation", sides == {want},
                        f"{name} {ORIENTS.get(orient, orient)}: address end faces the passage ({''.join(sorted(sides))}, want {want})")
        pin_rects = [placed_rect(rect, lef[master]["size"], orient, (x, y))
                     for pin, rects in lef[master]["pins"].items() if pin in connected[name] and pin not in lef[master]["power"]
                     for rect in rects]
        halos.extend(halo_boxes(box, pin_rects, number("HALO_PIN"), number("HALO")))
    touching = [f"{a} and {b}" for a in boxes for b in boxes if a < b and overlaps(boxes[a], boxes[b], -2 * number("HALO"))]
    report.item("macro gaps", not touching, f"{len(touching)} pairs of macros closer than two halos" + (f", first {touching[0]}" if touching else ""))

    # keep-outs: no cell in a halo
    inside_halo = []
    for name, (master, x, y, orient) in cells.items():
        size = placed_size(lef[master]["size"], orient)
        box = (x, y, x + size[0], y + size[1])
        if any(overlaps(box, halo) for halo in halos):
            inside_halo.append(name)
    report.item("halos", not inside_halo, f"{len(inside_halo)} cells in macro halos" + (f", first {inside_halo[0]}" if inside_halo else ""))

    # density of each region: cell and tap area over row area
    regions = free_regions(core, list(boxes.values()), number("REGION_AREA_MIN"))
    row_area = [0.0] * len(regions)
    used = [0.0] * len(regions)
    for rx1, ry, rx2 in design["rows"]:
        for index, region in enumerate(regions):
            for x1, y1, x2, y2 in region:
                if y1 - 1e-6 <= ry < y2 - 1e-6:
                    row_area[index] += max(0.0, min(rx2, x2) - max(rx1, x1)) * 2.72
    for name, (master, x, y, orient) in cells.items():
        size = placed_size(lef[master]["size"], orient)
        centre = (x + size[0] / 2, y + size[1] / 2)
        for index, region in enumerate(regions):
            if any(x1 <= centre[0] < x2 and y1 <= centre[1] < y2 for x1, y1, x2, y2 in region):
                used[index] += size[0] * size[1]
                break
    limit = number("REGION_DENSITY_MAX")
    for index, region in sorted(enumerate(regions), key=lambda item: (item[1][0][1], item[1][0][0])):
        if row_area[index] <= 0:
            continue
        x1, y1 = min(r[0] for r in region), min(r[1] for r in region)
        x2, y2 = max(r[2] for r in region), max(r[3] for r in region)
        density = 100.0 * used[index] / row_area[index]
        report.item("density", density <= limit,
                    f"{density:5.1f}% of {row_area[index]:8.0f} um2 of rows in ({x1:.0f}, {y1:.0f}) to ({x2:.0f}, {y2:.0f}), limit {limit:.0f}%")
    total_rows = sum(row_area)
    print(f"note  rows {total_rows:.0f} um2, cells and taps {sum(used):.0f} um2 ({100 * sum(used) / total_rows:.1f}%), "
          f"halos and short rows {width * height - macro_area - total_rows:.0f} um2")

    # pins: sides, feedthrough twins, north offsets, all but the north pins below the rev B outline
    die = design["die"]
    wrong = []
    for name, (layer, x, y) in design["pins"].items():
        side = min((x - die[0], "W"), (die[2] - x, "E"), (y - die[1], "S"), (die[3] - y, "N"))[1]
        for pattern, expected in PORT_SIDES:
            if re.search(pattern, name) and side != expected:
                wrong.append(f"{name} on {side}")
        if side != "N" and y > top_b:
            wrong.append(f"{name} above the rev B outline")
    report.item("pin sides", not wrong, f"{len(wrong)} misplaced" + (f", first {wrong[0]}" if wrong else ""))
    twins = [name for name in design["pins"] if name.startswith("raw_in_")]
    uneven = [name for name in twins if name.replace("raw_in_", "raw_out_") not in design["pins"]
              or abs(design["pins"][name][2] - design["pins"][name.replace("raw_in_", "raw_out_")][2]) > 0.01]
    report.item("feedthrough", bool(twins) and not uneven, f"{len(twins) - len(uneven)} of {len(twins)} raw bits leave at the height they enter")
    offsets = [float(value) for value in settings["NORTH_PIN_OFFSETS"].split()]
    for name, offset in zip(settings["NORTH_PINS"].split(), offsets):
        place = design["pins"].get(name)
        report.item("north pin", place is not None and abs(place[1] - offset) < 0.5,
                    f"{name} at {place[1] if place else 'nowhere'}, offset {offset}")

    # feedthrough stages in their regions at the west and east edges
    reach = number("FEEDTHROUGH_REGION_WIDTH")
    for prefix, side in FEEDTHROUGH.items():
        flops = [(x, entry) for name, entry in cells.items() if name.replace("\\", "").startswith(prefix) for x in [entry[1]]]
        far = [x for x, entry in flops if (x - core[0] if side == "W" else core[2] - x - lef[entry[0]]["size"][0]) > reach + 0.01]
        report.item("stage region", bool(flops) and not far,
                    f"{len(flops) - len(far)} of {len(flops)} cells of {prefix.rstrip('.')} within {reach:.0f} um of the {side} core edge")

    # routing layers: signal pins and wires on met1 to met4
    top = settings["SIGNAL_LAYERS"].split("-")[1]
    allowed = {f"met{level}" for level in range(1, int(top[-1]) + 1)} | {"li1"}
    high = sorted({layer for layer, x, y in design["pins"].values()} - allowed) + sorted(design["routed_layers"] - allowed)
    report.item("layers", top == "met4" and not high, f"signals up to {top}" + (f", found {high}" if high else ""))

    # scan chains: count, domains, lengths and ends
    connections_of = defaultdict(dict)
    pins_of_net = {}
    for net, connections in design["nets"].items():
        pins_of_net[net] = connections
        for instance, pin in connections:
            connections_of[instance][pin] = net

    def driver(net):
        for instance, pin in pins_of_net.get(net, []):
            if instance == "PIN":
                return instance, pin
            if pin in ("Q", "GCLK", "X", "Y", "Q_N"):
                return instance, pin
        return None

    def root(net, depth=0):
        source = driver(net)
        if source is None or depth > 20:
            return None
        instance, pin = source
        if instance == "PIN":
            return pin
        inputs = connections_of[instance]
        for name in ("CLK", "A"):
            if name in inputs:
                return root(inputs[name], depth + 1)
        return None

    def is_sync_first_stage(instance):
        pattern = settings.get("SCAN_SYNC_PATTERN", "").replace("*", ".*")
        if pattern and re.fullmatch(pattern, instance.replace("\\", "")):
            return True
        for pin in ("RESET_B", "SET_B"):
            net = connections_of[instance].get(pin)
            source = driver(net) if net else None
            while source and source[0] != "PIN" and source[1] in ("X", "Y") and len(connections_of[source[0]]) == 2:
                net = connections_of[source[0]].get("A")
                source = driver(net) if net else None
            if source and source[0] == "PIN":
                return True
        return False

    def through_buffers(net, depth=0):
        """The net and those that buffers on it drive."""
        found = [net]
        if depth < 16:
            for instance, pin in pins_of_net.get(net, []):
                outputs = [connections_of[instance].get(name) for name in ("X", "Y")]
                if pin == "A" and len(connections_of[instance]) == 2 and any(outputs):
                    found += through_buffers(next(net for net in outputs if net), depth + 1)
        return found

    chains = []
    chain_ports = sorted((name for name in design["pins"] if name.startswith("scan_in")), key=lambda n: int(re.sub(r"\D", "", n) or 0))
    for port in chain_ports:
        net = next((n for n, conns in pins_of_net.items() if ("PIN", port) in conns), None)
        flops, domains, visited = [], set(), set()
        end = port.replace("scan_in", "scan_out")
        reached = False
        while net and net not in visited:
            visited.add(net)
            reached = any(("PIN", end) in pins_of_net.get(n, []) for n in through_buffers(net))
            step = next((inst for n in through_buffers(net) for inst, pin in pins_of_net.get(n, []) if pin == "SCD"), None)
            if step is None or reached:
                break
            flops.append(step)
            domains.add(root(connections_of[step].get("CLK")))
            net = connections_of[step].get("Q") or connections_of[step].get("Q_N")
        chains.append((port, flops, domains, reached))
    core_chains = [chain for chain in chains if chain[2] == {"core_clk"} and chain[3]]
    cfg_chains = [chain for chain in chains if chain[2] == {"cfg_clk"} and chain[3]]
    want_core, want_cfg = int(settings["SCAN_CHAINS_CORE"]), int(settings["SCAN_CHAINS_CFG"])
    report.item("chains", len(core_chains) == want_core and len(cfg_chains) == want_cfg,
                f"{len(core_chains)} complete chains on core_clk (want {want_core}), {len(cfg_chains)} on cfg_clk (want {want_cfg})")
    mixed = [port for port, flops, domains, reached in chains if len(domains) > 1]
    report.item("domains", not mixed, f"{len(mixed)} chains mix clock domains" + (f": {mixed}" if mixed else ""))
    lengths = [len(chain[1]) for chain in core_chains]
    report.item("lengths", bool(lengths) and max(lengths) <= 1.1 * min(lengths) + 1,
                f"core_clk chains {min(lengths, default=0)} to {max(lengths, default=0)} flops; cfg_clk {[len(c[1]) for c in cfg_chains]}")
    bad_ends = [port for port, flops, domains, reached in chains if flops and is_sync_first_stage(flops[-1])]
    report.item("chain ends", not bad_ends, f"{len(bad_ends)} chains end on a synchronizer's first stage")

    report.close()
    print(f"{report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
