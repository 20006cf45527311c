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


def lef_pins(text):
    """The abstract's pin blocks by name, and its lines outside pins and obstructions."""
    pins = {}
    rest = []
    block = None
    for line in text.splitlines():
        opened = re.match(r"^  (PIN|OBS)\b ?(\S*)", line)
        if block is None and opened:
            block = (opened.group(1), opened.group(2), [])
        if block is None:
            rest.append(line)
            continue
        block[2].append(line)
        if (block[0] == "PIN" and line == f"  END {block[1]}") or (block[0] == "OBS" and line == "  END"):
            if block[0] == "PIN":
                pins[block[1]] = block[2]
            block = None
    return pins, rest


def def_pins(statements_list):
    return {item.split()[1]: item for item in statements_list if item.startswith("- ")}


parser = argparse.ArgumentParser()
parser.add_argument("--lef", nargs=2, metavar=("REFERENCE", "GRADE"), required=True)
parser.add_argument("--def", dest="def_files", nargs=2, metavar=("REFERENCE", "GRADE"), required=True)
# A derivative with pins of its own is compared pin by pin: every pin of the reference the same,
# these pins more, and obstructions free. Its memories may change master and move by the given dbu.
parser.add_argument("--extra-pins", nargs="+", default=[], metavar="PIN")
parser.add_argument("--memory-change", nargs=3, action="append", default=[], metavar=("INSTANCE", "MASTER", "DX"))
# A level with a spare grid of its own keeps the reference's spare cells, but not their places.
parser.add_argument("--own-spare-places", action="store_true")
arguments = parser.parse_args()

failures = 0
SPARE_SHIFT_UM = 10.0


def verdict(passed, key, text):
    global failures
    print(f"{'PASS' if passed else 'FAIL'} {key} {text}")
    failures += not passed


# ABSTRACT
if arguments.extra_pins:
    (reference_pins_lef, reference_rest), (grade_pins_lef, grade_rest) = (lef_pins(read(path)) for path in arguments.lef)
    changed = sorted(name for name, lines in reference_pins_lef.items() if grade_pins_lef.get(name) != lines)
    extra = sorted(set(grade_pins_lef) - set(reference_pins_lef))
    verdict(not changed and extra == sorted(arguments.extra_pins) and reference_rest == grade_rest, "dropin_abstract",
            f"{len(changed)} of {len(reference_pins_lef)} pins of {arguments.lef[0]} missing or changed in place, "
            f"size or layer" + (f" ({', '.join(changed[:3])})" if changed else "")
            + f"; pins more: {', '.join(extra) or 'none'} (expected {', '.join(arguments.extra_pins)}); "
            f"outline {'the same' if reference_rest == grade_rest else 'differs'}; obstructions not compared")
else:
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
if arguments.extra_pins:
    reference_by_name, grade_by_name = def_pins(reference_pins), def_pins(grade_pins)
    changed = sorted(name for name, item in reference_by_name.items() if grade_by_name.get(name) != item)
    extra = sorted(set(grade_by_name) - set(reference_by_name))
    verdict(not changed and extra == sorted(arguments.extra_pins), "dropin_pins",
            f"{len(changed)} of {len(reference_by_name)} pins of the reference differ in layer, shape or place"
            + (f" ({', '.join(changed[:3])})" if changed else "")
            + f"; pins more: {', '.join(extra) or 'none'} (expected {', '.join(arguments.extra_pins)})")
else:
    verdict(reference_pins == grade_pins, "dropin_pins",
            f"{sum(a != b for a, b in zip(reference_pins, grade_pins)) + abs(len(reference_pins) - len(grade_pins))} "
            f"of {len(grade_pins)} pins differ in name, layer, shape or place")

reference_cells = components(reference_def, arguments.def_files[0])
grade_cells = components(grade_def, arguments.def_files[1])
macros = sorted(name for name, (master, _) in reference_cells.items() if re.match(r"fake(ram|regfile)", master))
# The derivative's memory changes are applied to the reference before the comparison.
for instance, master, dx in arguments.memory_change:
    if instance not in reference_cells or not reference_cells[instance][1]:
        verdict(False, "dropin_macros", f"not measured: no placed memory {instance} in the reference")
        sys.exit(1)
    x, y, orientation = reference_cells[instance][1]
    reference_cells[instance] = (master, (str(int(x) + int(dx)), y, orientation))
moved = [name for name in macros if grade_cells.get(name) != reference_cells[name]]
verdict(len(macros) == 9 and not moved, "dropin_macros",
        f"{len(macros)} memories, {len(moved)} with another master, place or orientation"
        + (f" than the reference with {len(arguments.memory_change)} changes" if arguments.memory_change else "")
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
verdict(reference_spares == grade_spares and not driven and (arguments.own_spare_places or farthest <= SPARE_SHIFT_UM),
        "dropin_spares",
        f"{len(grade_spares)} spare cells against {len(reference_spares)}, "
        f"{sum(grade_spares.get(name) != master for name, master in reference_spares.items())} missing or of another master, "
        f"{len(driven)} driving a net, each within {farthest:.2f} um of its place in the reference "
        + ("(places are the level's own)" if arguments.own_spare_places else f"(limit {SPARE_SHIFT_UM:.0f} um)"))
sys.exit(1 if failures else 0)
