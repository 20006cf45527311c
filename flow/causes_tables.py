"""Tables of the causes of hold repair, clock insertion and scan order, from the tab-separated
files that flow/causes.tcl writes, and the clock-network power from the own power reports.

    python3 flow/causes_tables.py CAUSES_DIR [--power POWER_DIR] [--signoff TIMING_DIR]

TIMING_DIR is a sign-off run's timing folder, whose per-endpoint hold slacks at FF are set
against the flow's on the same layout.

Prints reStructuredText tables. Every input row must parse; a missing file or field stops it.
"""
import csv
import statistics
import sys
from collections import Counter, defaultdict
from pathlib import Path

HOLD_MARGIN_PS = 5.0     # the flow's hold margin when the layout was built
SPLITS = ["leaf", "gate", "tap", "taps", "none"]
SPLIT_TEXT = {
    "leaf": "same leaf",
    "gate": "same gate, other leaf",
    "tap": "same tap, other gate or branch",
    "taps": "different taps",
    "none": "from or to a port",
}


def rows(path):
    with open(path, newline="") as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def table(header, body):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *body)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(line, widths)) for line in body]
    lines.append(rule)
    return "\n".join(lines)


def number(text):
    return None if text == "-" else float(text)


def pin_kind(row):
    pin = row["pin"]
    if pin in ("SI", "D", "SE"):
        return pin
    if row["endpoint"].startswith(("m_", "scan_out")):
        return "output port"
    return "memory input"


def hold_tables(directory):
    # A cell that serves several pins is classed by the one with the worst slack before repair.
    worst = {}
    for row in rows(directory / "hold.tsv"):
        slack = number(row["func_derated"])
        slack = 1e9 if slack is None else slack
        if row["cell"] not in worst or slack < worst[row["cell"]][0]:
            worst[row["cell"]] = (slack, row)
    hold = [row for _, row in worst.values()]
    out = []
    # one class per cell: its endpoint's worst path before repair
    by_class = defaultdict(list)
    endpoints = defaultdict(set)
    for row in hold:
        key = (pin_kind(row), row["split"])
        by_class[key].append(row)
        endpoints[key].add(row["endpoint"])
    body = []
    for key in sorted(by_class, key=lambda k: (-len(by_class[k]), k)):
        group = by_class[key]
        derated = [number(r["func_derated"]) for r in group if number(r["func_derated"]) is not None]
        nominal = [number(r["func_nominal"]) for r in group if number(r["func_nominal"]) is not None]
        below = [int(r["launch_below"]) + int(r["capture_below"]) for r in group]
        body.append([key[0], SPLIT_TEXT[key[1]], len(group), len(endpoints[key]),
                     f"{statistics.mean(derated):.1f}" if derated else "-",
                     f"{min(derated):.1f}" if derated else "-",
                     f"{statistics.mean(nominal):.1f}" if nominal else "-",
                     f"{sum(1 for v in nominal if v >= HOLD_MARGIN_PS)}",
                     f"{statistics.mean(below):.1f}"])
    out.append(table(["endpoint pin", "clock split", "cells", "endpoints", "mean slack ps", "worst ps",
                      "mean without derates", "cells met without derates", "cells below split"], body))
    out.append(f"\nTotal: {len(hold)} cells on {len({r['endpoint'] for r in hold})} endpoints.")

    # modes
    modes = Counter()
    for row in hold:
        func = number(row["func_derated"])
        shift = number(row["shift_derated"])
        fails_func = func is not None and func < HOLD_MARGIN_PS
        fails_shift = shift is not None and shift < HOLD_MARGIN_PS
        modes[(pin_kind(row), "both" if fails_func and fails_shift else "functional only" if fails_func
               else "shift only" if fails_shift else "neither")] += 1
    out.append("\n" + table(["endpoint pin", "under the margin in", "cells"],
                            [[k[0], k[1], v] for k, v in sorted(modes.items(), key=lambda i: -i[1])]))

    # units
    units = Counter()
    for row in hold:
        launch = row["startpoint"].split(".")[0].split("/")[0]
        capture = row["endpoint"].split(".")[0].split("/")[0]
        units[(launch if launch.startswith("u_") else "port", capture if capture.startswith("u_") else "port",
               "scan" if row["pin"] == "SI" else "functional")] += 1
    body = [[k[0], k[1], k[2], v] for k, v in units.most_common(14)]
    rest = sum(v for k, v in units.items()) - sum(row[3] for row in body)
    body.append(["others", "", "", rest])
    out.append("\n" + table(["launch unit", "capture unit", "path", "cells"], body))
    return "\n".join(out)


def insertion_tables(directory):
    data = rows(directory / "insertion.tsv")
    out = []
    parts = ["trunk", "tap_tree", "local", "gate", "delay"]
    body = []
    for corner in ("slow", "fast"):
        group = [r for r in data if r["corner"] == corner]
        total = [float(r["total"]) for r in group]
        before = [float(r["before_chains"]) for r in group]
        body.append([corner, len(group), f"{statistics.mean(total):.1f}",
                     *[f"{statistics.mean(float(r[p]) for r in group):.1f}" for p in parts],
                     f"{min(before):.1f} to {max(before):.1f}", f"{max(before) - min(before):.1f}",
                     f"{min(total):.1f} to {max(total):.1f}"])
    out.append(table(["corner", "registers", "mean ps", "trunk", "tap tree", "local tree", "clock gates",
                      "delay chains", "before chains ps", "spread", "after chains ps"], body))
    body = []
    for corner in ("slow",):
        for gates in sorted({r["gates"] for r in data}):
            group = [r for r in data if r["corner"] == corner and r["gates"] == gates]
            body.append([corner, gates, len(group),
                         *[f"{statistics.mean(float(r[p]) for r in group):.1f}" for p in parts],
                         f"{statistics.mean(float(r['before_chains']) for r in group):.1f}",
                         f"{max(float(r['before_chains']) for r in group):.1f}",
                         f"{statistics.mean(float(r['stages']) for r in group):.1f}"])
    out.append("\n" + table(["corner", "gates above", "registers", "trunk", "tap tree", "local tree",
                             "clock gates", "delay chains", "mean before chains", "latest before chains",
                             "cells on path"], body))
    body = []
    for tap in sorted({r["tap"] for r in data}):
        group = [r for r in data if r["corner"] == "slow" and r["tap"] == tap]
        body.append([tap, len(group), f"{statistics.mean(float(r['trunk']) for r in group):.1f}",
                     f"{statistics.mean(float(r['before_chains']) for r in group):.1f}",
                     f"{max(float(r['before_chains']) for r in group):.1f}",
                     f"{statistics.mean(float(r['delay']) for r in group):.1f}"])
    out.append("\n" + table(["tap", "registers", "trunk ps", "mean before chains", "latest before chains",
                             "mean delay chains"], body))
    return "\n".join(out)


def chain_tables(directory):
    data = rows(directory / "chains.tsv")
    chains = defaultdict(list)
    for row in data:
        chains[int(row["chain"])].append(row)
    body = []
    totals = Counter()
    for chain in sorted(chains):
        flops = chains[chain][:-1]
        pairs = chains[chain][1:-1]
        length = sum(float(r["hop_um"]) for r in chains[chain])
        hops = float(chains[chain][0]["hop_um"]) + float(chains[chain][-1]["hop_um"])
        counts = Counter(r["split"] for r in pairs)
        leaves = counts["gate"] + counts["tap"] + counts["taps"]
        gates = counts["tap"] + counts["taps"]
        taps = counts["taps"]
        totals.update({"flops": len(flops), "pairs": len(pairs), "leaves": leaves, "gates": gates,
                       "taps": taps, "length": length, "hops": hops})
        body.append([chain, len(flops), f"{length:.0f}", f"{hops:.0f}", len(pairs), leaves, gates, taps,
                     len({r["tap"] for r in flops})])
    body.append(["all", totals["flops"], f"{totals['length']:.0f}", f"{totals['hops']:.0f}", totals["pairs"],
                 totals["leaves"], totals["gates"], totals["taps"], ""])
    return table(["chain", "flops", "wire um", "port hops um", "flop pairs", "other leaf", "other gate",
                  "other tap", "taps visited"], body)


def power_table(power_dir):
    body = []
    for run in ("workload", "half_load", "idle"):
        fields = {}
        for line in (power_dir / f"{run}.power").read_text().splitlines():
            key, _, value = line.partition(" ")
            fields[key] = value
        cells = float(fields["cells_mw"])
        clock = float(fields["clock_mw"])
        body.append([run, f"{cells:.2f}", f"{clock:.2f}", f"{100 * clock / cells:.1f}%",
                     f"{float(fields['sequential_mw']):.2f}"])
    return table(["run", "standard cells mW", "clock network mW", "clock share", "registers mW"], body)


def hold_correlation(directory, timing_dir, name):
    flow = {}
    for row in rows(directory / name):
        flow[(row["mode"], row["endpoint"].replace("\\", ""))] = float(row["slack"])
    body = []
    for mode in ("func", "shift"):
        signoff = {}
        for line in (timing_dir / mode / "FF" / "sta.tsv").read_text().splitlines():
            fields = line.split("\t")
            if fields[0] == "slack" and fields[1] == "min":
                endpoint = fields[5].replace("\\", "")
                signoff[endpoint] = min(signoff.get(endpoint, 1e9), 1000 * float(fields[4]))
        if not signoff:
            raise SystemExit(f"no hold slacks in {timing_dir / mode / 'FF' / 'sta.tsv'}")
        for limit in (10.0, 20.0, 50.0):
            pairs = [(flow[(m, e)], signoff[e]) for (m, e) in flow if m == mode and e in signoff
                     and signoff[e] < limit]
            missing = sum(1 for (m, e) in flow if m == mode and e not in signoff and flow[(m, e)] < limit)
            if not pairs:
                body.append([mode, f"under {limit:.0f}", 0, "-", "-", "-", "-", missing])
                continue
            differences = sorted(f - g for f, g in pairs)
            body.append([mode, f"under {limit:.0f}", len(pairs), f"{statistics.mean(differences):+.2f}",
                         f"{differences[0]:+.2f}", f"{differences[int(0.99 * (len(differences) - 1))]:+.2f}",
                         f"{differences[-1]:+.2f}", missing])
    return table(["mode", "sign-off slack ps", "endpoints", "mean flow - sign-off", "least", "99th percentile",
                  "most", "flow only"], body)


def main():
    args = sys.argv[1:]
    options = {}
    while len(args) > 1 and args[-2].startswith("--"):
        options[args[-2]] = Path(args[-1])
        args = args[:-2]
    directory = Path(args[0])
    print("Hold repair\n-----------\n")
    print(hold_tables(directory))
    print("\nClock insertion\n---------------\n")
    print(insertion_tables(directory))
    print("\nScan chains\n-----------\n")
    print(chain_tables(directory))
    if "--power" in options:
        print("\nClock network power at TT\n-------------------------\n")
        print(power_table(options["--power"]))
    if "--signoff" in options:
        print("\nHold on extracted wires, flow against sign-off at FF\n"
              "----------------------------------------------------\n")
        print(hold_correlation(directory, options["--signoff"], "flow_hold.tsv"))
        print("\nThe same with the placement estimates, with which the clock-tree stage repairs:\n")
        print(hold_correlation(directory, options["--signoff"], "flow_hold_estimate.tsv"))


if __name__ == "__main__":
    main()
