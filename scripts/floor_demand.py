#!/usr/bin/env python3
"""Wire crossings against met1 to met4 tracks at cuts through the ftdmx channels and passage, at the present outline and smaller ones."""

import argparse
import os
import re
import sys
import time

# at most four threads
os.environ.setdefault("OMP_NUM_THREADS", "4")
os.environ.setdefault("OPENBLAS_NUM_THREADS", "4")

import numpy

BANK = "sky130_sram_2kbyte_1rw1r_32x512_8"
TABLE = "sky130_sram_1kbyte_1rw1r_32x256_8"
LAYERS = ("met1", "met2", "met3", "met4")
CLASSES = ("bank", "table", "port", "clock", "scan", "logic")
CLOCK_PINS = {"CLK", "CLK_N", "GCLK", "clk0", "clk1"}
SCAN_PINS = {"SCD", "SCE"}
POWER_PINS = {"VPWR", "VGND", "VPB", "VNB", "vccd1", "vssd1"}
REGIONS = ("passage", "table column", "mouths", "channels", "edge strips")
KINDS = {"horizontal": ("passage", "table column"), "vertical": ("mouths", "channels")}
MOUTH_DEPTH = 40.0
CUT_STEP = 10.0
PIN_CLEARANCE = 0.5

# router's check on real placements at these outlines
ROUTER_RESULTS = {
    ("A", "26"): (True, "routes with no violation", "none"),
    ("B", "26"): (True, "routes with no violation", "none"),
    ("A", "30"): (True, "will route, 3,794 violations in its first pass", "x 1656 to 1684, y 1063 to 1090"),
    ("B", "30"): (False, "will not route", "(1656, 1021)"),
    ("A", "34"): (False, "will not route", "(538, 1145)"),
    ("B", "34"): (False, "will not route", "(1615, 980)"),
}

SEGMENT = re.compile(r"(met\d) \( (-?\d+) (-?\d+)(?: -?\d+)? \) \( (\S+) (\S+)(?: -?\d+)? \)")
CONNECTION = re.compile(r"\( (\S+) (\S+) \)")
COMPONENT = re.compile(r"^\s+- (\S+) (\S+) (?:\+ SOURCE \w+ )?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", re.M)


def orient_point(orient, width, height, x, y):
    if orient == "N":
        return x, y
    if orient == "S":
        return width - x, height - y
    if orient == "W":
        return height - y, x
    if orient == "E":
        return y, width - x
    if orient == "FN":
        return width - x, y
    if orient == "FS":
        return x, height - y
    if orient == "FW":
        return y, x
    if orient == "FE":
        return height - y, width - x
    sys.exit(f"unknown orientation {orient}")


def placed_size(orient, width, height):
    return (height, width) if orient in ("W", "E", "FW", "FE") else (width, height)


# LEF

def read_lef(paths):
    macros = {}
    for path in paths:
        macro = None
        owner = None
        layer = None
        with open(path) as text:
            for line in text:
                words = line.split()
                if not words:
                    continue
                key = words[0]
                if key == "MACRO":
                    macro = {"size": None, "pins": {}, "obs": {}}
                    macros[words[1]] = macro
                    owner = None
                elif macro is None:
                    continue
                elif key == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif key == "PIN":
                    owner = words[1]
                    macro["pins"][owner] = {}
                elif key == "OBS":
                    owner = "OBS"
                elif key == "LAYER":
                    layer = words[1]
                elif key == "RECT" and owner:
                    rect = tuple(float(value) for value in words[1:5])
                    shapes = macro["obs"] if owner == "OBS" else macro["pins"][owner]
                    shapes.setdefault(layer, []).append(rect)
                elif key == "END" and len(words) > 1 and words[1] == owner:
                    owner = None
    for macro in macros.values():
        macro["centre"] = {}
        for pin, shapes in macro["pins"].items():
            rects = [rect for layer_rects in shapes.values() for rect in layer_rects]
            if rects:
                box = numpy.array(rects)
                macro["centre"][pin] = ((box[:, 0].min() + box[:, 2].max()) / 2, (box[:, 1].min() + box[:, 3].max()) / 2)
        macro["met1"] = list(macro["obs"].get("met1", []))
        for pin, shapes in macro["pins"].items():
            if pin not in POWER_PINS:
                macro["met1"] += shapes.get("met1", [])
    return macros


def read_rules(path):
    rules = {}
    layer = None
    with open(path) as text:
        for line in text:
            words = line.split()
            if len(words) == 2 and words[0] == "LAYER" and words[1] in LAYERS:
                layer = words[1]
                rules[layer] = {}
            elif layer and words[:1] == ["END"] and words[1:2] == [layer]:
                layer = None
            elif layer and len(words) >= 3 and words[0] == "WIDTH" and words[2] == ";":
                rules[layer]["width"] = float(words[1])
            elif layer and len(words) >= 3 and words[0] == "WIDTH" and words[1] == "0":
                rules[layer]["spacing"] = float(words[2])
            elif layer and len(words) >= 2 and words[0] == "PITCH":
                rules[layer]["pitch"] = float(words[1])
    return rules


# routed DEF

def read_routed(path, lef):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

    components = {}
    section = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
    for name, master, x, y, orient in COMPONENT.findall(section):
        components[name] = (master, int(x) / units, int(y) / units, orient)

    ports = {}
    section = text[text.index("\nPINS "):text.index("\nEND PINS")]
    for block in section.split("\n    - ")[1:]:
        name = block.split()[0]
        if "+ USE POWER" in block or "+ USE GROUND" in block:
            continue
        shape = re.search(r"LAYER \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", block)
        if not place:
            continue
        offset_x = offset_y = 0.0
        if shape:
            corners = [int(value) for value in shape.groups()]
            offset_x, offset_y = orient_point(place.group(3), 0, 0, (corners[0] + corners[2]) / 2, (corners[1] + corners[3]) / 2)
        ports[name] = (int(place.group(1)) / units + offset_x / units, int(place.group(2)) / units + offset_y / units)

    nets = []
    segments = []
    section = text[text.index("\nNETS "):text.index("\nEND NETS")]
    for block in section.split("\n    - ")[1:]:
        plus = block.find("+ ")
        head = block[:plus] if plus >= 0 else block
        name = head.split()[0]
        use = re.search(r"\+ USE (\w+)", block)
        use = use.group(1) if use else "SIGNAL"
        if use in ("POWER", "GROUND"):
            continue
        index = len(nets)
        nets.append({"name": name, "use": use, "connections": CONNECTION.findall(head)})
        for layer, x1, y1, x2, y2 in SEGMENT.findall(block, max(plus, 0)):
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            segments.append((index, int(layer[3]), int(x1), int(y1), int(x2), int(y2)))
    segments = numpy.array(segments, dtype=numpy.int64)
    return units, components, ports, nets, segments


def pin_positions(nets, components, ports, lef):
    """Pin centres of every net, deduplicated, with the macro each pin belongs to."""
    net_of, xs, ys, macro_of = [], [], [], []
    for index, net in enumerate(nets):
        seen = set()
        for instance, pin in net["connections"]:
            macro = ""
            if instance == "PIN":
                if pin not in ports:
                    continue
                x, y = ports[pin]
            else:
                if instance not in components or pin in POWER_PINS:
                    continue
                master, origin_x, origin_y, orient = components[instance]
                view = lef.get(master)
                if view is None or pin not in view["centre"]:
                    continue
                width, height = view["size"]
                offset_x, offset_y = orient_point(orient, width, height, *view["centre"][pin])
                x, y = origin_x + offset_x, origin_y + offset_y
                if master in (BANK, TABLE):
                    macro = instance
            key = (round(x, 3), round(y, 3))
            if key in seen:
                continue
            seen.add(key)
            net_of.append(index)
            xs.append(x)
            ys.append(y)
            macro_of.append(macro)
    return numpy.array(net_of), numpy.array(xs), numpy.array(ys), numpy.array(macro_of, dtype=object)


def classify(nets, components):
    classes = []
    for net in nets:
        masters = set()
        pins = set()
        has_port = False
        for instance, pin in net["connections"]:
            if instance == "PIN":
                has_port = True
            elif instance in components:
                masters.add(components[instance][0])
                pins.add(pin)
        if net["use"] == "CLOCK" or pins & CLOCK_PINS:
            label = "clock"
        elif BANK in masters:
            label = "bank"
        elif TABLE in masters:
            label = "table"
        elif has_port:
            label = "port"
        elif "scan" in net["name"].lower() or pins & SCAN_PINS:
            label = "scan"
        else:
            label = "logic"
        classes.append(CLASSES.index(label))
    return numpy.array(classes)


# floorplan DEF

def read_floorplan(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    tracks = {}
    for axis, start, count, step, layer in re.findall(r"TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+)", text):
        tracks[(layer, axis)] = int(start) / units + numpy.arange(int(count)) * int(step) / units

    rows = numpy.array([[int(x), int(y), int(count) * int(step)] for x, y, count, step in
                        re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M)]) / units
    core = (rows[:, 0].min(), rows[:, 1].min(), (rows[:, 0] + rows[:, 2]).max(), rows[:, 1].max() + 2.72)

    section = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
    macros = {}
    for name, master, x, y, orient in COMPONENT.findall(section):
        if master in (BANK, TABLE):
            macros[name] = (master, int(x) / units, int(y) / units, orient)

    halos = numpy.array([[int(value) for value in corners] for corners in
                         re.findall(r"- PLACEMENT RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)]) / units

    vias = {}
    for name, body in re.findall(r"^\s+- (\S+) (\+ VIARULE .*);$", text, re.M):
        numbers = {key: [int(value) for value in re.search(key + r" ([-\d ]+)", body).group(1).split()]
                   for key in ("CUTSIZE", "CUTSPACING", "ENCLOSURE")}
        layers = re.search(r"LAYERS (\S+) \S+ (\S+)", body).groups()
        rowcol = re.search(r"ROWCOL (\d+) (\d+)", body)
        rows_cut, columns_cut = (int(rowcol.group(1)), int(rowcol.group(2))) if rowcol else (1, 1)
        array_x = columns_cut * numbers["CUTSIZE"][0] + (columns_cut - 1) * numbers["CUTSPACING"][0]
        array_y = rows_cut * numbers["CUTSIZE"][1] + (rows_cut - 1) * numbers["CUTSPACING"][1]
        enclosure = numbers["ENCLOSURE"]
        vias[name] = {layers[0]: ((array_x + 2 * enclosure[0]) / units, (array_y + 2 * enclosure[1]) / units),
                      layers[1]: ((array_x + 2 * enclosure[2]) / units, (array_y + 2 * enclosure[3]) / units)}

    section = text[text.index("\nSPECIALNETS "):text.index("\nEND SPECIALNETS")]
    rails, straps, stacks = [], [], {}
    pads = {"met2": [0.0, 0.0], "met3": [0.0, 0.0]}
    for layer, width, shape, x1, y1, x2, y2 in re.findall(
            r"(?:ROUTED|NEW) (met\d) (\d+) \+ SHAPE (\w+) \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", section):
        x2 = x1 if x2 == "*" else x2
        y2 = y1 if y2 == "*" else y2
        if layer == "met1" and shape == "FOLLOWPIN":
            rails.append((int(y1), min(int(x1), int(x2)), max(int(x1), int(x2)), int(width)))
        elif layer == "met4" and shape == "STRIPE" and x1 == x2:
            straps.append((int(x1), min(int(y1), int(y2)), max(int(y1), int(y2)), int(width)))
    for x, y, name in re.findall(r"(?:ROUTED|NEW) met\d 0 \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) (\S+)", section):
        pad = vias.get(name, {})
        if "met3" in pad and "met4" in pad:
            stacks.setdefault(int(x) / units, []).append(int(y) / units)
        for layer in ("met2", "met3"):
            if layer in pad and "met5" not in pad:
                pads[layer] = [max(pads[layer][0], pad[layer][0]), max(pads[layer][1], pad[layer][1])]
    return {
        "die": die, "core": core, "tracks": tracks, "macros": macros, "halos": halos,
        "rails": numpy.array(rails, dtype=float) / units, "straps": numpy.array(straps, dtype=float) / units,
        "stacks": {x: numpy.sort(numpy.array(ys)) for x, ys in stacks.items()}, "pads": pads,
    }


def geometry(floorplan, lef):
    boxes = {}
    for name, (master, x, y, orient) in floorplan["macros"].items():
        width, height = placed_size(orient, *lef[master]["size"])
        boxes[name] = (x, y, x + width, y + height)
    banks = sorted((box for name, box in boxes.items() if floorplan["macros"][name][0] == BANK), key=lambda box: (box[0], box[1]))
    tables = sorted((box for name, box in boxes.items() if floorplan["macros"][name][0] == TABLE), key=lambda box: box[1])
    columns = [banks[index:index + 2] for index in range(0, 8, 2)]
    rescale, copy0, copy1 = tables
    core = floorplan["core"]
    shape = {
        "boxes": boxes, "core": core, "die": floorplan["die"],
        "lower_top": max(column[0][3] for column in columns),
        "upper_bottom": min(column[1][1] for column in columns),
        "lower_bottom": min(column[0][1] for column in columns),
        "upper_top": max(column[1][3] for column in columns),
        "stack": (copy0[0], copy0[2]), "stack_top": copy0[3], "copy1": copy1, "rescale": rescale, "copy0": copy0,
        "columns": [(column[0][0], column[0][2]) for column in columns],
    }
    a, b, c, d = shape["columns"]
    stack = shape["stack"]
    shape["channels"] = {
        "W edge": ((core[0], a[0]), (core[0], a[0])),
        "A|B": ((a[1], b[0]), (a[1], b[0])),
        "B|T": ((b[1], stack[0]), (b[1], copy1[0])),
        "T|C": ((stack[1], c[0]), (copy1[2], c[0])),
        "C|D": ((c[1], d[0]), (c[1], d[0])),
        "E edge": ((d[1], core[2]), (d[1], core[2])),
    }
    shape["lanes"] = numpy.array([(max(lower[0], upper[0]) + min(lower[1], upper[1])) / 2
                                  for lower, upper in shape["channels"].values()])
    lower_boxes = [column[0] for column in columns] + [rescale, copy0]
    shape["lower"] = numpy.array([box in lower_boxes for box in boxes.values()])
    shape["rects"] = numpy.array([boxes[name] for name in boxes])
    free = (core[2] - core[0]) * (core[3] - core[1]) - sum((box[2] - box[0]) * (box[3] - box[1]) for box in boxes.values())
    shape["free_area"] = free
    return shape


# outline map

def outline_map(source, target):
    def x_points(shape):
        points = [shape["die"][0], shape["core"][0]]
        for column in shape["columns"][:2]:
            points += list(column)
        points += list(shape["stack"])
        for column in shape["columns"][2:]:
            points += list(column)
        return points + [shape["core"][2], shape["die"][2]]

    def bank_points(shape):
        return [shape["die"][1], shape["core"][1], shape["lower_bottom"], shape["lower_top"], shape["upper_bottom"],
                shape["upper_top"], shape["core"][3], shape["die"][3]]

    def table_points(shape):
        return [shape["die"][1], shape["core"][1], shape["rescale"][1], shape["rescale"][3], shape["copy0"][1],
                shape["stack_top"], shape["copy1"][1], shape["copy1"][3], shape["core"][3], shape["die"][3]]

    x_from, x_to = x_points(source), x_points(target)
    bank_from, bank_to = bank_points(source), bank_points(target)
    table_from, table_to = table_points(source), table_points(target)
    b_right, c_left = source["columns"][1][1], source["columns"][2][0]
    weight_x = [b_right, source["stack"][0], source["stack"][1], c_left]

    def apply(x, y):
        bank_y = numpy.interp(y, bank_from, bank_to)
        table_y = numpy.interp(y, table_from, table_to)
        weight = numpy.interp(x, weight_x, [0.0, 1.0, 1.0, 0.0], left=0.0, right=0.0)
        return numpy.interp(x, x_from, x_to), bank_y + weight * (table_y - bank_y)

    for name, box in source["boxes"].items():
        moved_x, moved_y = apply(numpy.array([box[0], box[2]]), numpy.array([box[1], box[3]]))
        error = numpy.abs(numpy.array([moved_x[0], moved_y[0], moved_x[1], moved_y[1]]) - numpy.array(target["boxes"][name])).max()
        if error > 0.01:
            sys.exit(f"outline map misses macro {name} by {error:.3f} um")
    return apply


def clear_of_macros(x, y, macro_of, shape):
    """Moves each macro pin just outside the nearest edge of its macro, where the wire leaves it."""
    x, y = x.copy(), y.copy()
    for name, box in shape["boxes"].items():
        mask = macro_of == name
        if not mask.any():
            continue
        gaps = numpy.stack([x[mask] - box[0], box[2] - x[mask], y[mask] - box[1], box[3] - y[mask]])
        side = gaps.argmin(axis=0)
        x[mask] = numpy.where(side == 0, box[0] - PIN_CLEARANCE, numpy.where(side == 1, box[2] + PIN_CLEARANCE, x[mask]))
        y[mask] = numpy.where(side == 2, box[1] - PIN_CLEARANCE, numpy.where(side == 3, box[3] + PIN_CLEARANCE, y[mask]))
    return x, y


# Steiner trees

def tree_edges(net_of, x, y):
    """Edges of each net's tree: one edge for 2 pins, a star on the median point for 3, the rectilinear MST above."""
    order = numpy.argsort(net_of, kind="stable")
    net_of, x, y = net_of[order], x[order], y[order]
    starts = numpy.flatnonzero(numpy.r_[True, net_of[1:] != net_of[:-1]])
    counts = numpy.diff(numpy.r_[starts, len(net_of)])
    nets = net_of[starts]
    edges = []
    steiner = numpy.zeros(nets.max() + 1 if len(nets) else 0)

    two = starts[counts == 2]
    edges.append(numpy.stack([net_of[two], x[two], y[two], x[two + 1], y[two + 1]], axis=1))
    steiner[net_of[two]] = numpy.abs(x[two] - x[two + 1]) + numpy.abs(y[two] - y[two + 1])

    three = starts[counts == 3]
    trio_x = numpy.stack([x[three], x[three + 1], x[three + 2]], axis=1)
    trio_y = numpy.stack([y[three], y[three + 1], y[three + 2]], axis=1)
    median_x, median_y = numpy.median(trio_x, axis=1), numpy.median(trio_y, axis=1)
    for corner in range(3):
        edges.append(numpy.stack([net_of[three], trio_x[:, corner], trio_y[:, corner], median_x, median_y], axis=1))
    steiner[net_of[three]] = numpy.ptp(trio_x, axis=1) + numpy.ptp(trio_y, axis=1)

    for start, count in zip(starts[counts > 3], counts[counts > 3]):
        net_x, net_y = x[start:start + count], y[start:start + count]
        reached = numpy.zeros(count, bool)
        reached[0] = True
        best = numpy.abs(net_x - net_x[0]) + numpy.abs(net_y - net_y[0])
        best[0] = numpy.inf
        parent = numpy.zeros(count, int)
        pairs = []
        for _ in range(count - 1):
            nearest = int(best.argmin())
            pairs.append((parent[nearest], nearest))
            steiner[net_of[start]] += best[nearest]
            reached[nearest] = True
            best[nearest] = numpy.inf
            distance = numpy.abs(net_x - net_x[nearest]) + numpy.abs(net_y - net_y[nearest])
            closer = (distance < best) & ~reached
            best[closer] = distance[closer]
            parent[closer] = nearest
        pairs = numpy.array(pairs)
        edges.append(numpy.stack([numpy.full(len(pairs), net_of[start]), net_x[pairs[:, 0]], net_y[pairs[:, 0]],
                                  net_x[pairs[:, 1]], net_y[pairs[:, 1]]], axis=1))
    return numpy.concatenate(edges), steiner


def routed_legs(segments, units):
    """Routed wires in the legs' form: met1 and met3 along x, met2 and met4 along y, wrong-way jogs left out."""
    layer = segments[:, 1]
    along_x = ((layer == 1) | (layer == 3)) & (segments[:, 3] == segments[:, 5]) & (segments[:, 2] != segments[:, 4])
    along_y = ((layer == 2) | (layer == 4)) & (segments[:, 2] == segments[:, 4]) & (segments[:, 3] != segments[:, 5])
    horizontal = numpy.stack([segments[along_x, 3] / units, numpy.minimum(segments[along_x, 2], segments[along_x, 4]) / units,
                              numpy.maximum(segments[along_x, 2], segments[along_x, 4]) / units, segments[along_x, 0]], axis=1)
    vertical = numpy.stack([segments[along_y, 2] / units, numpy.minimum(segments[along_y, 3], segments[along_y, 5]) / units,
                            numpy.maximum(segments[along_y, 3], segments[along_y, 5]) / units, segments[along_y, 0]], axis=1)
    return horizontal, vertical


def overlap_h(y, x1, x2, rects):
    low, high = numpy.minimum(x1, x2)[:, None], numpy.maximum(x1, x2)[:, None]
    inside = (y[:, None] > rects[:, 1]) & (y[:, None] < rects[:, 3])
    return (inside * numpy.clip(numpy.minimum(high, rects[:, 2]) - numpy.maximum(low, rects[:, 0]), 0, None)).sum(axis=1)


def overlap_v(x, y1, y2, rects):
    return overlap_h(x, y1, y2, rects[:, [1, 0, 3, 2]])


def band(low, high, rects, lower):
    """Free height over the x span low to high: above every lower macro it crosses, below every upper one."""
    crossed = (low[:, None] < rects[:, 2]) & (high[:, None] > rects[:, 0])
    bottom = numpy.where(crossed & lower, rects[:, 3], -numpy.inf).max(axis=1) + 1.0
    top = numpy.where(crossed & ~lower, rects[:, 1], numpy.inf).min(axis=1) - 1.0
    return bottom, top


def route_edges(edges, shape):
    """Legs of every tree edge. Of the two L shapes, a path along the passage, a Z through the channel nearest
    either end and a path along the strip under or over the bank rows, the one with the least wire over a macro
    wins, then the shortest, then the first in that order."""
    net, x1, y1, x2, y2 = edges.T
    rects = shape["rects"] + numpy.array([0.1, 0.1, -0.1, -0.1])
    lower = shape["lower"]
    lanes = shape["lanes"]

    # along the passage, stepping into the table column's opening where the span crosses it
    west, east = numpy.minimum(x1, x2), numpy.maximum(x1, x2)
    west_y, east_y = numpy.where(x1 <= x2, y1, y2), numpy.where(x1 <= x2, y2, y1)
    names = list(shape["channels"])
    jog_west = numpy.clip(lanes[names.index("B|T")], west, east)
    jog_east = numpy.clip(lanes[names.index("T|C")], west, east)
    bottom, top = band(west, east, rects, lower)
    through = numpy.clip((y1 + y2) / 2, bottom, numpy.maximum(bottom, top))
    middle_bottom, middle_top = band(jog_west, jog_east, rects, lower)
    middle_y = numpy.where(bottom <= top, through, numpy.clip((y1 + y2) / 2, middle_bottom, numpy.maximum(middle_bottom, middle_top)))
    west_bottom, west_top = band(west, jog_west, rects, lower)
    east_bottom, east_top = band(jog_east, east, rects, lower)
    west_lane_y = numpy.clip(middle_y, west_bottom, numpy.maximum(west_bottom, west_top))
    east_lane_y = numpy.clip(middle_y, east_bottom, numpy.maximum(east_bottom, east_top))

    # under the lower row and over the upper one, where the core edge leaves a strip
    south_y = numpy.full(x1.shape, (shape["core"][1] + shape["lower_bottom"]) / 2)
    north_y = numpy.full(x1.shape, (shape["upper_top"] + shape["core"][3]) / 2)

    lane_1 = lanes[numpy.abs(x1[:, None] - lanes).argmin(axis=1)]
    lane_2 = lanes[numpy.abs(x2[:, None] - lanes).argmin(axis=1)]

    candidates = [
        ([(y1, x1, x2)], [(x2, y1, y2)]),
        ([(y2, x1, x2)], [(x1, y1, y2)]),
        ([(west_lane_y, west, jog_west), (middle_y, jog_west, jog_east), (east_lane_y, jog_east, east)],
         [(west, west_y, west_lane_y), (jog_west, west_lane_y, middle_y), (jog_east, middle_y, east_lane_y),
          (east, east_lane_y, east_y)]),
        ([(y1, x1, lane_1), (y2, lane_1, x2)], [(lane_1, y1, y2)]),
        ([(y1, x1, lane_2), (y2, lane_2, x2)], [(lane_2, y1, y2)]),
        ([(south_y, x1, x2)], [(x1, y1, south_y), (x2, south_y, y2)]),
        ([(north_y, x1, x2)], [(x1, y1, north_y), (x2, north_y, y2)]),
    ]
    costs = []
    for horizontal, vertical in candidates:
        blocked = sum(overlap_h(*leg, rects) for leg in horizontal) + sum(overlap_v(*leg, rects) for leg in vertical)
        length = sum(numpy.abs(leg[2] - leg[1]) for leg in horizontal) + sum(numpy.abs(leg[2] - leg[1]) for leg in vertical)
        costs.append(numpy.round(blocked, 2) * 1e6 + length)
    choice = numpy.argmin(numpy.stack(costs), axis=0)

    horizontal_legs, vertical_legs = [], []
    for index, (horizontal, vertical) in enumerate(candidates):
        pick = choice == index
        for leg in horizontal:
            horizontal_legs.append(numpy.stack([numpy.broadcast_to(part, x1.shape)[pick] for part in leg] + [net[pick]], axis=1))
        for leg in vertical:
            vertical_legs.append(numpy.stack([numpy.broadcast_to(part, x1.shape)[pick] for part in leg] + [net[pick]], axis=1))
    horizontal_legs = numpy.concatenate(horizontal_legs)
    vertical_legs = numpy.concatenate(vertical_legs)
    horizontal_legs = horizontal_legs[horizontal_legs[:, 1] != horizontal_legs[:, 2]]
    vertical_legs = vertical_legs[vertical_legs[:, 1] != vertical_legs[:, 2]]
    for legs in (horizontal_legs, vertical_legs):
        legs[:, 1:3] = numpy.sort(legs[:, 1:3], axis=1)
    blocked = numpy.stack(costs)[choice, numpy.arange(len(choice))] >= 1e4
    return horizontal_legs, vertical_legs, numpy.bincount(choice, minlength=len(candidates)), int(blocked.sum())


def router_grid(segments, units, rules):
    """Pitch and offset on which the routed wires of each layer actually sit, searched from the minimum pitch to the LEF pitch."""
    grid = {}
    for number, layer in enumerate(LAYERS, start=1):
        horizontal = layer in ("met1", "met3")
        along = 3 if horizontal else 2
        pick = (segments[:, 1] == number) & (segments[:, along] == segments[:, along + 2])
        coordinates = segments[pick, along]
        rule = rules[layer]
        best = (0.0, 0, 0)
        for pitch in range(int(round((rule["width"] + rule["spacing"]) * units)), int(round(rule["pitch"] * units)) + 1, 5):
            residues, counts = numpy.unique(coordinates % pitch, return_counts=True)
            share = counts.max() / len(coordinates)
            if share > best[0] + 0.05:
                best = (share, pitch, residues[counts.argmax()])
        grid[layer] = (best[1] / units, best[2] / units, best[0])
    return grid


# cuts

def cut_plan(shape):
    """Cut lines of every region: vertical cuts for the passage and the table column, horizontal ones for the channels."""
    core = shape["core"]
    plan = []
    stack = shape["stack"]
    for x in numpy.arange(core[0] + CUT_STEP / 2, core[2], CUT_STEP):
        if stack[0] <= x <= stack[1]:
            plan.append(("table column", "table column", "x", x, shape["stack_top"], shape["copy1"][1]))
        else:
            plan.append(("passage", "passage", "x", x, shape["lower_top"], shape["upper_bottom"]))
    rects = shape["rects"]
    for x in numpy.arange(core[0] + CUT_STEP / 2, core[2], CUT_STEP):
        over = rects[(rects[:, 0] < x) & (rects[:, 2] > x)]
        if len(over):
            plan.append(("edge strips", "south strip", "x", x, core[1], over[:, 1].min()))
            plan.append(("edge strips", "north strip", "x", x, over[:, 3].max(), core[3]))
    for name, (lower, upper) in shape["channels"].items():
        for side, (low, high), start, end, sign in (("lower", lower, shape["lower_top"], core[1], -1),
                                                    ("upper", upper, shape["upper_bottom"], core[3], 1)):
            depth = 1.0
            while depth < abs(end - start):
                region = "mouths" if depth <= MOUTH_DEPTH else "channels"
                plan.append((region, f"{name} {side}", "y", start + sign * depth, low, high))
                depth = CUT_STEP if depth < CUT_STEP else depth + CUT_STEP
    return plan


def crossings(plan, horizontal, vertical, classes=None):
    """Count of legs crossing each cut; with classes, also per class."""
    demand = numpy.zeros(len(plan))
    by_class = numpy.zeros((len(plan), len(CLASSES))) if classes is not None else None
    groups = {}
    for index, (region, where, axis, position, low, high) in enumerate(plan):
        groups.setdefault((axis, low, high), []).append(index)
    for (axis, low, high), members in groups.items():
        legs = horizontal if axis == "x" else vertical
        inside = legs[(legs[:, 0] > low) & (legs[:, 0] < high)]
        positions = numpy.array([plan[index][3] for index in members])
        demand[members] = (numpy.searchsorted(numpy.sort(inside[:, 1]), positions, side="left")
                           - numpy.searchsorted(numpy.sort(inside[:, 2]), positions, side="right"))
        if classes is not None:
            for label in range(len(CLASSES)):
                part = inside[classes[inside[:, 3].astype(int)] == label]
                by_class[members, label] = (numpy.searchsorted(numpy.sort(part[:, 1]), positions, side="left")
                                            - numpy.searchsorted(numpy.sort(part[:, 2]), positions, side="right"))
    return demand, by_class


def free_tracks(tracks, low, high, blockers, reach, covered):
    inside = tracks[(tracks > low) & (tracks < high)]
    for start, end in covered:
        inside = inside[(inside <= start) | (inside >= end)]
    if len(blockers) == 0 or len(inside) == 0:
        return len(inside)
    blocked = (numpy.abs(inside[:, None] - numpy.asarray(blockers)[None, :]) < reach).any(axis=1)
    return int((~blocked).sum())


def halo_edges(floorplan, low, high, y):
    """Channel span left once the hard placement blockages on either side are taken out at height y."""
    halos = floorplan["halos"]
    across = halos[(halos[:, 1] <= y) & (halos[:, 3] >= y)]
    for rect in across:
        if rect[0] <= low + 0.01 < rect[2]:
            low = max(low, rect[2])
        if rect[0] < high - 0.01 <= rect[2]:
            high = min(high, rect[0])
    return low, high


def capacities(plan, floorplan, shape, rules, met1_cells, grid=None):
    """Tracks across each cut: met2 and met4 for channel cuts, met1 and met3 for passage cuts, less the power grid.
    With a grid, the tracks are laid at the router's own pitch instead of the DEF's."""
    tracks = dict(floorplan["tracks"])
    if grid:
        die = floorplan["die"]
        for layer, (pitch, offset, share) in grid.items():
            axis = "Y" if layer in ("met1", "met3") else "X"
            tracks[(layer, axis)] = numpy.arange(offset, die[3] if axis == "Y" else die[2], pitch)
    straps, rails, stacks, pads = floorplan["straps"], floorplan["rails"], floorplan["stacks"], floorplan["pads"]
    reach = {layer: rules[layer]["width"] / 2 + rules[layer]["spacing"] for layer in LAYERS}
    strap_pitch = numpy.median(numpy.diff(numpy.unique(straps[:, 0]))) if len(straps) > 1 else 27.14
    capacity = numpy.zeros(len(plan))
    halo_capacity = numpy.zeros(len(plan))
    rects = shape["rects"]
    for index, (region, where, axis, position, low, high) in enumerate(plan):
        if axis == "y":
            covered = rects[(rects[:, 1] < position) & (rects[:, 3] > position)][:, [0, 2]]
            live = straps[(straps[:, 1] <= position) & (straps[:, 2] >= position)
                          & (straps[:, 0] > low - 3) & (straps[:, 0] < high + 3)]
            # A strap's via stacks stand on every second rail, 5.44 um apart, and their met2 pads close the
            # met2 tracks beside the strap for any wire longer than that.
            stacked = [strap for strap in live if strap[0] in stacks
                       and numpy.abs(stacks[strap[0]] - position).min() <= 5.44 + 0.01]
            for target, (left, right) in ((capacity, (low, high)),
                                          (halo_capacity, halo_edges(floorplan, low, high, position))):
                met4 = free_tracks(tracks[("met4", "X")], left, right, live[:, 0],
                                   reach["met4"] + (live[:, 3].max() / 2 if len(live) else 0), covered)
                met2 = free_tracks(tracks[("met2", "X")], left, right, [strap[0] for strap in stacked],
                                   reach["met2"] + pads["met2"][0] / 2, covered)
                target[index] = met4 + met2
        else:
            covered = rects[(rects[:, 0] < position) & (rects[:, 2] > position)][:, [1, 3]]
            live_rails = rails[(rails[:, 1] <= position) & (rails[:, 2] >= position)]
            met1 = free_tracks(tracks[("met1", "Y")], low, high, live_rails[:, 0],
                               reach["met1"] + (live_rails[:, 3].max() / 2 if len(live_rails) else 0), covered)
            met1 *= 1 - met1_cells[region]
            live = straps[(straps[:, 1] < high) & (straps[:, 2] > low)]
            # Only the nearest strap's via stacks count against met3, since a wire across the cut meets at least that one.
            blockers = []
            if len(live):
                nearest = live[numpy.abs(live[:, 0] - position).argmin(), 0]
                if abs(nearest - position) <= strap_pitch / 2 and nearest in stacks:
                    blockers = stacks[nearest]
            met3 = free_tracks(tracks[("met3", "Y")], low, high, blockers, reach["met3"] + pads["met3"][1] / 2, covered)
            capacity[index] = halo_capacity[index] = met1 + met3
    return capacity, halo_capacity


def cell_met1_fraction(plan, components, lef, floorplan, rules):
    """Share of the met1 tracks clear of the rails that a placed cell's own met1 covers at each passage cut."""
    rows = {}
    for name, (master, x, y, orient) in components.items():
        view = lef.get(master)
        if view is None or master in (BANK, TABLE):
            continue
        rows.setdefault(round(y, 3), []).append((x, x + view["size"][0], master, orient))
    rows = {y: sorted(cells) for y, cells in rows.items()}
    starts = {y: numpy.array([cell[0] for cell in cells]) for y, cells in rows.items()}
    reach = rules["met1"]["width"] / 2 + rules["met1"]["spacing"]
    track_y = floorplan["tracks"][("met1", "Y")]
    rails = floorplan["rails"]
    fractions = {}
    for region, where, axis, position, low, high in plan:
        if axis != "x":
            continue
        clear = covered = 0
        for row_y in (row for row in rows if low < row and row + 2.72 < high):
            live = rails[(rails[:, 1] <= position) & (rails[:, 2] >= position) & (numpy.abs(rails[:, 0] - row_y - 1.36) < 1.5)]
            row_tracks = track_y[(track_y > row_y) & (track_y < row_y + 2.72)]
            if len(live):
                row_tracks = row_tracks[(numpy.abs(row_tracks[:, None] - live[:, 0]) >= reach + live[:, 3] / 2).all(axis=1)]
            clear += len(row_tracks)
            slot = numpy.searchsorted(starts[row_y], position, side="right") - 1
            if slot < 0:
                continue
            x1, x2, master, orient = rows[row_y][slot]
            if position >= x2:
                continue
            width, height = lef[master]["size"]
            for rect in lef[master]["met1"]:
                left, bottom = orient_point(orient, width, height, rect[0], rect[1])
                right, top = orient_point(orient, width, height, rect[2], rect[3])
                if min(left, right) + x1 <= position <= max(left, right) + x1:
                    low_y, high_y = min(bottom, top) + row_y, max(bottom, top) + row_y
                    hit = (row_tracks + reach > low_y) & (row_tracks - reach < high_y)
                    covered += int(hit.sum())
                    row_tracks = row_tracks[~hit]
        fractions.setdefault(region, []).append((covered, clear))
    return {region: sum(pair[0] for pair in pairs) / max(1, sum(pair[1] for pair in pairs)) for region, pairs in fractions.items()}


# report

def worst_cuts(plan, demand, capacity):
    ratio = numpy.where(capacity > 0, demand / numpy.maximum(capacity, 1), numpy.inf)
    worst = {}
    for index, (region, where, axis, position, low, high) in enumerate(plan):
        if region not in worst or ratio[index] > ratio[worst[region]]:
            worst[region] = index
    return ratio, worst


def describe(plan, index):
    region, where, axis, position, low, high = plan[index]
    if axis == "x":
        return f"x={position:.0f}, y {low:.0f} to {high:.0f}"
    return f"{where}, y={position:.0f}, x {low:.0f} to {high:.0f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--routed", default="build/release-1.1/ftdmx/tiles_A/eco.def")
    parser.add_argument("--present", default="build/release-1.1/ftdmx/tiles_A/floorplan.def")
    parser.add_argument("--present-b", default="build/release-1.1/ftdmx/tiles_B/floorplan.def",
                        help="rev B as laid out, 65.28 um shorter; given as empty to skip")
    parser.add_argument("--routed-b", default="build/release-1.1/ftdmx/tiles_B/eco.def",
                        help="routed rev B as laid out, to check the outline map against; given as empty to skip")
    parser.add_argument("--floorplans", default="build", help="folder holding fpNN/tiles_A and fpNN/tiles_B")
    parser.add_argument("--outlines", default="30,34,38,42,47,52")
    parser.add_argument("--cell-area", type=float, default=516553.0, help="standard-cell area with scan flops, um2")
    parser.add_argument("--tlef", default="/opt/orfs/flow/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef")
    parser.add_argument("--lef", nargs="+", default=[
        "/opt/orfs/flow/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef",
        f"build/ftdmx/views/{BANK}.lef",
        f"build/ftdmx/views/{TABLE}.lef"])
    args = parser.parse_args()
    clock = time.time()

    rules = read_rules(args.tlef)
    lef = read_lef(args.lef)
    units, components, ports, nets, segments = read_routed(args.routed, lef)
    classes = classify(nets, components)
    net_of, pin_x, pin_y, macro_of = pin_positions(nets, components, ports, lef)
    print(f"read {args.routed}: {len(components)} components, {len(ports)} signal ports, {len(nets)} nets, "
          f"{len(segments)} wire segments, {len(pin_x)} pins ({time.time() - clock:.1f} s)")

    # macro pins against their routed wires
    order = numpy.argsort(segments[:, 0], kind="stable")
    ends = numpy.searchsorted(segments[order, 0], numpy.arange(len(nets) + 1))
    gaps = []
    for pin in numpy.flatnonzero(macro_of != ""):
        wires = segments[order[ends[net_of[pin]]:ends[net_of[pin] + 1]]]
        if len(wires):
            gaps.append(min(numpy.abs(wires[:, [2, 4]] / units - pin_x[pin]).min(axis=1)
                            + numpy.abs(wires[:, [3, 5]] / units - pin_y[pin]).min(axis=1)))
    print(f"macro pins: {len(gaps)} with wires, nearest wire end at most {max(gaps):.2f} um away")

    present_floorplan = read_floorplan(args.present)
    present = geometry(present_floorplan, lef)

    # macro obstructions
    print("\nmacro obstructions, share of the outline covered per layer")
    for master in (BANK, TABLE):
        width, height = lef[master]["size"]
        shares = []
        for layer in LAYERS:
            rects = numpy.array(lef[master]["obs"].get(layer, [[0, 0, 0, 0]]))
            box = (rects[:, 0].min(), rects[:, 1].min(), rects[:, 2].max(), rects[:, 3].max())
            shares.append(f"{layer} {(box[2] - box[0]) * (box[3] - box[1]) / (width * height):.1%}")
        print(f"  {master}: " + ", ".join(shares))

    # routed and Steiner length per class
    length = numpy.zeros((len(nets), 6))
    numpy.add.at(length, (segments[:, 0], segments[:, 1]),
                 (numpy.abs(segments[:, 4] - segments[:, 2]) + numpy.abs(segments[:, 5] - segments[:, 3])) / units)
    _, steiner = tree_edges(net_of, pin_x, pin_y)
    steiner = numpy.r_[steiner, numpy.zeros(len(nets) - len(steiner))]
    pins_per_net = numpy.bincount(net_of, minlength=len(nets))
    clear_x, clear_y = clear_of_macros(pin_x, pin_y, macro_of, present)
    clear_edges, _ = tree_edges(net_of, clear_x, clear_y)
    horizontal, vertical, shapes, blocked = route_edges(clear_edges, present)
    around = numpy.zeros(len(nets))
    for legs in (horizontal, vertical):
        numpy.add.at(around, legs[:, 3].astype(int), legs[:, 2] - legs[:, 1])
    print(f"\ntree edges {len(clear_edges)}: L horizontal first {shapes[0]}, L vertical first {shapes[1]}, "
          f"along the passage {shapes[2]}, Z through a channel {shapes[3] + shapes[4]}, "
          f"along an edge strip {shapes[5] + shapes[6]}, still over a macro {blocked}")
    print("\nper class (lengths in mm; Steiner is half-perimeter up to 3 pins and the rectilinear MST above, "
          "round macros is the same tree with legs led round the macros)")
    print(f"  {'class':6} {'nets':>6} {'met1':>7} {'met2':>7} {'met3':>7} {'met4':>7} {'routed':>8} "
          f"{'Steiner':>8} {'detour':>6} {'round':>8} {'detour':>6} {'>3 pins':>7}")
    for label, name in enumerate(CLASSES + ("all",)):
        mask = (classes == label) if name != "all" else numpy.ones(len(nets), bool)
        mask &= pins_per_net >= 2
        per_layer = length[mask, 1:5].sum(axis=0) / 1000
        routed = per_layer.sum()
        tree = steiner[mask].sum() / 1000
        led = around[mask].sum() / 1000
        print(f"  {name:6} {mask.sum():6d} {per_layer[0]:7.1f} {per_layer[1]:7.1f} {per_layer[2]:7.1f} {per_layer[3]:7.1f} "
              f"{routed:8.1f} {tree:8.1f} {routed / tree:6.2f} {led:8.1f} {routed / led:6.2f} {(mask & (pins_per_net > 3)).sum():7d}")
    print(f"  nets with fewer than 2 pins: {(pins_per_net < 2).sum()}, largest net {pins_per_net.max()} pins")

    routed_h, routed_v = routed_legs(segments, units)

    # present outline
    grid = router_grid(segments, units, rules)
    print("\nrouted wires sit on these grids (pitch, offset, share of straight segments): "
          + ", ".join(f"{layer} {pitch:.3f}/{offset:.3f} {share:.0%}" for layer, (pitch, offset, share) in grid.items()))
    plan = cut_plan(present)
    met1_cells = cell_met1_fraction(plan, components, lef, present_floorplan, rules)
    print("met1 tracks clear of the rails that cells cover at the cuts, present placement: "
          + ", ".join(f"{region} {share:.1%}" for region, share in met1_cells.items()))
    capacity, _ = capacities(plan, present_floorplan, present, rules, met1_cells, grid)
    track_capacity, _ = capacities(plan, present_floorplan, present, rules, met1_cells)
    routed_demand, routed_classes = crossings(plan, routed_h, routed_v, classes)
    tree_demand, tree_classes = crossings(plan, horizontal, vertical, classes)
    print("\npresent outline, routed wires against Steiner legs at the same cuts (capacity on the router's grid)")
    routed_ratio, routed_worst = worst_cuts(plan, routed_demand, capacity)
    tree_ratio, tree_worst = worst_cuts(plan, tree_demand, capacity)
    for region in REGIONS:
        mask = numpy.array([cut[0] == region for cut in plan])
        print(f"  {region}: crossings routed {routed_demand[mask].sum():.0f}, Steiner {tree_demand[mask].sum():.0f} "
              f"({tree_demand[mask].sum() / routed_demand[mask].sum():.2f})")
        for label, ratio, worst, demand, by_class in (("routed", routed_ratio, routed_worst, routed_demand, routed_classes),
                                                      ("Steiner", tree_ratio, tree_worst, tree_demand, tree_classes)):
            index = worst[region]
            print(f"    worst {label:7} {demand[index]:5.0f} / {capacity[index]:5.0f} = {ratio[index]:.2f} "
                  f"(DEF tracks {track_capacity[index]:.0f}) at {describe(plan, index)}; "
                  + ", ".join(f"{name} {by_class[index, label]:.0f}" for label, name in enumerate(CLASSES)))

    # outlines
    outlines = [("A", "26", args.present)]
    if args.present_b:
        outlines.append(("B", "26", args.present_b))
    for outline in args.outlines.split(","):
        for rev in ("A", "B"):
            outlines.append((rev, outline, os.path.join(args.floorplans, f"fp{outline}", f"tiles_{rev}", "floorplan.def")))
    results = {}
    for rev, outline, path in outlines:
        if not os.path.exists(path):
            print(f"\n{rev} {outline}: {path} not found, not computed")
            continue
        floorplan = read_floorplan(path) if path != args.present else present_floorplan
        shape = geometry(floorplan, lef)
        apply = outline_map(present, shape)
        moved_x, moved_y = apply(pin_x, pin_y)
        moved_x, moved_y = clear_of_macros(moved_x, moved_y, macro_of, shape)
        horizontal, vertical, _, blocked = route_edges(tree_edges(net_of, moved_x, moved_y)[0], shape)
        plan = cut_plan(shape)
        density = present["free_area"] / shape["free_area"]
        scaled = {region: min(1.0, share * density) for region, share in met1_cells.items()}
        capacity, halo_capacity = capacities(plan, floorplan, shape, rules, scaled, grid)
        track_capacity, _ = capacities(plan, floorplan, shape, rules, scaled)
        demand, by_class = crossings(plan, horizontal, vertical, classes)
        ratio, worst = worst_cuts(plan, demand, capacity)
        halo_ratio, halo_worst = worst_cuts(plan, demand, halo_capacity)
        track_ratio, track_worst = worst_cuts(plan, demand, track_capacity)
        core = shape["core"]
        print(f"\n{rev} {outline}: {path}")
        print(f"  core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um, utilization {args.cell_area / shape['free_area']:.1%}, "
              f"passage {shape['lower_top']:.2f} to {shape['upper_bottom']:.2f}, stack top {shape['stack_top']:.2f}, "
              f"copy 1 from {shape['copy1'][1]:.2f}, inner gaps {shape['columns'][1][0] - shape['columns'][0][1]:.2f}, "
              f"cell met1 share {scaled['passage']:.1%}, tree edges over a macro {blocked}")
        row = {}
        for region in REGIONS:
            index = worst[region]
            row[region] = ratio[index]
            print(f"  {region:12} {demand[index]:5.0f} / {capacity[index]:5.0f} = {ratio[index]:.2f} at {describe(plan, index)}; "
                  + ", ".join(f"{name} {by_class[index, label]:.0f}" for label, name in enumerate(CLASSES)))
        for region in ("mouths", "channels"):
            index = halo_worst[region]
            row[f"{region}, halos"] = halo_ratio[index]
            print(f"  {region + ', halos':12} {demand[index]:5.0f} / {halo_capacity[index]:5.0f} = {halo_ratio[index]:.2f} at {describe(plan, index)}")
        for kind, members in KINDS.items():
            row[kind] = max(row[region] for region in members)
            row[f"{kind}, DEF tracks"] = max(track_ratio[track_worst[region]] for region in members)
            where = max(members, key=lambda region: row[region])
            row[f"{kind} spot"] = f"{where}, {describe(plan, worst[where])}"
        row["near"] = {}
        spot = ROUTER_RESULTS.get((rev, outline), (True, "", "none"))[2]
        if spot != "none":
            numbers = [float(value) for value in re.findall(r"\d+", spot)]
            spot_x, spot_y = (numbers[0], numbers[1]) if len(numbers) == 2 else ((numbers[0] + numbers[1]) / 2, (numbers[2] + numbers[3]) / 2)
            for label, kind in (("channel", "y"), ("passage", "x")):
                best = None
                for index, cut in enumerate(plan):
                    if cut[2] != kind:
                        continue
                    along = spot_x if kind == "y" else spot_y
                    across = spot_y if kind == "y" else spot_x
                    distance = numpy.hypot(max(cut[4] - along, 0, along - cut[5]), across - cut[3])
                    if best is None or distance < best[0]:
                        best = (distance, index)
                index = best[1]
                row["near"][label] = (f"{demand[index]:.0f} / {capacity[index]:.0f} = {ratio[index]:.2f} at {describe(plan, index)}, "
                                      f"{best[0]:.0f} um away")
        if rev == "B" and outline == "26" and args.routed_b and os.path.exists(args.routed_b):
            units_b, _, _, _, segments_b = read_routed(args.routed_b, lef)
            routed_demand, _ = crossings(plan, *routed_legs(segments_b, units_b))
            routed_ratio, routed_worst = worst_cuts(plan, routed_demand, capacity)
            print(f"  routed wires of {args.routed_b} at the same cuts:")
            for region in REGIONS:
                index = routed_worst[region]
                print(f"  {region:12} {routed_demand[index]:5.0f} / {capacity[index]:5.0f} = {routed_ratio[index]:.2f} at {describe(plan, index)}")
        per_channel = {}
        for index, cut in enumerate(plan):
            if cut[0] in ("mouths", "channels"):
                per_channel[cut[1]] = max(per_channel.get(cut[1], 0), ratio[index])
        print("  per channel: " + ", ".join(f"{where} {value:.2f}" for where, value in per_channel.items()))
        results[(rev, outline)] = row

    # calibration
    print("\ncalibration against the router's results")
    limits = {}
    for key, (routes, verdict, spot) in ROUTER_RESULTS.items():
        if key not in results:
            print(f"  {key[0]} {key[1]}: not computed")
            continue
        row = results[key]
        print(f"  {key[0]} {key[1]}: {verdict}, router's tightest spot {spot}")
        for kind in KINDS:
            print(f"    {kind} cuts {row[kind]:.2f} at {row[kind + ' spot']}")
        for label, near in row["near"].items():
            print(f"    nearest {label} cut to the spot: {near}")
        if routes:
            for kind in KINDS:
                limits[kind] = max(limits.get(kind, 0.0), row[kind])
    for key, row in results.items():
        for kind in KINDS:
            row[f"{kind} load"] = row[kind] / limits[kind]
    for kind in KINDS:
        print(f"  {kind} cuts: routed up to {limits[kind]:.2f}")
    failing = [key for key, (routes, verdict, spot) in ROUTER_RESULTS.items() if key in results and not routes]
    unexplained = [key for key in failing if max(results[key][f"{kind} load"] for kind in KINDS) <= 1.0]
    print("  every outline that fails the check has a kind of cut above the ratio that routed: "
          + ("yes" if not unexplained else "no, not at " + ", ".join(f"{rev} {outline}" for rev, outline in unexplained)))

    # table
    for rev in ("A", "B"):
        columns = [key for key in results if key[0] == rev]
        print(f"\nworst-cut ratio, rev {rev}, Steiner crossings over tracks on the router's grid")
        print(f"  {'region':22} " + " ".join(f"{outline:>5}" for _, outline in columns))
        rows = list(REGIONS) + ["mouths, halos", "channels, halos"]
        rows += [f"{kind}, DEF tracks" for kind in KINDS] + [f"{kind} load" for kind in KINDS]
        for region in rows:
            print(f"  {region:22} " + " ".join(f"{results[key][region]:5.2f}" for key in columns))
        for kind in KINDS:
            out = [outline for (rev_key, outline) in columns if rev_key == rev and results[(rev_key, outline)][f"{kind} load"] > 1.0]
            print(f"  {kind} cuts above the ratio that routed from {out[0] if out else 'none of these'}")

    print(f"\ntotal {time.time() - clock:.1f} s")


if __name__ == "__main__":
    main()
