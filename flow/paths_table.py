"""Table of the worst paths in a sign-off run's timing reports.

    python3 flow/paths_table.py TIMING_DIR

Reads setup.rpt at SS and hold.rpt at FF of each mode under TIMING_DIR (a sign-off run's timing
folder) and prints, for every path in them, where it starts and ends and where its time goes:
the launch clock's arrival at the start, the data path, the capture clock's arrival less the
edge, the common-path credit, the uncertainty and the library's setup or hold time, all in ps.
A report that is missing or a path that does not parse stops it.
"""
import re
import sys
from pathlib import Path

LINE = re.compile(r"^\s*(?:\d+\s+[-0-9.]+\s+)?(?:[-0-9.]+\s+)?([-0-9.]+)\s+([-0-9.]+)\s+[v^]\s+(\S+)")
LABELLED = re.compile(r"^\s+([-0-9.]+)\s+([-0-9.]+)\s+(clock uncertainty|clock reconvergence pessimism|"
                      r"library setup time|library hold time)")


def unit(name):
    head = name.split("/")[0].split(".")[0]
    return head if head.startswith("u_") else "port"


def parse(text, check):
    paths = []
    for block in text.split("Startpoint: ")[1:]:
        start = block.split()[0]
        end = re.search(r"Endpoint: (\S+)", block).group(1)
        launch_part, _, capture_part = block.partition("data arrival time")
        capture_part = capture_part.split("data required time")[0]
        launch = None
        arrival = None
        for line in launch_part.splitlines():
            match = LINE.match(line)
            if not match:
                continue
            time, pin = float(match.group(2)), match.group(3)
            if launch is None and (pin == start or pin.startswith(start + "/")):
                launch = time
            arrival = time
        edge = None
        capture = None
        extras = {}
        for line in capture_part.splitlines():
            if "clock clk (rise edge)" in line:
                edge = float(line.split()[1])
            match = LINE.match(line)
            if match and match.group(3).startswith(end.split("/")[0] + "/"):
                capture = float(match.group(2))
            labelled = LABELLED.match(line)
            if labelled:
                extras[labelled.group(3)] = float(labelled.group(1))
        slack = float(re.search(r"([-0-9.]+)\s+slack", block).group(1))
        if None in (launch, arrival, edge, capture):
            raise SystemExit(f"cannot parse the path from {start} to {end}")
        library = extras.get(f"library {check} time", 0.0)
        paths.append({
            "start": start, "end": end, "slack": slack, "launch": launch, "data": arrival - launch,
            "capture": capture - edge, "crpr": extras.get("clock reconvergence pessimism", 0.0),
            "uncertainty": extras.get("clock uncertainty", 0.0), "library": library,
        })
    if not paths:
        raise SystemExit("no path in the report")
    return paths


def ps(value):
    return f"{1000 * value:.1f}"


def main():
    timing = Path(sys.argv[1])
    rows = []
    for mode in ("func", "shift"):
        for check, corner in (("setup", "SS"), ("hold", "FF")):
            report = timing / mode / corner / f"{check}.rpt"
            for path in parse(report.read_text(), check):
                rows.append([mode, f"{check} {corner}", path["start"], path["end"],
                             f"{unit(path['start'])} to {unit(path['end'])}", ps(path["slack"]),
                             ps(path["launch"]), ps(path["data"]), ps(path["capture"]), ps(path["crpr"]),
                             ps(path["uncertainty"]), ps(path["library"])])
    header = ["mode", "check", "start", "end", "units", "slack", "launch clock", "data", "capture clock",
              "CRPR", "uncertainty", "library"]
    print(".. list-table::\n   :header-rows: 1\n")
    for row in [header] + rows:
        print(f"   * - {row[0]}")
        for cell in row[1:]:
            print(f"     - {cell}")


if __name__ == "__main__":
    main()
