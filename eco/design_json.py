"""Writes the design description of the ECO's patched copies.

Generated file: the copy of design.json that the ECO's sign-off configurations read, with the
RTL, bench and model paths moved into the folder that holds the patched copies. The spec and
the bench's data files stay where they are, since the ECO leaves them unchanged.
"""

import argparse
import json


def moved(path, prefix):
    for folder in ("rtl/", "tb/", "model/"):
        if path.startswith(folder):
            return f"{prefix}/{path}"
    if path == "tb":
        return f"{prefix}/tb"
    return path


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--in", dest="source", required=True)
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--runs", help="file of extra bench runs, one plusargs entry a line")
    args = parser.parse_args()

    design = json.load(open(args.source))
    design["files"] = [moved(p, args.prefix) for p in design["files"]]
    design["inc"] = [moved(p, args.prefix) for p in design.get("inc", [])]
    bench = design["bench"]
    bench["files"] = [moved(p, args.prefix) for p in bench["files"]]
    bench["inc"] = [moved(p, args.prefix) for p in bench.get("inc", [])]
    if args.runs:
        bench["plusargs"] += [line.strip() for line in open(args.runs) if line.strip()]
    design["model"] = moved(design["model"], args.prefix)
    with open(args.out, "w") as out:
        json.dump(design, out, indent=2)
        out.write("\n")


if __name__ == "__main__":
    main()
