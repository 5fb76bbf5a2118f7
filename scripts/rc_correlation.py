#!/usr/bin/env python3
"""Per-net comparison of the flow's parasitic estimates with sign-off's extraction."""

import argparse
import re
from pathlib import Path

import numpy as np
import pandas as pd

LAYERS = ["met1", "met2", "met3", "met4"]
CUTS = ["mcon", "via", "via2", "via3"]
VIA_PREFIX = {"L1M1": "mcon", "M1M2": "via", "M2M3": "via2", "M3M4": "via3", "M4M5": "via4"}

# Cut resistances in ohms that sign-off's extraction sets on the technology before it runs.
SIGNOFF_CUT_OHMS = {"mcon": 9.3, "via": 4.5, "via2": 3.41, "via3": 3.41, "via4": 0.38}

# stock values of the platform's setRC.tcl, in kohm and pF per um
STOCK_C = {"met1": 1.72375e-4, "met2": 1.36233e-4, "met3": 2.14962e-4, "met4": 1.48128e-4}
STOCK_R = {"met1": 8.929e-4, "met2": 8.929e-4, "met3": 1.567e-4, "met4": 1.567e-4}


def plain(name):
    return name.replace("\\", "")


def read_spef(path):
    names = {}
    nets = {}
    net = None
    section = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if section == "map":
                if line.startswith("*") and " " in line:
                    key, value = line.split(None, 1)
                    names[key] = plain(value.strip())
                    continue
                if line.strip():
                    section = None
            if line.startswith("*D_NET"):
                _, key, total = line.split()[:3]
                net = [float(total), 0.0, 0.0, 0.0, 0]
                nets[names.get(key, plain(key))] = net
                section = None
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                section = None
                net = None
            elif net is not None and section and line[:1].isdigit():
                fields = line.split()
                if section == "cap":
                    net[1 if len(fields) == 3 else 2] += float(fields[-1])
                else:
                    net[3] += float(fields[3])
                    net[4] += 1
    frame = pd.DataFrame.from_dict(nets, orient="index", columns=["c_total", "c_ground", "c_coupling", "r_total", "r_count"])
    frame["c_total"] *= 1e3
    frame["c_ground"] *= 1e3
    frame["c_coupling"] *= 1e3
    return frame


def read_wire_length(path):
    rows = {}
    with open(path) as report:
        for line in report:
            fields = line.split()
            if fields[0] not in ("grt:", "drt:"):
                continue
            kind = "gr" if fields[0] == "grt:" else "dr"
            row = rows.setdefault(plain(fields[1]), {})
            row[f"{kind}_len"] = float(fields[2])
            row["pins"] = int(fields[3])
            for layer, value in zip(["li1", "met1", "met2", "met3", "met4", "met5"], fields[5:11]):
                row[f"{kind}_{layer}"] = float(value)
    return pd.DataFrame.from_dict(rows, orient="index")


def read_def_vias(path):
    counts = {}
    net = None
    inside = False
    with open(path) as deffile:
        for line in deffile:
            if not inside:
                inside = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                break
            stripped = line.strip()
            if stripped.startswith("- "):
                net = counts.setdefault(plain(stripped.split()[1]), dict.fromkeys(CUTS + ["via4"], 0))
            match = re.search(r"\) ([A-Z][A-Z0-9]{3})[A-Za-z0-9_]*( ;)?$", stripped)
            if match and match.group(1) in VIA_PREFIX and net is not None:
                net[VIA_PREFIX[match.group(1)]] += 1
    frame = pd.DataFrame.from_dict(counts, orient="index")
    frame.columns = [f"n_{cut}" for cut in frame.columns]
    return frame


def read_nets(path):
    types = {}
    with open(path) as listing:
        for line in listing:
            name, kind = line.rsplit(None, 1)
            types[plain(name)] = kind
    return pd.Series(types, name="type")


def net_table(run_dir, def_path, signoff_spef):
    table = read_wire_length(run_dir / "wire_length.txt")
    table = table.join(read_nets(run_dir / "nets.txt"), how="left")
    table = table.join(read_def_vias(def_path), how="left")
    for source, path in [("so", signoff_spef), ("pl", run_dir / "place_stock.spef"), ("gr", run_dir / "groute_stock.spef"),
                         ("plfit", run_dir / "place_fit.spef"), ("grfit", run_dir / "groute_fit.spef")]:
        if not Path(path).exists():
            continue
        spef = read_spef(path)
        spef.columns = [f"{source}_{column}" for column in spef.columns]
        table = table.join(spef, how="left")
    table["ratio"] = table["dr_len"] / table["gr_len"]
    return table


def classify(ratio):
    return pd.cut(ratio, [0, 0.9, 1.1, 1.5, np.inf], labels=["short", "matched", "long", "detoured"], right=True)


def huber_fit(design, target, nonnegative=True, iterations=50):
    """Huber-weighted least squares, with coefficients held at zero or above."""
    weights = np.ones(len(target))
    coefficients = np.zeros(design.shape[1])
    for _ in range(iterations):
        sqrt_w = np.sqrt(weights)
        coefficients, *_ = np.linalg.lstsq(design * sqrt_w[:, None], target * sqrt_w, rcond=None)
        if nonnegative:
            coefficients = np.clip(coefficients, 0, None)
        residual = target - design @ coefficients
        scale = 1.4826 * np.median(np.abs(residual - np.median(residual))) + 1e-12
        limit = 1.345 * scale
        weights = np.where(np.abs(residual) <= limit, 1.0, limit / np.abs(residual))
    return coefficients


def percentiles(values):
    values = np.asarray(values, dtype=float)
    values = values[np.isfinite(values)]
    return {"n": len(values), "p10": np.percentile(values, 10), "p25": np.percentile(values, 25),
            "median": np.median(values), "p75": np.percentile(values, 75), "p90": np.percentile(values, 90),
            "mean": values.mean()}


def signoff_spef(build, rev):
    return build / f"tiles_{rev}" / "eco_signoff" / "parasitics" / "ss_100C_1v60.spef"


def write_subset_spef(source, target, keep):
    names = {}
    with open(source) as spef, open(target, "w") as out:
        header = True
        section = None
        writing = True
        for line in spef:
            if header:
                if line.startswith("*NAME_MAP"):
                    section = "map"
                elif section == "map" and line.startswith("*") and " " in line:
                    key, value = line.split(None, 1)
                    names[key] = plain(value.strip())
                if not line.startswith("*D_NET"):
                    out.write(line)
                    continue
                header = False
            if line.startswith("*D_NET"):
                key = line.split()[1]
                writing = names.get(key, plain(key)) in keep
            if writing:
                out.write(line)


def ratio_row(label, numerator, denominator):
    ratio = numerator / denominator
    stats = percentiles(ratio)
    return (f"{label:34s} {stats['n']:6d} {stats['p10']:6.3f} {stats['p25']:6.3f} {stats['median']:6.3f} "
            f"{stats['p75']:6.3f} {stats['p90']:6.3f} {numerator.sum() / denominator.sum():6.3f}")


def ratio_table(lines, title, frame, pairs):
    lines.append(f"\n{title}")
    lines.append(f"{'ratio':34s} {'nets':>6s} {'p10':>6s} {'p25':>6s} {'median':>6s} {'p75':>6s} {'p90':>6s} {'sums':>6s}")
    for label, numerator, denominator in pairs:
        if numerator in frame and frame[numerator].notna().any():
            both = frame[[numerator, denominator]].dropna()
            both = both[both[denominator] > 0]
            lines.append(ratio_row(label, both[numerator], both[denominator]))


def steiner_length(frame):
    """Length in um that the placement estimate gives a net at the stock signal wire capacitance."""
    return frame["pl_c_total"] / (STOCK_C["met1"] * 1e3)


def fit_rc(frame):
    lengths = frame[[f"dr_{layer}" for layer in LAYERS]].to_numpy()
    vias = frame[[f"n_{cut}" for cut in CUTS]].to_numpy()
    cap = huber_fit(lengths, frame["so_c_total"].to_numpy())
    via_ohms = vias @ np.array([SIGNOFF_CUT_OHMS[cut] for cut in CUTS])
    res = huber_fit(lengths, frame["so_r_total"].to_numpy() - via_ohms)
    return dict(zip(LAYERS, cap)), dict(zip(LAYERS, res))


def fragment(cap, res, signal, clock, excess):
    lines = ["# RC fitted to sign-off's extraction at ss_100C_1v60 (runs/rc_correlation.rst), after setRC.tcl",
             f"# Layer capacitance is the fitted value over {excess:.2f}, the wire that global-route estimates build",
             "# per um of routed wire; set_wire_rc and resistance are as fitted."]
    for layer in LAYERS:
        lines.append(f"set_layer_rc -layer {layer} -capacitance {cap[layer] / excess * 1e-3:.4e} -resistance {res[layer] * 1e-3:.4e}")
    for cut in CUTS:
        lines.append(f"set_layer_rc -via {cut} -resistance {SIGNOFF_CUT_OHMS[cut] * 1e-3:.4e}")
    lines.append(f"set_wire_rc -signal -capacitance {signal[0] * 1e-3:.4e} -resistance {signal[1] * 1e-3:.4e}")
    lines.append(f"set_wire_rc -clock -capacitance {clock[0] * 1e-3:.4e} -resistance {clock[1] * 1e-3:.4e}")
    return "\n".join(lines) + "\n"


def per_um(frame, cap, res):
    """Length-weighted capacitance (fF/um) and resistance (ohm/um) of the fitted layers over the frame's routed wire."""
    lengths = frame[[f"dr_{layer}" for layer in LAYERS]].sum()
    total = lengths.sum()
    return (sum(cap[layer] * lengths[f"dr_{layer}"] for layer in LAYERS) / total,
            sum(res[layer] * lengths[f"dr_{layer}"] for layer in LAYERS) / total)


ENDPOINT_CASES = ["place_stock", "place_fit", "place_fit_beyond_steiner", "groute_stock", "groute_fit",
                  "groute_fit_unmatched", "signoff"]


def read_ends(path):
    ends = {}
    group = None
    with open(path) as report:
        for line in report:
            match = re.match(r"max_delay/setup group (\S+)", line)
            if match:
                group = match.group(1)
                continue
            match = re.match(r"(\S+) \(\S+\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)", line)
            if match:
                ends[match.group(1)] = (group, float(match.group(4)))
    return ends


def timing_tables(lines, out, revs, count=20):
    for rev in revs:
        run = out / rev
        if not (run / "slack.txt").exists():
            continue
        cases = [line.split() for line in open(run / "slack.txt")]
        lines.append(f"\nrev {rev}: worst setup slack and TNS (ns) at ss_100C_1v60")
        lines.append(f"{'case':28s} {'WNS':>8s} {'TNS':>9s}")
        for name, wns, tns in cases:
            lines.append(f"{name:28s} {float(wns):8.3f} {float(tns):9.3f}")
        ends = {name: read_ends(run / f"ends_{name}.txt") for name, _, _ in cases}
        worst = sorted(ends["signoff"].items(), key=lambda item: item[1][1])[:count]
        names = [name for name in ENDPOINT_CASES if name in ends]
        lines.append(f"\nrev {rev}: sign-off's worst {count} endpoints, slack (ns) in each case")
        lines.append(" ".join(f"{column + 1:>6d}" for column in range(len(names))) + "  endpoint")
        lines.append("columns: " + ", ".join(f"{column + 1} {name}" for column, name in enumerate(names)))
        for endpoint, _ in worst:
            values = [ends[name].get(endpoint, (None, None))[1] for name in names]
            lines.append(" ".join(f"{value:6.3f}" if value is not None else f"{'-':>6s}" for value in values) + f"  {endpoint}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", type=Path, required=True, help="build folder with tiles_REV")
    parser.add_argument("--out", type=Path, required=True, help="folder of the layout script's results, one per revision")
    parser.add_argument("--revs", nargs="+", default=["A", "B"])
    args = parser.parse_args()

    tables = {}
    for rev in args.revs:
        table = net_table(args.out / rev, args.build / f"tiles_{rev}" / "route.def", signoff_spef(args.build, rev))
        table["rev"] = rev
        table["class"] = classify(table["ratio"])
        tables[rev] = table
    nets = pd.concat(tables.values())
    routed = nets[(nets["dr_len"] > 0) & (nets["gr_len"] > 0) & nets["so_c_total"].notna()]
    signal = routed[routed["type"] == "SIGNAL"]
    clock = routed[routed["type"] == "CLOCK"]
    matched = signal[signal["class"] == "matched"]

    lines = []
    for rev in args.revs:
        part = signal[signal["rev"] == rev]
        lines.append(f"\nrev {rev}: signal nets by routed over global-route length")
        lines.append(f"{'class':10s} {'nets':>6s} {'routed um':>10s} {'global um':>10s} {'sign-off C fF':>13s}")
        for name, group in part.groupby("class", observed=False):
            lines.append(f"{name:10s} {len(group):6d} {group['dr_len'].sum():10.0f} {group['gr_len'].sum():10.0f} {group['so_c_total'].sum():13.0f}")
        ratio_table(lines, f"rev {rev}: all signal nets, estimate over sign-off", part, [
            ("placement C", "pl_c_total", "so_c_total"), ("global-route C", "gr_c_total", "so_c_total"),
            ("placement R", "pl_r_total", "so_r_total"), ("global-route R", "gr_r_total", "so_r_total"),
            ("placement C, fitted", "plfit_c_total", "so_c_total"), ("global-route C, fitted", "grfit_c_total", "so_c_total"),
            ("placement R, fitted", "plfit_r_total", "so_r_total"), ("global-route R, fitted", "grfit_r_total", "so_r_total")])
        for name in ["matched", "detoured"]:
            ratio_table(lines, f"rev {rev}: {name} signal nets, estimate over sign-off", part[part["class"] == name], [
                ("global-route C", "gr_c_total", "so_c_total"), ("global-route R", "gr_r_total", "so_r_total"),
                ("global-route C, fitted", "grfit_c_total", "so_c_total"), ("global-route R, fitted", "grfit_r_total", "so_r_total")])
        lengths = part[part["class"] == "matched"]
        lines.append(f"\nrev {rev}: matched signal nets, share of length by layer (global route, routed)")
        for layer in LAYERS:
            lines.append(f"{layer:6s} {lengths[f'gr_{layer}'].sum() / lengths['gr_len'].sum():6.3f} "
                         f"{lengths[f'dr_{layer}'].sum() / lengths['dr_len'].sum():6.3f}")

    for rev in args.revs:
        part = signal[signal["rev"] == rev].assign(steiner=lambda frame: steiner_length(frame))
        beyond = part[part["dr_len"] > 1.5 * part["steiner"]]
        lines.append(f"\nrev {rev}: routed over placement-estimate length {part['dr_len'].sum() / part['steiner'].sum():.3f}; "
                     f"{len(beyond)} nets routed over 1.5 times it hold {beyond['dr_len'].sum():.0f} um of "
                     f"{part['dr_len'].sum():.0f} um routed")

    ratio_table(lines, "sign-off per routed um, all signal nets (fF/um, ohm/um)", signal, [
        ("C per um", "so_c_total", "dr_len"), ("coupling share of C", "so_c_coupling", "so_c_total")])
    ratio_table(lines, "sign-off per routed um, matched signal nets", matched, [
        ("C per um", "so_c_total", "dr_len"), ("R per um", "so_r_total", "dr_len")])

    cap, res = fit_rc(matched)
    signal_rc = per_um(signal, cap, res)
    clock_cap, clock_res = fit_rc(clock)
    clock_rc = per_um(clock, clock_cap, clock_res)
    lines.append("\nfit on matched signal nets of all revisions (fF/um, ohm/um), against stock")
    for layer in LAYERS:
        lines.append(f"{layer:6s} C {cap[layer]:.4f} ({cap[layer] / (STOCK_C[layer] * 1e3):.3f} x stock) "
                     f"R {res[layer]:.4f} ({res[layer] / (STOCK_R[layer] * 1e3):.3f} x stock)")
    lines.append(f"signal wire C {signal_rc[0]:.4f} ({signal_rc[0] / (STOCK_C['met1'] * 1e3):.3f} x stock) "
                 f"R {signal_rc[1]:.4f} ({signal_rc[1] / (STOCK_R['met1'] * 1e3):.3f} x stock)")
    lines.append(f"clock wire C {clock_rc[0]:.4f} R {clock_rc[1]:.4f} (fitted on {len(clock)} clock nets)")

    modelled = matched[[f"dr_{layer}" for layer in LAYERS]].to_numpy() @ np.array([cap[layer] for layer in LAYERS])
    ratio_table(lines, "fit on its own nets: fitted C on routed lengths over sign-off",
                matched.assign(model=modelled), [("matched signal nets", "model", "so_c_total")])

    # Global-route estimates build more wire than the detailed router draws, so their layer
    # capacitance is taken down by the median excess on the matched nets, at stock RC.
    stock_model = matched[[f"dr_{layer}" for layer in LAYERS]].to_numpy() @ np.array([STOCK_C[layer] * 1e3 for layer in LAYERS])
    excess = matched["gr_c_total"].to_numpy() / stock_model
    ratio_table(lines, "global-route estimate at stock C over stock C on routed lengths (excess wire)",
                matched.assign(model=stock_model), [("matched signal nets", "gr_c_total", "model")])
    excess = float(np.median(excess))

    text = fragment(cap, res, signal_rc, clock_rc, excess)
    (args.out / "rc_fitted.tcl").write_text(text)
    lines.append("\n" + text)

    for rev in args.revs:
        part = tables[rev]
        sets = {"detoured": part[(part["type"] == "SIGNAL") & (part["class"] == "detoured")].index,
                "unmatched": part[(part["type"] == "SIGNAL") & (part["class"] != "matched")].index,
                "clock": part[part["type"] == "CLOCK"].index,
                "beyond_steiner": part[(part["type"] == "SIGNAL") & (part["dr_len"] > 1.5 * steiner_length(part))].index}
        for name, keep in sets.items():
            write_subset_spef(signoff_spef(args.build, rev), args.out / rev / f"{name}.spef", set(keep))

    timing_tables(lines, args.out, args.revs)
    summary = "\n".join(lines) + "\n"
    (args.out / "summary.txt").write_text(summary)
    print(summary)


if __name__ == "__main__":
    main()
