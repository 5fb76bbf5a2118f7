#!/usr/bin/env python3
"""Clock-to-output times of the hand-off timing views, by port group.

Reads the Liberty views that `make views` (or `make eco-views`) writes and prints, for each
corner and each group of output ports, the largest clock-to-output time at the smallest input
slew and load of the view's tables (the first entry of each cell_rise and cell_fall table of a
rising_edge arc). An output that the view ties to a constant is named as such; any other
output without such an arc fails.
"""

import argparse
import re
import sys
from pathlib import Path

GROUPS = [
    ("bin_data, bin_valid, bin_last", re.compile(r"^bin_(data|valid|last)")),
    ("raw_out_*", re.compile(r"^raw_out_")),
    ("cnt_ready", re.compile(r"^cnt_ready$")),
    ("AXI4-Lite outputs, irq", re.compile(r"^(s_axi_|irq$)")),
    ("scan_out", re.compile(r"^scan_out")),
]


def pins(text):
    """(name, body) of each pin group; the body runs to the next pin."""
    starts = [(m.start(), m.group(1)) for m in re.finditer(r'pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', text)]
    for index, (start, name) in enumerate(starts):
        end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
        yield name, text[start:end]


def clock_to_output(body):
    times = []
    for timing in re.finditer(r"timing\s*\(\s*\)\s*\{(.*?)\n\s*\}\s*\n\s*(?=timing|\}|$)", body, re.S):
        block = timing.group(1)
        if "timing_type : rising_edge" not in block:
            continue
        for table in re.finditer(r"cell_(rise|fall)\s*\([^)]*\)\s*\{\s*values\s*\(\s*\"([^\"]+)\"", block):
            first = table.group(2).split(",")[0]
            times.append(float(first))
    return times


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("libs", nargs="+", help="the views' Liberty files, one a corner")
    args = parser.parse_args()
    failed = False
    for lib in args.libs:
        text = Path(lib).read_text()
        found = {label: [] for label, _ in GROUPS}
        for name, body in pins(text):
            direction = re.search(r"direction\s*:\s*(\w+)", body)
            if not direction or direction.group(1) != "output":
                continue
            times = clock_to_output(body)
            if not times and re.search(r'same_signal\s*:\s*"[01]"', body):
                print(f"{Path(lib).name}\t{name}\ttied, no arc")
                continue
            if not times:
                print(f"FAIL  {lib}: output {name} has no clock-to-output arc")
                failed = True
                continue
            for label, pattern in GROUPS:
                if pattern.match(name):
                    found[label].append((max(times), name))
        for label, _ in GROUPS:
            if not found[label]:
                print(f"FAIL  {lib}: no output of {label}")
                failed = True
                continue
            worst, name = max(found[label])
            print(f"{Path(lib).name}\t{label}\t{worst:.2f} ns\t{name}\t{len(found[label])} outputs")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
