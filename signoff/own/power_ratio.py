import sys
from pathlib import Path

FULL_LOAD = "workload"
LIMITS = {"idle": 15.0, "half_load": 62.0}     # percent of full-load standard-cell power
# The 1.25 GHz grade's full-load standard-cell power at TT: release 1.2's 29.41 mW scaled to 1.25
# GHz, plus 10%, so that the energy per block stays within 10% of release 1.2's.
FULL_LOAD_MAX_MW = {"fde_slice_1g25": 36.8}
MIN_ANNOTATED_PCT = 95.0


def read_report(path):
    fields = {}
    for line in path.read_text().splitlines():
        key, _, value = line.partition(" ")
        fields[key] = value
    return fields


arguments = sys.argv[1:]
level = None
if arguments[:1] == ["--level"]:
    level = arguments[1]
    arguments = arguments[2:]
window_dir = Path(arguments[0])
reports = {}
problems = []
for name in arguments[1:]:
    path = Path(name)
    try:
        reports[path.stem] = read_report(path)
        window = (window_dir / f"{path.stem}.txt").read_text().split()
        reports[path.stem]["window"] = "-".join(word.split("=")[1] for word in window)
        reports[path.stem]["cells_mw"] = float(reports[path.stem]["cells_mw"])
        reports[path.stem]["clock_mw"] = float(reports[path.stem]["clock_mw"])
        annotated = float(reports[path.stem]["annotated_pct"])
    except (OSError, KeyError, IndexError, ValueError) as error:
        problems.append(f"{path.stem}: {type(error).__name__} {error}")
        continue
    if annotated < MIN_ANNOTATED_PCT:
        problems.append(f"{path.stem}: the activity covers {annotated:.1f}% of the pins")

for run in [FULL_LOAD, *LIMITS]:
    if run not in reports:
        problems.append(f"no power report of the {run} run")
if not problems and reports[FULL_LOAD]["cells_mw"] <= 0:
    problems.append("full load gives no power")

if problems:
    for key in LIMITS:
        print(f"FAIL power_{key}_ratio not measured: {'; '.join(problems)}")
    if level in FULL_LOAD_MAX_MW:
        print(f"FAIL power_full_load not measured: {'; '.join(problems)}")
    sys.exit(1)

# RATIOS
full = reports[FULL_LOAD]
conditions = f"{full['netlist']} netlist, TT, {full['conditions']}"
figures = ", ".join(f"{run} {fields['cells_mw']:.2f} mW over edges {fields['window']}"
                    for run, fields in reports.items())
print(f"FIGURE power_cells {figures} ({conditions}, macros excluded)")
clock = ", ".join(f"{run} {fields['clock_mw']:.2f} mW ({100 * fields['clock_mw'] / fields['cells_mw']:.1f}%)"
                  for run, fields in reports.items())
print(f"FIGURE power_clock_network {clock} of the standard-cell power ({conditions}; clock buffers, "
      "gates and wires, registers' clock pins not included)")
failed = 0
for run, limit in LIMITS.items():
    ratio = 100 * reports[run]["cells_mw"] / full["cells_mw"]
    verdict = "PASS" if ratio <= limit else "FAIL"
    failed += verdict == "FAIL"
    print(f"{verdict} power_{run}_ratio {ratio:.1f}% of full load (limit {limit:.0f}%; {conditions})")
if level in FULL_LOAD_MAX_MW:
    limit = FULL_LOAD_MAX_MW[level]
    verdict = "PASS" if full["cells_mw"] <= limit else "FAIL"
    failed += verdict == "FAIL"
    print(f"{verdict} power_full_load {full['cells_mw']:.2f} mW of standard cells (limit {limit:.1f} mW; {conditions})")
sys.exit(1 if failed else 0)
