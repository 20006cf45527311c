import argparse
import re
import sys
from pathlib import Path

GROUPS = 48
CELLS = 504
KINDS = ("INVx2", "BUFx2", "NAND2x1", "NOR2x1", "AND2x2", "OR2x2", "AOI22x1", "OAI22x1", "SDFHx1")
CLOCK_GATE = "ICGx1"                   # in every second group, from group 0 on
TIE_LAYERS = ("M1", "V1", "M2", "V2", "M3")
GROUP_REACH_UM = 10.0                  # cell origin to tie origin, Manhattan
COVER_UM = 30.0                        # any placed cell to the nearest tie, Manhattan
TIE_SPACING_UM = 5.0                   # between the ties of two groups, Manhattan
KEYS = ("spare_cells", "spare_free", "spare_ties", "spare_spread")

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="+", required=True)
arguments = parser.parse_args()


def not_measured(reason):
    for key in KEYS:
        print(f"FAIL {key} not measured: {reason}")
    sys.exit(1)


def read(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        not_measured(f"cannot read {path}: {error.strerror}")


def section(text, name, required=True):
    found = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}$", text, re.S | re.M)
    if not found:
        if required:
            not_measured(f"no {name} section in {arguments.def_file}")
        return ""
    return found.group(1)


def statements(body):
    return [item.split() for item in body.split(";") if item.strip()]


def examples(items, count=3):
    items = sorted(items)
    return f" ({', '.join(items[:count])}{', ...' if len(items) > count else ''})" if items else ""


# LIBRARY
# Pin directions and classes of the cells, and the layers of the fixed vias.
masters = {}
vias = {}
for path in arguments.lef:
    macro = via = pin = None
    for line in read(path).splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro, pin = words[1], None
            masters[macro] = {"class": "", "inputs": set(), "outputs": set(), "supply": set()}
        elif words[0] == "VIA" and len(words) > 1:
            via = words[1]
            vias[via] = set()
        elif words[0] == "END" and len(words) > 1 and words[1] in (macro, via):
            macro = via = pin = None
        elif macro and words[0] == "CLASS" and pin is None:
            masters[macro]["class"] = " ".join(words[1:])
        elif macro and words[0] == "PIN":
            pin = words[1]
        elif macro and pin and words[0] == "DIRECTION" and words[1] in ("INPUT", "OUTPUT"):
            masters[macro]["inputs" if words[1] == "INPUT" else "outputs"].add(pin)
        elif macro and pin and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
            masters[macro]["supply"].add(pin)
        elif via and words[0] == "LAYER":
            vias[via].add(words[1])
for master in masters.values():
    master["inputs"] -= master["supply"]
    master["outputs"] -= master["supply"]

# LAYOUT
text = read(arguments.def_file)
units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
if not units:
    not_measured(f"no units in {arguments.def_file}")
units = float(units.group(1))

for fields in statements(section(text, "VIAS", required=False)):
    if fields[0] == "-":
        layers = vias.setdefault(fields[1], set())
        for index, word in enumerate(fields[:-1]):
            if word == "+" and fields[index + 1] in ("RECT", "POLYGON"):
                layers.add(fields[index + 2])
            elif word == "+" and fields[index + 1] == "LAYERS":
                layers.update(fields[index + 2:index + 5])

cells = {}
for fields in statements(section(text, "COMPONENTS")):
    if fields[0] != "-":
        continue
    place = None
    for index, word in enumerate(fields):
        if word in ("PLACED", "FIXED", "COVER") and fields[index + 1] == "(":
            place = (int(fields[index + 2]), int(fields[index + 3]))
    cells[fields[1]] = (fields[2], place)

# Only the tie nets keep their wiring, which is most of the file.
nets = {}
nets_body = section(text, "NETS")
for item in nets_body.split(";"):
    found = re.match(r"\s*- (\S+)", item)
    if not found:
        continue
    name = found.group(1)
    head = item.split(" + ", 1)[0]
    wires = item[len(head):].split() if re.match(r"spare_\d+_low$", name) else []
    nets[name] = (re.findall(r"\( (\S+) (\S+) \)", head), wires)

# CELLS
spare_name = re.compile(r"spare_(\d+)_(\w+)$")
spares = {name: cell for name, cell in cells.items() if spare_name.match(name)}
expected = {}
for group in range(GROUPS):
    expected[f"spare_{group}_tie"] = "TIELO"
    for kind in KINDS + ((CLOCK_GATE,) if group % 2 == 0 else ()):
        expected[f"spare_{group}_{kind}"] = kind + "_"
missing = set(expected) - set(spares)
unexpected = set(spares) - set(expected)
other_master = {name for name in set(spares) & set(expected) if not spares[name][0].startswith(expected[name])}
unplaced = {name for name, (_, place) in spares.items() if place is None}
groups = {int(spare_name.match(name).group(1)) for name in spares}
passed = not (missing or unexpected or other_master or unplaced) and len(spares) == CELLS
print(f"{'PASS' if passed else 'FAIL'} spare_cells {len(spares)} spare cells in {len(groups)} groups "
      f"(target {CELLS} in {GROUPS}), {len(missing)} missing{examples(missing)}, "
      f"{len(unexpected)} unexpected{examples(unexpected)}, {len(other_master)} of another master{examples(other_master)}, "
      f"{len(unplaced)} not placed{examples(unplaced)}")
failures = not passed

# FREE INPUTS AND OUTPUTS
# Every input of a spare, clock pins included, is on its group's tie net, which reaches no other
# cell, and no spare but the tie drives a net.
net_of = {}
for net, (pins, _) in nets.items():
    for pin in pins:
        net_of.setdefault(pin, []).append(net)
inputs = 0
loose = set()
for name, (master, _) in spares.items():
    group = spare_name.match(name).group(1)
    for pin in masters.get(master, {}).get("inputs", ()):
        inputs += 1
        if net_of.get((name, pin)) != [f"spare_{group}_low"]:
            loose.add(f"{name}/{pin}")
foreign = set()
undriven = set()
for group in range(GROUPS):
    pins, _ = nets.get(f"spare_{group}_low", ([], []))
    if (f"spare_{group}_tie", "L") not in pins:
        undriven.add(f"spare_{group}_low")
    foreign.update(f"{instance}/{pin}" for instance, pin in pins if not instance.startswith(f"spare_{group}_"))
driving = set()
for name, (master, _) in spares.items():
    if name.endswith("_tie"):
        continue
    for pin in masters.get(master, {}).get("outputs", ()):
        driving.update(f"{name}/{pin} on {net}" for net in net_of.get((name, pin), []))
unknown_spares = {master for master, _ in spares.values() if master not in masters}
passed = inputs > 0 and not (loose or foreign or undriven or driving or unknown_spares)
print(f"{'PASS' if passed else 'FAIL'} spare_free {inputs - len(loose)} of {inputs} spare inputs on their group's tie net"
      f"{examples(loose)}, {len(undriven)} tie nets without their tie{examples(undriven)}, "
      f"{len(foreign)} pins of other cells on tie nets{examples(foreign)}, "
      f"{len(driving)} spare outputs driving a net{examples(driving)}"
      + (f", {len(unknown_spares)} masters not in the LEFs{examples(unknown_spares)}" if unknown_spares else ""))
failures += not passed

# TIE NETS
# Each tie net's wires and vias stay below M4, so that a change reaches the tie on M2 and M3 alone,
# and each group stands close to its tie.
ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")


def wiring(attributes):
    layers = set()
    via_names = set()
    routing = False
    index = 0
    while index < len(attributes):
        word = attributes[index]
        if word == "+":
            routing = attributes[index + 1:index + 2] in (["ROUTED"], ["FIXED"], ["COVER"], ["NOSHIELD"])
            if routing:
                layers.add(attributes[index + 2])
            index += 3 if routing else 2
        elif not routing:
            index += 1
        elif word == "NEW":
            layers.add(attributes[index + 1])
            index += 2
        elif word == "(":
            index = attributes.index(")", index) + 1
        elif word in ("MASK", "STYLE", "TAPERRULE"):
            index += 2
        elif word in ("RECT", "VIRTUAL", "TAPER") or word in ORIENTATIONS:
            index += 1
        else:
            via_names.add(word)
            index += 1
    return layers, via_names


routed = re.search(r"\+ (ROUTED|FIXED|COVER|NOSHIELD) ", nets_body) is not None
high = set()
unrouted = set()
layers_used = set()
for group in range(GROUPS):
    net = f"spare_{group}_low"
    layers, via_names = wiring(nets.get(net, ([], []))[1])
    if not layers:
        unrouted.add(net)
    unknown_vias = sorted(name for name in via_names if name not in vias)
    for name in via_names:
        layers |= vias.get(name, set())
    layers_used |= layers
    above = sorted(layer for layer in layers if layer not in TIE_LAYERS)
    if above or unknown_vias:
        high.add(f"{net} on {' '.join(above + [f'unknown via {name}' for name in unknown_vias])}")

reach = 0.0
farthest = ""
for name, (_, place) in spares.items():
    tie = spares.get(f"spare_{spare_name.match(name).group(1)}_tie", (None, None))[1]
    if place and tie:
        distance = (abs(place[0] - tie[0]) + abs(place[1] - tie[1])) / units
        if distance > reach:
            reach, farthest = distance, name
passed = routed and not (high or unrouted) and reach <= GROUP_REACH_UM and not missing
wiring_text = (f"tie nets on {' '.join(sorted(layers_used)) or 'no layer'}, {len(high)} of them above M3{examples(high)}, "
               f"{len(unrouted)} not routed{examples(unrouted)}" if routed
               else "tie wiring not measured: the DEF holds no routed wire")
print(f"{'PASS' if passed else 'FAIL'} spare_ties {wiring_text} (allowed {' '.join(TIE_LAYERS)}); "
      f"every spare within {reach:.2f} um of its group's tie{f' ({farthest})' if farthest else ''} "
      f"(limit {GROUP_REACH_UM:.0f} um)")
failures += not passed

# SPREAD
# Every placed logic and clock cell has a tie within reach, fillers, decaps and taps aside, and no
# two groups crowd each other.
ties = [(name, place) for name, (_, place) in spares.items() if name.endswith("_tie") and place]
unknown = {master for master, _ in cells.values() if master not in masters}
covered = 0
worst = 0.0
worst_cell = ""
beyond = 0
unplaced_cells = 0
for name, (master, place) in cells.items():
    cell_class = masters.get(master, {}).get("class", "")
    if cell_class not in ("CORE", "CORE TIEHIGH", "CORE TIELOW") or re.match(r"(FILLER|DECAP)", master):
        continue
    if place is None:
        unplaced_cells += 1
        continue
    covered += 1
    distance = min((abs(place[0] - x) + abs(place[1] - y) for _, (x, y) in ties), default=float("inf")) / units
    if distance > COVER_UM:
        beyond += 1
    if distance > worst:
        worst, worst_cell = distance, name
closest = float("inf")
pair = ""
for index, (name, (x, y)) in enumerate(ties):
    for other, (other_x, other_y) in ties[index + 1:]:
        distance = (abs(x - other_x) + abs(y - other_y)) / units
        if distance < closest:
            closest, pair = distance, f"{name} and {other}"
passed = covered > 0 and len(ties) == GROUPS and beyond == 0 and unplaced_cells == 0 and closest >= TIE_SPACING_UM \
    and not unknown
print(f"{'PASS' if passed else 'FAIL'} spare_spread {covered} placed cells within {worst:.2f} um of a tie at worst"
      f"{f' ({worst_cell})' if worst_cell else ''}, {beyond} beyond {COVER_UM:.0f} um, {unplaced_cells} not placed; "
      f"{len(ties)} ties at least {closest:.2f} um apart{f' ({pair})' if pair else ''} (limit {TIE_SPACING_UM:.0f} um)"
      + (f", {len(unknown)} masters not in the LEFs{examples(unknown)}" if unknown else ""))
failures += not passed
sys.exit(1 if failures else 0)
