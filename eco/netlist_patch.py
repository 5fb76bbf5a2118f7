"""Functional patch of a routed netlist from the resynthesized one.

Both netlists are simulated on the same random values of their register outputs, input ports
and macro outputs, which keep their names through the flow. A register, clock-gate enable,
macro input or output port whose function differs, and every register that only the new
netlist has, takes its fan-in cone from the new netlist. The copy stops at any net that the
routed netlist already computes, so that only logic that is really new is added. Random values
miss a difference that needs a rare input, such as two counters being equal, so a function of
a changed unit that reads a source that the old one does not counts as changed, and two nets
only count as equal when they also read the same sources. A copied gate whose endpoints all
lie in one changed unit carries that unit's name in front of its own (u_seq.eco_g1572), as the
unit's registers do, so that the layouts hold it in the unit's placement region. Gates that
no longer drive anything are removed. The result is a Tcl script of database edits, run by
eco/functional.tcl, and a JSON summary.
"""

import argparse
import hashlib
import json
import re
from collections import defaultdict

import numpy as np

WORDS = 64
BALANCE = 0.02
HELD_PORTS = {"scan_en": 0, "test_mode": 0}
# endpoints of the split within this many DEF units (0.001 um) of a group's first share its
# select inverters
SELECT_GROUP_SPAN = 200000

# netlists


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:].strip()
    return name


def expand_bits(text):
    """Connection text to a list of bit names, MSB first."""
    text = text.strip()
    if not text:
        return []
    if text.startswith("{"):
        bits = []
        for part in split_top(text[1:-1]):
            bits += expand_bits(part)
        return bits
    return [clean(text)]


def split_top(text):
    parts, depth, current = [], 0, []
    for char in text:
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        if char == "," and depth == 0:
            parts.append("".join(current))
            current = []
        else:
            current.append(char)
    if "".join(current).strip():
        parts.append("".join(current))
    return parts


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        self.inputs, self.outputs = [], []
        self.cells = {}
        body = text[text.index(");") + 2:text.rindex("endmodule")]
        statements = re.split(r";\s*\n", body)
        for statement in statements:
            statement = statement.strip()
            if not statement:
                continue
            head = statement.split(None, 1)[0]
            if head in ("input", "output"):
                self.declare(head, statement[len(head):])
            elif head in ("wire", "inout", "reg"):
                continue
            else:
                self.instance(statement)
        self.build()

    def declare(self, kind, rest):
        rest = rest.strip().rstrip(";")
        width = re.match(r"\[(\d+):(\d+)\]\s*(.*)", rest)
        names = []
        if width:
            high, low, rest = int(width.group(1)), int(width.group(2)), width.group(3)
            for name in rest.split(","):
                name = clean(name)
                names += [f"{name}[{i}]" for i in range(high, low - 1, -1)]
        else:
            names = [clean(name) for name in rest.split(",")]
        (self.inputs if kind == "input" else self.outputs).extend(names)

    def instance(self, statement):
        match = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*;?\s*$", statement, flags=re.S)
        if not match:
            raise ValueError(f"unparsed statement: {statement[:120]}")
        cell, name, body = match.group(1), clean(match.group(2)), match.group(3)
        pins = {}
        for pin, conn in re.findall(r"\.(\w+)\s*\(((?:[^()]|\{[^}]*\})*)\)", body, flags=re.S):
            bits = expand_bits(conn)
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for i, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - i}]"] = bit
        self.cells[name] = (cell, pins)

    def build(self):
        self.driver = {}
        self.loads = defaultdict(list)
        for port in self.inputs:
            self.driver[port] = ("port", port)
        for port in self.outputs:
            self.loads[port].append(("port", port))


# cells


def liberty_cells(path):
    """Pin directions and functions of each cell, and whether it holds state."""
    text = open(path).read()
    cells = {}
    for match in re.finditer(r'\n\s*cell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', text):
        name = match.group(1)
        start = match.end()
        depth, index = 1, start
        while depth:
            char = text[index]
            if char == "{":
                depth += 1
            elif char == "}":
                depth -= 1
            index += 1
        body = text[start:index]
        pins = {}
        for pin in re.finditer(r'\n\s*pin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
            pstart = pin.end()
            depth, pindex = 1, pstart
            while depth:
                char = body[pindex]
                if char == "{":
                    depth += 1
                elif char == "}":
                    depth -= 1
                pindex += 1
            pbody = body[pstart:pindex]
            direction = re.search(r"direction\s*:\s*\"?(\w+)", pbody)
            function = re.search(r'function\s*:\s*"([^"]*)"', pbody)
            pins[pin.group(1)] = (direction.group(1) if direction else None,
                                  function.group(1) if function else None)
        state = bool(re.search(r"\n\s*(ff|latch|statetable|clock_gating_integrated_cell)\b", body))
        cells[name] = {"pins": pins, "state": state}
    return cells


def compile_function(expression):
    code = expression.replace("!", "~")
    code = re.sub(r"\b1\b", "ONES", code)
    code = re.sub(r"\b0\b", "ZEROS", code)
    return compile(code, expression, "eval")


class Library:
    def __init__(self, path):
        self.cells = liberty_cells(path)
        self.functions = {}

    def kind(self, cell):
        if cell not in self.cells:
            return "macro"
        if self.cells[cell]["state"]:
            return "state"
        return "logic"

    def outputs(self, cell):
        return [p for p, (d, f) in self.cells[cell]["pins"].items() if d == "output"]

    def evaluate(self, cell, pin, values):
        key = (cell, pin)
        if key not in self.functions:
            function = self.cells[cell]["pins"][pin][1]
            if function is None:
                raise ValueError(f"{cell}/{pin} has no function")
            self.functions[key] = compile_function(function)
        scope = dict(values)
        scope["ONES"] = ONES
        scope["ZEROS"] = ZEROS
        return eval(self.functions[key], {}, scope)


ONES = np.full(WORDS, np.uint64(0xFFFFFFFFFFFFFFFF), dtype=np.uint64)
ZEROS = np.zeros(WORDS, dtype=np.uint64)


def random_value(key):
    seed = int.from_bytes(hashlib.sha256(key.encode()).digest()[:8], "little")
    return np.random.default_rng(seed).integers(0, 2**64, size=WORDS, dtype=np.uint64)


def popcount(value):
    return int(np.unpackbits(value.view(np.uint8)).sum())


# simulation


def is_clock_pin(library, cell, pin):
    return pin in ("CLK", "GATE_N", "GCLK")


def source_bit(sources, name):
    if name not in sources:
        sources[name] = 1 << len(sources)
    return sources[name]


def simulate(netlist, library, sources):
    """Signatures of every net, from named sources, and the sources that each net reads."""
    value = {}
    support = {}
    driver = {}
    loads = defaultdict(list)
    for port in netlist.inputs:
        value[port] = (ONES if HELD_PORTS[port] else ZEROS) if port in HELD_PORTS else random_value("port:" + port)
        support[port] = 0 if port in HELD_PORTS else source_bit(sources, "port:" + port)
        driver[port] = ("port", port)
    logic = []
    for name, (cell, pins) in netlist.cells.items():
        kind = library.kind(cell)
        if kind == "logic":
            outputs = library.outputs(cell)
            for pin, net in pins.items():
                if pin in outputs:
                    driver[net] = (name, pin)
                else:
                    loads[net].append((name, pin))
            logic.append(name)
        else:
            lib_pins = library.cells[cell]["pins"] if kind == "state" else {}
            for pin, net in pins.items():
                direction = lib_pins.get(pin, ("output" if kind == "macro" and pin.startswith("dout") else "input", None))[0]
                if direction == "output":
                    driver[net] = (name, pin)
                    if pin == "Q_N":
                        value[net] = ~random_value(f"reg:{name}/Q")
                        support[net] = source_bit(sources, f"reg:{name}/Q")
                    else:
                        value[net] = random_value(f"reg:{name}/{pin}")
                        support[net] = source_bit(sources, f"reg:{name}/{pin}")
                else:
                    loads[net].append((name, pin))
    for port in netlist.outputs:
        loads[port].append(("port", port))

    # topological order of the logic
    pending = {}
    ready = []
    for name in logic:
        cell, pins = netlist.cells[name]
        outputs = library.outputs(cell)
        count = sum(1 for pin, net in pins.items() if pin not in outputs and net not in value)
        pending[name] = count
        if count == 0:
            ready.append(name)
    waiting = defaultdict(list)
    for name in logic:
        cell, pins = netlist.cells[name]
        outputs = library.outputs(cell)
        for pin, net in pins.items():
            if pin not in outputs and net not in value:
                waiting[net].append(name)
    done = 0
    while ready:
        name = ready.pop()
        done += 1
        cell, pins = netlist.cells[name]
        outputs = library.outputs(cell)
        inputs = {pin: value[net] for pin, net in pins.items() if pin not in outputs}
        reads = 0
        for pin, net in pins.items():
            if pin not in outputs:
                reads |= support[net]
        for pin in outputs:
            if pin not in pins:
                continue
            for lib_pin in library.cells[cell]["pins"]:
                if library.cells[cell]["pins"][lib_pin][0] == "input" and lib_pin not in inputs:
                    inputs[lib_pin] = ZEROS
            net = pins[pin]
            value[net] = library.evaluate(cell, pin, inputs)
            support[net] = reads
            for waiter in waiting.pop(net, []):
                pending[waiter] -= 1
                if pending[waiter] == 0:
                    ready.append(waiter)
    if done != len(logic):
        stuck = [n for n in logic if pending[n] > 0][:5]
        raise ValueError(f"combinational loop or undriven input: {len(logic) - done} gates left, {stuck}")
    return value, support, driver, loads


# endpoints: pins whose function the patch must keep or change


def endpoints(netlist, library):
    points = {}
    for name, (cell, pins) in netlist.cells.items():
        kind = library.kind(cell)
        if kind == "logic":
            continue
        for pin, net in pins.items():
            if kind == "state":
                direction = library.cells[cell]["pins"].get(pin, (None, None))[0]
                if direction != "input" or pin in ("CLK", "SCD", "SCE"):
                    continue
            elif pin.startswith("dout"):
                continue
            points[(name, pin)] = net
    for port in netlist.outputs:
        if not port.startswith("scan_out"):
            points[("port", port)] = port
    return points


def template_of(name, old):
    """The existing register or gate that a new one copies its clock and scan pins from."""
    for match in reversed(list(re.finditer(r"\[(\d+)\]", name))):
        index = int(match.group(1))
        for other in range(index - 1, -1, -1):
            candidate = name[:match.start()] + f"[{other}]" + name[match.end():]
            if candidate in old.cells:
                return candidate
    # a register without an index copies a register of its module of the same kind, the
    # first by name
    module, _, rest = name.rpartition(".")
    kind = rest[rest.find("$"):] if "$" in rest else None
    if module and kind:
        like = sorted(n for n in old.cells if n.startswith(module + ".") and n.endswith(kind) and "." not in n[len(module) + 1:])
        if like:
            return like[0]
    raise ValueError(f"no existing register or gate like {name}")


def placements(def_path):
    places = {}
    inside = False
    with open(def_path) as stream:
        for line in stream:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            match = re.match(r"\s*-\s+(\S+)\s+\S+.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                places[match.group(1).replace("\\", "")] = (int(match.group(2)), int(match.group(3)))
    return places


def key(value, reads):
    return value.tobytes(), reads


def balanced(value):
    ones = popcount(value)
    total = WORDS * 64
    return BALANCE * total <= ones <= (1 - BALANCE) * total


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--old", required=True, help="netlist of the routed database")
    parser.add_argument("--new", required=True, help="resynthesized netlist")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--summary", required=True)
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--def", dest="def_path", required=True, help="DEF of the routed database")
    parser.add_argument("--late", help="input port that arrives late: the endpoints it reaches are split on it")
    parser.add_argument("--units", nargs="*", default=[],
                        help="instances whose RTL changed; every output of theirs to the rest is a register")
    args = parser.parse_args()

    library = Library(args.liberty)
    old = Netlist(args.old)
    new = Netlist(args.new)
    sources = {}
    old_value, old_support, old_driver, old_loads = simulate(old, library, sources)
    new_value, new_support, new_driver, new_loads = simulate(new, library, sources)

    # nets of the routed netlist by signature, the nearest to their source first
    def rank(net):
        source = old_driver.get(net)
        if source is None:
            return 9
        if source[0] == "port":
            return 4
        cell = old.cells[source[0]][0]
        if re.search(r"__(dlygate|clkdlybuf)", cell) or source[0].startswith("hold"):
            return 6
        if re.search(r"__(buf|clkbuf|bufbuf)_", cell):
            return 2
        return 0

    existing = {}
    equals = defaultdict(list)
    for net, value in old_value.items():
        if net in HELD_PORTS or not balanced(value):
            continue
        signature = key(value, old_support[net])
        equals[signature].append(net)
        if signature not in existing or rank(net) < rank(existing[signature]):
            existing[signature] = net

    # registers, clock gates and macros present in both
    old_points = endpoints(old, library)
    new_points = endpoints(new, library)
    changed = []
    for point, net in sorted(new_points.items()):
        if point not in old_points:
            changed.append(point)
            continue
        old_net = old_points[point]
        # A new function of a changed unit that reads a source the old one does not has
        # changed, even where no random value shows it: the values may differ only when two
        # counters meet. Outside those units a cone of unchanged logic can read more sources
        # in one netlist than in the other, and is left as it is.
        in_unit = point[0] == "port" or any(point[0].startswith(unit + ".") for unit in args.units)
        if (not np.array_equal(new_value[net], old_value[old_net])
                or (in_unit and new_support[net] & ~old_support[old_net])):
            changed.append(point)
    new_cells = [n for n in new.cells if library.kind(new.cells[n][0]) != "logic" and n not in old.cells]
    templates = {name: template_of(name, old) for name in new_cells}
    removed_state = [n for n in old.cells if library.kind(old.cells[n][0]) == "state"
                     and n not in new.cells and not re.search(r"sdlclkp|dlclkp", old.cells[n][0])
                     and n.endswith("_DFF_P_")]

    # cone copy, stopping at nets the routed netlist has
    mapping = {}
    copies = []
    copied = {}

    def map_net(net):
        if net in mapping:
            return mapping[net]
        if net in HELD_PORTS:
            mapping[net] = net
            return net
        source = new_driver.get(net)
        if source is None:
            raise ValueError(f"undriven net {net} in the new netlist")
        if source[0] == "port":
            mapping[net] = existing.get(key(new_value[net], new_support[net]), net) if balanced(new_value[net]) else net
            return mapping[net]
        cell = new.cells[source[0]][0]
        if library.kind(cell) != "logic":
            if source[0] in old.cells:
                old_net = old.cells[source[0]][1].get(source[1])
                if old_net is None:
                    raise ValueError(f"{source[0]}/{source[1]} is not connected in the routed netlist")
                mapping[net] = old_net
            else:
                mapping[net] = f"{args.prefix}n_{source[0]}_{source[1]}"
            return mapping[net]
        value = new_value[net]
        signature = key(value, new_support[net])
        if balanced(value) and signature in existing:
            mapping[net] = existing[signature]
            return mapping[net]
        if not balanced(value):
            constant = popcount(value)
            if constant == 0 or constant == WORDS * 64:
                pass
        gate = source[0]
        if gate not in copied:
            copied[gate] = f"{args.prefix}g{len(copies)}"
            copies.append(gate)
            mapping[net] = f"{args.prefix}w{len(copies) - 1}_{source[1]}"
            gcell, gpins = new.cells[gate]
            outputs = library.outputs(gcell)
            for pin, pnet in gpins.items():
                if pin in outputs and pnet != net:
                    mapping.setdefault(pnet, f"{args.prefix}w{len(copies) - 1}_{pin}")
            for pin, pnet in gpins.items():
                if pin not in outputs:
                    map_net(pnet)
        else:
            mapping[net] = f"{args.prefix}w{copies.index(gate)}_{source[1]}"
        return mapping[net]

    # Shannon split on the late port: an endpoint that it reaches takes two copies of its cone,
    # with the port held at 0 and at 1, and a mux on the port picks between them, so that the
    # port passes one gate on its way to the endpoint.
    late_nets = set()
    if args.late:
        frontier = [args.late]
        while frontier:
            net = frontier.pop()
            if net in late_nets:
                continue
            late_nets.add(net)
            for name, pin in new_loads.get(net, []):
                if name == "port" or library.kind(new.cells[name][0]) != "logic":
                    continue
                cell, pins = new.cells[name]
                frontier += [pins[o] for o in library.outputs(cell) if o in pins]
    extra = []
    split = {}
    ties = {}

    def tie(value):
        if value not in ties:
            name = f"{args.prefix}tie{len(ties)}"
            ties[value] = f"{name}_{'HI' if value else 'LO'}"
            extra.append((name, "sky130_fd_sc_hd__conb_1", {("HI" if value else "LO"): ties[value]}))
        return ties[value]

    def split_net(net, level):
        if net not in late_nets:
            return map_net(net)
        if net == args.late:
            return tie(level)
        if (net, level) in split:
            return split[net, level]
        gate, out_pin = new_driver[net]
        cell, pins = new.cells[gate]
        outputs = library.outputs(cell)
        inputs = {p: split_net(n, level) for p, n in pins.items() if p not in outputs}
        constants = {p: (ONES if n == ties.get(1) else ZEROS) for p, n in inputs.items() if n in ties.values()}
        trial = {p: constants.get(p, random_value(f"trial:{gate}:{p}")) for p in inputs}
        result = library.evaluate(cell, out_pin, trial)
        ones = popcount(result)
        if ones in (0, WORDS * 64) and len(constants) == len(inputs):
            split[net, level] = tie(1 if ones else 0)
            return split[net, level]
        name = f"{args.prefix}s{level}_{len(extra)}"
        wires = dict(inputs)
        for o in outputs:
            if o in pins:
                wires[o] = f"{name}_{o}"
                split[pins[o], level] = wires[o]
        extra.append((name, cell, wires))
        return split[net, level]

    # The muxes select on the first inverted copy of the late port, the earliest that reaches
    # the core, with their inputs swapped, and stand beside the endpoints they drive.
    places = placements(args.def_path)
    pins_at = []
    inverted = None
    swapped = False
    if args.late:
        depth = {args.late: 0}
        frontier = [args.late]
        complement = ~old_value[args.late]
        while frontier and inverted is None:
            following = []
            for net in frontier:
                for name, pin in old_loads.get(net, []):
                    if name == "port" or not re.search(r"__(clk)?(buf|inv)_", old.cells[name][0]):
                        continue
                    cell, pins = old.cells[name]
                    output = next(n for p, n in pins.items() if p in library.outputs(cell))
                    if np.array_equal(old_value[output], complement):
                        inverted = output
                        break
                    following.append(output)
                if inverted:
                    break
            frontier = following
        swapped = inverted is not None
        if not swapped:
            # a chain of buffers alone: its last net before the port's logic, inputs as they are
            inverted = args.late
            while True:
                users = [(n, p) for n, p in old_loads.get(inverted, []) if n != "port"]
                if len(users) != 1 or not re.search(r"__(clk)?buf_", old.cells[users[0][0]][0]):
                    break
                cell, pins = old.cells[users[0][0]]
                inverted = next(n for p, n in pins.items() if p in library.outputs(cell))

    connections = []
    muxes = []
    for point in changed:
        name, pin = point
        if name == "port":
            raise ValueError(f"output port {pin} changed; the patch does not reroute ports")
        net = new.cells[name][1][pin]
        if name in templates:
            template_net = old.cells[templates[name]][1].get(pin)
            if (template_net is not None and np.array_equal(old_value[template_net], new_value[net])
                    and old_support[template_net] == new_support[net]):
                mapping.setdefault(net, template_net)
        if net in late_nets and net != args.late:
            low, high = split_net(net, 0), split_net(net, 1)
            mux = f"{args.prefix}mux{len(muxes)}"
            # the copy to take when the select net is high, and when it is low
            when_high, when_low = (low, high) if swapped else (high, low)
            spot = places.get(name) or places.get(templates.get(name))
            if spot is None:
                raise ValueError(f"endpoint {name} of the split has no place in the routed DEF")
            muxes.append((mux, when_high, when_low, spot))
            connections.append((name, pin, f"{mux}_Y"))
            continue
        connections.append((name, pin, map_net(net)))

    # Each mux is three nand2 beside its endpoint, (high AND s) OR (low AND NOT s), whose select
    # pins take both polarities of the select net from a pair of inverters at the middle of
    # each group of endpoints. A mux2 takes 0.6 to 0.7 ns from its select at ss, the nand2
    # pair about 0.35, and the inverter pairs give the late port a buffer tree of its own.
    groups = []
    for mux, when_high, when_low, spot in sorted(muxes, key=lambda m: (m[3][0], m[3][1])):
        for group in groups:
            lead = group[0][3]
            if abs(lead[0] - spot[0]) + abs(lead[1] - spot[1]) <= SELECT_GROUP_SPAN:
                group.append((mux, when_high, when_low, spot))
                break
        else:
            groups.append([(mux, when_high, when_low, spot)])
    for number, group in enumerate(groups):
        middle = (sum(m[3][0] for m in group) // len(group), sum(m[3][1] for m in group) // len(group))
        select_low, select_high = f"{args.prefix}sel{number}_n", f"{args.prefix}sel{number}_p"
        extra.append((select_low, "sky130_fd_sc_hd__inv_4", {"A": inverted, "Y": f"{select_low}_Y"}))
        extra.append((select_high, "sky130_fd_sc_hd__inv_4", {"A": f"{select_low}_Y", "Y": f"{select_high}_Y"}))
        pins_at += [(select_low, middle), (select_high, middle)]
        for mux, when_high, when_low, spot in group:
            extra.append((f"{mux}_h", "sky130_fd_sc_hd__nand2_2", {"A": f"{select_high}_Y", "B": when_high, "Y": f"{mux}_h_Y"}))
            extra.append((f"{mux}_l", "sky130_fd_sc_hd__nand2_2", {"A": f"{select_low}_Y", "B": when_low, "Y": f"{mux}_l_Y"}))
            extra.append((mux, "sky130_fd_sc_hd__nand2_2", {"A": f"{mux}_h_Y", "B": f"{mux}_l_Y", "Y": f"{mux}_Y"}))
            pins_at += [(f"{mux}_h", spot), (f"{mux}_l", spot), (mux, spot)]
    for cell_name in new_cells:
        cell, pins = new.cells[cell_name]
        for pin, net in pins.items():
            if library.kind(cell) == "state":
                direction = library.cells[cell]["pins"].get(pin, (None, None))[0]
                if direction == "output":
                    map_net(net)

    # The gates that die with the old cones, as the routed netlist would lose them
    live = defaultdict(int)
    for net, users in old_loads.items():
        live[net] = sum(1 for name, pin in users if name == "port" or not old.cells[name][0].endswith(("diode_2",)))
    for gate in copies:
        for pin, net in new.cells[gate][1].items():
            if pin not in library.outputs(new.cells[gate][0]) and not mapping[net].startswith(args.prefix):
                live[mapping[net]] += 1
    for name, cell, wires in extra:
        for pin, net in wires.items():
            if pin not in library.outputs(cell) and not net.startswith(args.prefix):
                live[net] += 1
    for name, pin, net in connections:
        if name in old.cells:
            live[old.cells[name][1][pin]] -= 1
            if not net.startswith(args.prefix):
                live[net] += 1
    dead = set()
    work = [old.cells[name][1][pin] for name, pin, net in connections if name in old.cells]
    while work:
        net = work.pop()
        if live[net] > 0 or net not in old_driver or old_driver[net][0] == "port":
            continue
        gate = old_driver[net][0]
        cell = old.cells[gate][0]
        if gate in dead or library.kind(cell) != "logic" or gate.startswith("clkbuf_"):
            continue
        dead.add(gate)
        for pin, pnet in old.cells[gate][1].items():
            if pin not in library.outputs(cell):
                live[pnet] -= 1
                work.append(pnet)

    # Each new gate takes the place of a dead gate of the same endpoint's old cone, nearest
    # the endpoint first, so that the new cones keep the old cones' spread.
    spots = {}
    claimed_old, claimed_new = set(), set()
    for name, pin, net in connections:
        if name not in old.cells:
            continue
        old_order, frontier = [], [old.cells[name][1][pin]]
        while frontier:
            following = []
            for fnet in frontier:
                source = old_driver.get(fnet)
                if not source or source[0] not in dead or source[0] in claimed_old:
                    continue
                claimed_old.add(source[0])
                old_order.append(source[0])
                cell = old.cells[source[0]][0]
                following += [n for p, n in old.cells[source[0]][1].items() if p not in library.outputs(cell)]
            frontier = following
        new_order, frontier = [], [new.cells[name][1][pin]]
        while frontier:
            following = []
            for fnet in frontier:
                source = new_driver.get(fnet)
                if not source or source[0] not in copied or source[0] in claimed_new:
                    continue
                claimed_new.add(source[0])
                new_order.append(source[0])
                cell = new.cells[source[0]][0]
                following += [n for p, n in new.cells[source[0]][1].items() if p not in library.outputs(cell)]
            frontier = following
        for gate, spot in zip(new_order, old_order):
            if spot in places:
                spots[gate] = places[spot]

    # A load takes the copy of a reused signal whose driver is nearest to it, so that the new
    # loads spread over the buffer trees that the old loads had.
    def hint(gate):
        if gate in spots:
            return spots[gate]
        return None

    def nearest(net, where):
        if net.startswith(args.prefix) or where is None or net in HELD_PORTS:
            return net
        candidates = equals.get(key(old_value[net], old_support[net]), [net]) if net in old_value else [net]
        best, best_cost = net, None
        for candidate in candidates:
            level = rank(candidate)
            if level >= 6:
                continue
            source = old_driver.get(candidate)
            spot = places.get(source[0]) if source and source[0] != "port" else None
            if spot is None:
                cost = 10 ** 9
            else:
                cost = abs(spot[0] - where[0]) + abs(spot[1] - where[1])
            if best_cost is None or cost < best_cost:
                best, best_cost = candidate, cost
        return best

    # Every net that the edit names must be one of the routed netlist's or a new one: a net of
    # the patched netlist under its own name could meet a routed net of that name.
    known = set(old_driver) | set(old_loads) | set(HELD_PORTS)

    def checked(net):
        if not net.startswith(args.prefix) and net not in known:
            raise ValueError(f"the edit would name {net}, which the routed netlist does not have")
        return net

    endpoint_nets = {(name, pin): net for name, pin, net in connections}

    # A copied gate whose endpoints all lie in one changed unit is named into that unit, as the
    # unit's registers are, so that the layouts hold it in the unit's placement region, where
    # they have one: the sequencer's region keeps out every cell that is not its member.
    units_of = defaultdict(set)
    for name, pin in changed:
        unit = next((u for u in args.units if name.startswith(u + ".")), "")
        seen, work = set(), [new.cells[name][1][pin]]
        while work:
            net = work.pop()
            if net in seen:
                continue
            seen.add(net)
            source = new_driver.get(net)
            if source is None or source[0] == "port" or library.kind(new.cells[source[0]][0]) != "logic":
                continue
            gate = source[0]
            if gate in copied and mapping.get(net, "").startswith(args.prefix):
                units_of[gate].add(unit)
            elif net not in late_nets:
                continue
            cell, pins = new.cells[gate]
            work += [n for p, n in pins.items() if p not in library.outputs(cell)]

    def gate_name(gate):
        units = units_of.get(gate, set())
        if len(units) == 1 and "" not in units:
            return f"{next(iter(units))}.{copied[gate]}"
        return copied[gate]

    # Tcl of the edits
    lines = []
    summary = {"templates": templates, "changed_endpoints": [f"{n}/{p}" for n, p in changed], "new_state": new_cells,
               "removed_state": removed_state, "copied_gates": len(copies), "split_gates": len(extra),
               "dead_gates": len(dead),
               "gates_in_old_places": len(spots),
               "copied_gates_by_unit": {unit: sum(1 for gate in copies if gate_name(gate).startswith(unit + "."))
                                        for unit in args.units}}
    for gate in copies:
        cell, pins = new.cells[gate]
        outputs = library.outputs(cell)
        where = hint(gate)
        wires = {p: (mapping[n] if p in outputs else nearest(mapping[n], where)) for p, n in pins.items()}
        lines.append(f"eco_gate {{{gate_name(gate)}}} {cell} {{{' '.join(f'{p} {{{checked(wires[p])}}}' for p in sorted(wires))}}}")
        if gate in spots:
            lines.append(f"eco_place {{{gate_name(gate)}}} {spots[gate][0]} {spots[gate][1]}")
    for name, cell, wires in extra:
        outputs = library.outputs(cell)
        where = None
        chosen = {p: (n if p in outputs else nearest(n, where)) for p, n in wires.items()}
        lines.append(f"eco_gate {{{name}}} {cell} {{{' '.join(f'{p} {{{checked(chosen[p])}}}' for p in sorted(chosen))}}}")
    for mux, spot in pins_at:
        lines.append(f"eco_pin {{{mux}}} {spot[0]} {spot[1]}")
    for cell_name in new_cells:
        cell, pins = new.cells[cell_name]
        wiring = []
        for pin, net in sorted(pins.items()):
            if pin == "CLK":
                wiring.append(f"{pin} {{clock:{mapping.get(net, net)}}}")
            else:
                wiring.append(f"{pin} {{{checked(endpoint_nets.get((cell_name, pin), mapping.get(net, net)))}}}")
        lines.append(f"eco_state {{{cell_name}}} {cell} {{{templates[cell_name]}}} {{{' '.join(wiring)}}}")
    for name, pin, net in connections:
        if name in new_cells:
            continue
        lines.append(f"eco_connect {{{name}}} {pin} {{{checked(nearest(net, places.get(name)))}}}")
    with open(args.tcl, "w") as out:
        out.write("# Generated by eco/netlist_patch.py from the routed and the resynthesized netlists\n")
        out.write("\n".join(lines) + "\n")
    summary["reused_nets"] = sum(1 for n, m in mapping.items() if not m.startswith(args.prefix))
    with open(args.summary, "w") as out:
        json.dump(summary, out, indent=1)
    print(f"netlist patch: {len(changed)} endpoints changed, {len(new_cells)} new registers or gates, "
          f"{len(copies)} gates copied, {len(extra)} in the split on {args.late}, {len(removed_state)} registers gone")


if __name__ == "__main__":
    main()
