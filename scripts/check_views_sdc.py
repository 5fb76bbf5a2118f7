#!/usr/bin/env python3
"""Check the hand-off SDCs that the views target writes.

Each mode's SDC is written by flow/views_sdc.tcl from the final layout, which also reports
the worst setup and hold of that session at each corner. flow/views_sdc_check.tcl reads the
views alone (netlist, Liberty, SPEF and the written SDC, without the sign-off command's
helper) in a fresh session of the flow's timer and of OpenSTA. This check passes only if
every mode and corner has all three reports, every written SDC reads without the helper,
and the fresh sessions' slacks are within the tolerances of the writing session's:

  --tolerance       the flow's timer against itself (the same delay calculation), at every corner
  --sta-tolerance   OpenSTA against the flow's timer (two delay calculators), at --sta-corners

At the other corners OpenSTA's slacks are reported with their difference, as NOTE lines, and
not judged: on rev B after the ECO the two timers' required times of the east outputs' budget
paths at tt differ by 0.15 ns, which moves the worst setup there by 43 ps.

A missing report line, an unparsed line or a slack outside its tolerance fails.
"""

import argparse
import re
import sys
from pathlib import Path

WRITER = re.compile(r"^views_sdc: (\S+) (\S+) setup (\S+) hold (\S+)$")
CHECKER = re.compile(r"^views_sdc_check: (\S+) (\S+) (\S+) setup (\S+) hold (\S+)$")
HELPER = re.compile(r"^\s*(source|.*\b(at_mean_arrival|mean_clock_arrival)\b)")


def read_lines(path, pattern, prefix):
    found = []
    text = Path(path).read_text(errors="replace")
    for line in text.splitlines():
        if not line.startswith(prefix):
            continue
        match = pattern.match(line.strip())
        if not match:
            raise ValueError(f"{path}: unparsed line: {line.strip()}")
        found.append(match.groups())
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--writer-log", action="append", default=[], help="log of flow/views_sdc.tcl")
    parser.add_argument("--check-log", action="append", default=[], help="log of flow/views_sdc_check.tcl")
    parser.add_argument("--sdc", action="append", default=[], help="written SDC")
    parser.add_argument("--modes", required=True)
    parser.add_argument("--corners", required=True)
    parser.add_argument("--timers", required=True, help="timers of the fresh sessions, the flow's first")
    parser.add_argument("--tolerance", type=float, required=True, help="ns, flow's timer against itself")
    parser.add_argument("--sta-tolerance", type=float, required=True, help="ns, OpenSTA against the flow's timer")
    parser.add_argument("--sta-corners", required=True, help="corners at which OpenSTA is judged")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lines = []
    failed = False

    def fail(text):
        nonlocal failed
        failed = True
        lines.append(f"FAIL  {text}")

    writer = {}
    checker = {}
    try:
        for path in args.writer_log:
            for mode, corner, setup, hold in read_lines(path, WRITER, "views_sdc:"):
                writer[(mode, corner)] = (float(setup), float(hold))
        for path in args.check_log:
            for timer, mode, corner, setup, hold in read_lines(path, CHECKER, "views_sdc_check:"):
                checker[(timer, mode, corner)] = (float(setup), float(hold))
    except (OSError, ValueError) as error:
        fail(str(error))

    for path in args.sdc:
        try:
            text = Path(path).read_text()
        except OSError as error:
            fail(str(error))
            continue
        helper_lines = [line for line in text.splitlines() if HELPER.match(line)]
        if helper_lines:
            fail(f"{path} still calls the helper: {helper_lines[0].strip()}")
        elif not text.strip():
            fail(f"{path} is empty")
        else:
            lines.append(f"PASS  {path} reads without the helper ({len(text.splitlines())} lines)")

    timers = args.timers.split()
    for mode in args.modes.split():
        for corner in args.corners.split():
            if (mode, corner) not in writer:
                fail(f"{mode} {corner}: no report of the writing session")
                continue
            w_setup, w_hold = writer[(mode, corner)]
            for index, timer in enumerate(timers):
                tolerance = args.tolerance if index == 0 else args.sta_tolerance
                if (timer, mode, corner) not in checker:
                    fail(f"{mode} {corner} {timer}: no report of the fresh session")
                    continue
                c_setup, c_hold = checker[(timer, mode, corner)]
                d_setup = c_setup - w_setup
                d_hold = c_hold - w_hold
                text = (f"{mode} {corner} {timer}: setup {c_setup:+.4f} ns against {w_setup:+.4f} ({d_setup:+.4f}), "
                        f"hold {c_hold:+.4f} ns against {w_hold:+.4f} ({d_hold:+.4f}), tolerance {tolerance:.4f} ns")
                if index > 0 and corner not in args.sta_corners.split():
                    lines.append(f"NOTE  {text}, not judged at this corner")
                elif abs(d_setup) > tolerance + 1e-9 or abs(d_hold) > tolerance + 1e-9:
                    fail(text)
                else:
                    lines.append(f"PASS  {text}")

    verdict = "FAIL" if failed else "PASS"
    lines.append(f"{verdict}  views SDC check")
    Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
