#!/usr/bin/env python3
"""Scan chains of a placed design, traced from its DEF, with the rules they must keep."""

import argparse
import json
import re
import sys


def read_pin_directions(lef_paths):
    directions = {}
    for path in lef_paths:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return directions


def section(text, name):
    match = re.search(r"^%s\b.*?;(.*?)^END %s\b" % (name, name), text, re.S | re.M)
    return match.group(1) if match else ""


def read_def(path):
    with open(path) as source:
        text = source.read()

    masters = {}
    for statement in section(text, "COMPONENTS").split(";"):
        words = statement.split()
        if len(words) >= 3 and words[0] == "-":
            masters[words[1]] = words[2]

    nets = {}
    for statement in section(text, "NETS").split(";"):
        words = statement.split(None, 2)
        if len(words) < 2 or words[0] != "-":
            continue
        connections = words[2] if len(words) > 2 else ""
        # routing follows the first '+', and its points look like connections
        connections = connections.split("+", 1)[0]
        nets[words[1]] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections)

    ports = {}
    for statement in section(text, "PINS").split(";"):
        name = re.match(r"\s*-\s+(\S+)", statement)
        net = re.search(r"\+\s*NET\s+(\S+)", statement)
        direction = re.search(r"\+\s*DIRECTION\s+(\S+)", statement)
        if name and net and direction:
            ports[name.group(1)] = (net.group(1), direction.group(1))
    return masters, nets, ports


def unescape(name):
    return name.replace("\\", "")


class Design:
    def __init__(self, masters, nets, ports, directions):
        self.masters = masters
        self.nets = nets
        self.ports = ports
        self.directions = directions
        self.pin_net = {}
        self.drivers = {}
        for net, connections in nets.items():
            for instance, pin in connections:
                if instance == "PIN":
                    continue
                self.pin_net[(instance, pin)] = net
                if self.pin_direction(instance, pin) == "OUTPUT":
                    self.drivers.setdefault(net, []).append((instance, pin))
        for port, (net, direction) in ports.items():
            if direction == "INPUT":
                self.drivers.setdefault(net, []).append(("PIN", port))

    def pin_direction(self, instance, pin):
        master = self.masters.get(instance)
        return self.directions.get(master, {}).get(pin)

    def inputs(self, instance):
        pins = self.directions.get(self.masters.get(instance), {})
        return [pin for pin, direction in pins.items() if direction == "INPUT"]

    def is_scan_flop(self, instance):
        pins = self.directions.get(self.masters.get(instance), {})
        return "SCD" in pins and "SCE" in pins

    def driver(self, net):
        drivers = self.drivers.get(net, [])
        if len(drivers) > 1:
            raise ValueError("net %s has %d drivers" % (unescape(net), len(drivers)))
        return drivers[0] if drivers else None

    def through_buffer(self, instance, pin):
        # Single-input cells of the kit name an inverting output Y and a buffering one X.
        inputs = self.inputs(instance)
        if len(inputs) != 1 or pin not in ("X", "Y"):
            return None
        return self.pin_net.get((instance, inputs[0])), pin == "Y"

    def source_port(self, net, limit=64):
        """Port behind a net, through buffers and clock gates, or None."""
        for _ in range(limit):
            entry = self.driver(net)
            if entry is None:
                return None
            instance, pin = entry
            if instance == "PIN":
                return pin
            inputs = self.inputs(instance)
            if "CLK" in inputs and pin == "GCLK":
                net = self.pin_net.get((instance, "CLK"))
            elif len(inputs) == 1:
                net = self.pin_net.get((instance, inputs[0]))
            else:
                return None
            if net is None:
                return None
        return None


def trace_chain(design, index):
    """Flops from scan_in[index] to scan_out[index], and whether the chain inverts."""
    scan_in = "scan_in[%d]" % index
    scan_out = "scan_out[%d]" % index
    if scan_out not in design.ports:
        raise ValueError("%s is not connected" % scan_out)
    net = design.ports[scan_out][0]

    flops = []
    inverted = False
    seen = set()
    while True:
        if net in seen:
            raise ValueError("chain %d loops at net %s" % (index, unescape(net)))
        seen.add(net)
        entry = design.driver(net)
        if entry is None:
            raise ValueError("chain %d: net %s has no driver" % (index, unescape(net)))
        instance, pin = entry
        if instance == "PIN":
            if pin != scan_in:
                raise ValueError("chain %d starts at port %s, not %s" % (index, pin, scan_in))
            break
        if design.is_scan_flop(instance) and pin in ("Q", "Q_N"):
            flops.append(instance)
            inverted ^= pin == "Q_N"
            net = design.pin_net.get((instance, "SCD"))
            if net is None:
                raise ValueError("chain %d: %s has no scan input" % (index, unescape(instance)))
            continue
        step = design.through_buffer(instance, pin)
        if step is None or step[0] is None:
            raise ValueError("chain %d: net %s is driven by %s (%s), not by a flop or a buffer"
                             % (index, unescape(net), unescape(instance), design.masters.get(instance)))
        net, inverting = step
        inverted ^= inverting
    flops.reverse()
    return scan_in, flops, scan_out, inverted


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", default=[], required=True)
    parser.add_argument("--domain", action="append", default=[], required=True,
                        help="CLOCK:CHAINS, in the order of the scan ports")
    parser.add_argument("--reset", action="append", default=[], required=True,
                        help="reset port whose synchronizer's first stage may not end a chain")
    parser.add_argument("--json", required=True)
    parser.add_argument("--table", required=True)
    args = parser.parse_args()

    masters, nets, ports = read_def(args.def_path)
    design = Design(masters, nets, ports, read_pin_directions(args.lef))

    domains = []
    for entry in args.domain:
        clock, count = entry.split(":")
        domains += [clock] * int(count)

    errors = []
    chains = []
    for index, clock in enumerate(domains):
        try:
            scan_in, flops, scan_out, inverted = trace_chain(design, index)
        except ValueError as problem:
            errors.append(str(problem))
            continue

        clocks = {}
        for flop in flops:
            port = design.source_port(design.pin_net.get((flop, "CLK")))
            clocks.setdefault(port, []).append(flop)
        if set(clocks) != {clock}:
            others = ", ".join("%d on %s" % (len(members), port) for port, members in clocks.items() if port != clock)
            errors.append("chain %d must be on %s, but has flops %s" % (index, clock, others))

        if flops:
            last = flops[-1]
            source = design.source_port(design.pin_net.get((last, "D")))
            if source in args.reset:
                errors.append("chain %d ends on %s, the first synchronizer stage of %s"
                              % (index, unescape(last), source))
        else:
            errors.append("chain %d holds no flop" % index)

        chains.append({"index": index, "scan_in": scan_in, "scan_out": scan_out, "clock": clock,
                       "length": len(flops), "inverted": inverted,
                       "flops": [unescape(flop) for flop in flops]})

    # every scan flop in exactly one chain
    placed = {instance for instance in masters if design.is_scan_flop(instance)}
    counted = {}
    for chain in chains:
        for flop in chain["flops"]:
            counted[flop] = counted.get(flop, 0) + 1
    missing = sorted(unescape(flop) for flop in placed if unescape(flop) not in counted)
    repeated = sorted(flop for flop, count in counted.items() if count > 1)
    if missing:
        errors.append("%d scan flops are in no chain, such as %s" % (len(missing), missing[0]))
    if repeated:
        errors.append("%d scan flops are in more than one chain, such as %s" % (len(repeated), repeated[0]))

    with open(args.json, "w") as output:
        json.dump({"def": args.def_path, "scan_flops": len(placed), "chains": chains}, output, indent=1)
    with open(args.table, "w") as output:
        for chain in chains:
            output.write("%d %d %d\n" % (chain["index"], chain["length"], int(chain["inverted"])))

    for chain in chains:
        print("scan chain %2d on %s: %d flops%s, last %s" % (chain["index"], chain["clock"], chain["length"],
              ", inverted" if chain["inverted"] else "", chain["flops"][-1] if chain["flops"] else "none"))
    print("scan flops: %d placed, %d in chains" % (len(placed), sum(counted.values())))
    for error in errors:
        print("ERROR: " + error)
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
