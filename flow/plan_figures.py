"""Figures by which the derivative's floorplans are compared, from one build's plan folder.

Usage: plan_figures.py BUILD LEF...

Reads BUILD/plan (the global route's timing, wire length and guides by gcell), BUILD/cts (the built
tree's latency report) and the placed DEF, and prints the figures and a congestion map.
"""
import re
import sys
from collections import defaultdict

sys.setrecursionlimit(1000000)
build, lef_files = sys.argv[1], sys.argv[2:]
plan = f"{build}/plan"


def fail(message):
    print(f"plan figures: {message}")
    sys.exit(1)


# CELL LIBRARY
sizes = {}
directions = defaultdict(dict)
for path in lef_files:
    macro = pin = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
        elif words[0] == "SIZE" and macro:
            sizes[macro] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN" and macro:
            pin = words[1]
        elif words[0] == "DIRECTION" and macro and pin:
            directions[macro][pin] = words[1]


def sequential(master):
    return master.startswith(("SDF", "DFF", "ICG", "fakeram", "fakeregfile"))


def data_input(master, pin):
    return pin not in ("CLK", "clk", "SI", "SE") and directions[master].get(pin) == "INPUT"


# PLACEMENT AND NETS
text = open(f"{plan}/fde_slice.def").read()
scale = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
master_of = {}
centre = {}
for name, master, x, y in re.findall(r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", components):
    if name.startswith("spare_") or master not in sizes:
        continue
    master_of[name] = master
    width, height = sizes[master]
    centre[name] = (int(x) / scale + width / 2, int(y) / scale + height / 2)

nets = text[text.index("\nNETS"):text.index("END NETS")]
drivers = {}
loads = defaultdict(list)
outputs = defaultdict(list)
for item in nets.split(";"):
    match = re.match(r"\s*- (\S+)", item)
    if not match:
        continue
    net = match.group(1)
    for inst, pin in re.findall(r"\( (\S+) (\S+) \)", item):
        if inst not in master_of:
            continue
        if directions[master_of[inst]].get(pin) == "OUTPUT":
            drivers[net] = (inst, pin)
            outputs[inst].append(net)
        else:
            loads[net].append((inst, pin))
if not drivers:
    fail("no driven nets in the DEF")

# LONGEST REGISTER-TO-REGISTER DISTANCE
# For each net, the four largest values of -a*x - b*y over the registers that it reaches through
# logic, with a and b of either sign, give the farthest register from any point in one step.
SIGNS = [(1, 1), (1, -1), (-1, 1), (-1, -1)]
reach = {}


def net_reach(net):
    if net in reach:
        return reach[net]
    reach[net] = None
    best = [(-1e18, None)] * 4
    for inst, pin in loads.get(net, []):
        master = master_of[inst]
        if sequential(master):
            if not data_input(master, pin):
                continue
            x, y = centre[inst]
            found = [(-a * x - b * y, inst) for a, b in SIGNS]
        else:
            found = [(-1e18, None)] * 4
            for out in outputs.get(inst, []):
                further = net_reach(out)
                if further:
                    found = [max(f, g) for f, g in zip(found, further)]
        best = [max(f, g) for f, g in zip(best, found)]
    reach[net] = best
    return best


longest = []
for inst, master in master_of.items():
    if not sequential(master) or master.startswith("ICG"):
        continue
    x, y = centre[inst]
    for net in outputs.get(inst, []):
        found = net_reach(net)
        if not found:
            continue
        for (a, b), (value, end) in zip(SIGNS, found):
            if end is not None:
                longest.append((a * x + b * y + value, inst, end))
if not longest:
    fail("no register-to-register path found")
by_start = {}
for distance, start, end in longest:
    if distance > by_start.get(start, (0,))[0]:
        by_start[start] = (distance, end)
ranked = sorted(((d, s, e) for s, (d, e) in by_start.items()), reverse=True)

# CONGESTION
lines = open(f"{plan}/gcells.txt").read().splitlines()
header = lines.index("gcells")
layers = []
for line in lines[1:header]:
    name, direction, per_um = line.split()
    layers.append((name, direction, float(per_um)))
cells = []
for line in lines[header + 1:]:
    values = line.split()
    x0, y0, x1, y1 = map(float, values[:4])
    demand = list(map(int, values[4:]))
    ratios = []
    for (name, direction, per_um), used in zip(layers, demand):
        span = (y1 - y0) if direction == "horizontal" else (x1 - x0)
        ratios.append(used / max(1e-9, span * per_um))
    cells.append((x0, y0, x1, y1, ratios))
worst = [max(cell[4][index] for cell in cells) for index in range(len(layers))]
over = [sum(cell[4][index] > 1.0 for cell in cells) for index in range(len(layers))]
high = [sum(cell[4][index] > 0.8 for cell in cells) for index in range(len(layers))]

# REPORT
# The router writes a congestion report only where gcells overflow.
timing = open(f"{plan}/timing_global_route.rpt").read()
setup = re.search(r"setup slow\s+(-?[\d.]+)\s+(-?[\d.]+)", timing)
layer_lengths = re.findall(r"^M\d+\s+([\d.]+)um", open(f"{plan}/wire_length.rpt").read(), re.M)
latency = re.search(r"^slow\s+\d+\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)", open(f"{build}/cts/latency_cts_repaired.rpt").read(), re.M)
if not (setup and layer_lengths and latency):
    fail("a report lacks its figure")
try:
    overflow_lines = len(open(f"{plan}/congestion.rpt").read().splitlines())
except FileNotFoundError:
    overflow_lines = 0

print(f"wire length (global route)     {sum(map(float, layer_lengths)):,.0f} um")
print(f"worst setup at SS              {float(setup.group(1)):.1f} ps (total {float(setup.group(2)):.1f} ps)")
print(f"clock insertion at SS (tree)   mean {float(latency.group(2)):.1f} ps, {float(latency.group(1)):.1f} to {float(latency.group(3)):.1f} ps")
print(f"overflow report lines          {overflow_lines}")
print(f"longest register-to-register   {ranked[0][0]:.1f} um, {ranked[0][1]} to {ranked[0][2]}")
print(f"registers with a reach > 100um {sum(d > 100 for d, _, _ in ranked)}")
print("gcells by layer (demand over capacity): " + ", ".join(
    f"{name} worst {w:.2f}, {h} over 0.8, {o} over 1.0" for (name, _, _), w, h, o in zip(layers, worst, high, over)))
print("\nten longest:")
for distance, start, end in ranked[:10]:
    print(f"  {distance:6.1f} um  {start} -> {end}")

# The map gives each tile of ten by ten gcells the mean over its gcells of the worst layer's demand
# over capacity, in tenths, north at the top; X marks a tile at or over capacity.
print("\ncongestion map, tiles of 10 x 10 gcells, 0-9 for tenths of capacity, X at or over:")
columns = sorted({cell[0] for cell in cells})
rows = sorted({cell[1] for cell in cells})
tiles = defaultdict(list)
for x0, y0, x1, y1, ratios in cells:
    tiles[(columns.index(x0) // 10, rows.index(y0) // 10)].append(max(ratios))
for row in range(max(j for _, j in tiles), -1, -1):
    line = ""
    for column in range(max(i for i, _ in tiles) + 1):
        values = tiles[(column, row)]
        mean = sum(values) / len(values)
        line += "X" if mean >= 1.0 else str(int(mean * 10))
    print("  " + line)
