import argparse
import re
import sys
from pathlib import Path


def read(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        print(f"FAIL dropin not measured: cannot read {path}: {error.strerror}")
        sys.exit(1)


def section(text, name, path):
    found = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}$", text, re.S | re.M)
    if not found:
        print(f"FAIL dropin not measured: no {name} section in {path}")
        sys.exit(1)
    return found.group(1)


def statements(body):
    return [" ".join(item.split()) for item in body.split(";") if item.strip()]


def components(text, path):
    placed = {}
    for item in statements(section(text, "COMPONENTS", path)):
        fields = item.split()
        if fields[0] != "-":
            continue
        location = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (\S+) (\S+) \) (\S+)", item)
        placed[fields[1]] = (fields[2], location.groups() if location else None)
    return placed


def driven_spares(text, path):
    outputs = set()
    for item in statements(section(text, "NETS", path)):
        for instance, pin in re.findall(r"\( (spare_\S+) (\S+) \)", item):
            if pin in ("Y", "QN", "GCLK"):
                outputs.add(f"{instance}/{pin}")
    return outputs


parser = argparse.ArgumentParser()
parser.add_argument("--lef", nargs=2, metavar=("REFERENCE", "GRADE"), required=True)
parser.add_argument("--def", dest="def_files", nargs=2, metavar=("REFERENCE", "GRADE"), required=True)
arguments = parser.parse_args()

failures = 0
SPARE_SHIFT_UM = 10.0


def verdict(passed, key, text):
    global failures
    print(f"{'PASS' if passed else 'FAIL'} {key} {text}")
    failures += not passed


# ABSTRACT
reference_lef, grade_lef = (read(path).splitlines() for path in arguments.lef)
differing = [index + 1 for index, (a, b) in enumerate(zip(reference_lef, grade_lef)) if a != b]
if len(reference_lef) != len(grade_lef):
    differing.append(min(len(reference_lef), len(grade_lef)) + 1)
verdict(not differing, "dropin_abstract",
        f"{len(differing)} lines of {len(grade_lef)} differ from {arguments.lef[0]}"
        + (f", the first at line {differing[0]}" if differing else ""))

# PINS, MACROS AND SPARES
reference_def, grade_def = (read(path) for path in arguments.def_files)
reference_pins = statements(section(reference_def, "PINS", arguments.def_files[0]))
grade_pins = statements(section(grade_def, "PINS", arguments.def_files[1]))
verdict(reference_pins == grade_pins, "dropin_pins",
        f"{sum(a != b for a, b in zip(reference_pins, grade_pins)) + abs(len(reference_pins) - len(grade_pins))} "
        f"of {len(grade_pins)} pins differ in name, layer, shape or place")

reference_cells = components(reference_def, arguments.def_files[0])
grade_cells = components(grade_def, arguments.def_files[1])
macros = sorted(name for name, (master, _) in reference_cells.items() if re.match(r"fake(ram|regfile)", master))
moved = [name for name in macros if grade_cells.get(name) != reference_cells[name]]
verdict(len(macros) == 9 and not moved, "dropin_macros",
        f"{len(macros)} memories, {len(moved)} with another master, place or orientation"
        + (f" ({', '.join(moved[:3])})" if moved else ""))

reference_spares = {name: master for name, (master, _) in reference_cells.items() if name.startswith("spare_")}
grade_spares = {name: master for name, (master, _) in grade_cells.items() if name.startswith("spare_")}
driven = driven_spares(grade_def, arguments.def_files[1])
# A group stands at its grid point, and legalization moves its cells by a few rows and sites.
units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", grade_def, re.M).group(1))
shifts = [
    (abs(int(grade_cells[name][1][0]) - int(reference_cells[name][1][0]))
     + abs(int(grade_cells[name][1][1]) - int(reference_cells[name][1][1]))) / units
    for name in reference_spares if name in grade_cells and grade_cells[name][1] and reference_cells[name][1]]
farthest = max(shifts, default=float("inf"))
verdict(reference_spares == grade_spares and not driven and farthest <= SPARE_SHIFT_UM, "dropin_spares",
        f"{len(grade_spares)} spare cells against {len(reference_spares)}, "
        f"{sum(grade_spares.get(name) != master for name, master in reference_spares.items())} missing or of another master, "
        f"{len(driven)} driving a net, each within {farthest:.2f} um of its place in the reference "
        f"(limit {SPARE_SHIFT_UM:.0f} um)")
sys.exit(1 if failures else 0)
