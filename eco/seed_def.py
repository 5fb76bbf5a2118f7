"""Seed placement of rev B after the ECO: rev A's placement, with the ECO's cells where rev A's
ECO placed them, for the cells of rev B's start netlist alone.

A cell of rev A's netlist takes its place in rev A's global placement (--global), which
release 1.2's rev B is seeded from: seeded from rev A's final placement, in which the clock
tree, repair and legalization have moved the cells, rev B's start netlist came to 17,229
gcell-edge tracks of global-route overflow against 15,142 (run 183). A cell that the ECO added
takes its place in rev A's final DEF after the ECO (--eco) if the two have the same name and
master up to its size; a gate of the patch only if rev A's patch made a gate of that name of
the same master with the same new nets on its pins, since the two patches number their copies
apart. Rev A's layout buffers, clock tree, diodes, taps and fill have no cell in the start
netlist and are left out; rev B's placement puts each cell that has no seed between its placed
neighbours (flow/seed_place.tcl). The output keeps the DEF's die area and components, which is
all that the seed reads.
"""

import argparse
import re


def instances(netlist):
    """Instance name to master, from a netlist that write_verilog wrote."""
    cells = {}
    pattern = re.compile(r"^\s*(sky130_\S+)\s+(\\\S+|\S+)\s*\(")
    with open(netlist) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                cells[match.group(2).lstrip("\\")] = match.group(1)
    return cells


def patch_gates(path):
    """Gate name to (master, new nets by pin) from a patch of eco/netlist_patch.py."""
    gates = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"eco_gate \{(\S+)\} (\S+) \{(.*)\}$", line.strip())
            if not match:
                continue
            pins = re.findall(r"(\w+) \{([^}]*)\}", match.group(3))
            own = tuple((pin, net) for pin, net in pins if net.startswith("eco_"))
            gates[match.group(1)] = (match.group(2), own)
    return gates


def read_components(path):
    """Header lines and component statements of a DEF."""
    header, components = [], []
    with open(path) as handle:
        lines = handle.read().split("\n")
    index = 0
    while index < len(lines) and not lines[index].startswith("COMPONENTS "):
        if lines[index].startswith(("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA")):
            header.append(lines[index])
        index += 1
    if index == len(lines):
        raise SystemExit(f"seed_def: {path} has no COMPONENTS section")
    index += 1
    statement = []
    while index < len(lines) and not lines[index].startswith("END COMPONENTS"):
        statement.append(lines[index])
        if lines[index].rstrip().endswith(";"):
            text = " ".join(statement)
            statement = []
            match = re.match(r"\s*- (\S+) (\S+)", text)
            if not match:
                raise SystemExit(f"seed_def: unparsed component in {path}: {text[:120]}")
            components.append((match.group(1).replace("\\", ""), match.group(2), text))
        index += 1
    if index == len(lines):
        raise SystemExit(f"seed_def: {path} has no end of its COMPONENTS section")
    return header, components


def family(master):
    return re.sub(r"_\d+$", "", master)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--global", dest="global_path", required=True, help="rev A's global placement")
    parser.add_argument("--eco", required=True, help="rev A's final DEF after the ECO")
    parser.add_argument("--netlist", required=True, help="rev B's start netlist")
    parser.add_argument("--patch-a", required=True, help="rev A's patch")
    parser.add_argument("--patch-b", required=True, help="rev B's patch")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    cells = instances(args.netlist)
    gates_a = patch_gates(args.patch_a)
    gates_b = patch_gates(args.patch_b)
    if not cells or not gates_b:
        raise SystemExit("seed_def: the start netlist or rev B's patch is empty")

    header, rev_a = read_components(args.global_path)
    from_global, from_eco, left, components = 0, 0, 0, []
    seeded = set()
    for name, master, text in rev_a:
        own = cells.get(name)
        if own is None or family(own) != family(master) or name in gates_b:
            continue
        if "PLACED" in text or "FIXED" in text:
            components.append(text)
            seeded.add(name)
            from_global += 1
    for name, master, text in read_components(args.eco)[1]:
        own = cells.get(name)
        if name in seeded or own is None or family(own) != family(master):
            continue
        if name in gates_b and (name not in gates_a or gates_a[name][0] != gates_b[name][0]
                                or gates_a[name][1] != gates_b[name][1]):
            left += 1
            continue
        if "PLACED" in text or "FIXED" in text:
            components.append(text)
            seeded.add(name)
            from_eco += 1
    unseeded = len(cells) - len(seeded)
    with open(args.out, "w") as out:
        out.write("# Generated by eco/seed_def.py from rev A's global placement and its DEF after the ECO, for rev B's start netlist\n")
        out.write("\n".join(header) + "\n")
        out.write(f"COMPONENTS {len(components)} ;\n")
        out.write("\n".join(components) + "\n")
        out.write("END COMPONENTS\nEND DESIGN\n")
    print(f"seed_def: {from_global} cells seeded from rev A's global placement, {from_eco} of the ECO's from rev A's "
          f"placement after the ECO, {left} patch gates that rev A numbered apart left out, "
          f"{unseeded} of rev B's {len(cells)} cells to place between their neighbours")


if __name__ == "__main__":
    main()
