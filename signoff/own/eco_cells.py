import argparse
import re
import sys
from collections import Counter
from pathlib import Path

FILL = re.compile(r"(FILLER_|FILLERxp5_|DECAPx)")
SEQUENTIAL = re.compile(r"(DFF|SDF|DHL|DLL|ASYNC_DFF)")
LOGIC_PREFIX = "uw2_"
REPAIR_PREFIX = "uw2_repair_"
REPAIR_MASTERS = re.compile(r"(BUFx|HB\d)")      # buffers and delay cells
LOGIC_LIMIT = 300
KEYS = ("eco_cells_kept", "eco_cells_added", "eco_cells_fill", "eco_cells_spares")


class ParseError(Exception):
    pass


# DEF READING
# The clock and wire checks read their DEFs with these functions too. Names are compared without
# their escapes, because the writers differ in which characters they escape.
def plain(name):
    return name.replace("\\", "")


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise ParseError(f"cannot read {path}: {error.strerror}")
    except UnicodeDecodeError:
        raise ParseError(f"{path} is not a text file")


def statements(text, name, path):
    """The statements of a DEF section, each without its leading dash and closing semicolon."""
    start = re.search(rf"^\s*{name} (\d+) ;", text, re.M)
    if not start:
        raise ParseError(f"no {name} section in {path}")
    end = re.compile(rf"^\s*END {name}\s*$", re.M).search(text, start.end())
    if not end:
        raise ParseError(f"the {name} section of {path} has no end")
    body = text[start.end():end.start()]
    items = re.split(r"\n\s*-\s+", body)
    if items[0].strip():
        raise ParseError(f"{name} of {path} starts with something other than a statement: {items[0].split()[0]}")
    items = items[1:]
    if not items:
        raise ParseError(f"the {name} section of {path} is empty")
    if len(items) != int(start.group(1)):
        raise ParseError(f"the {name} section of {path} declares {start.group(1)} statements and holds {len(items)}")
    result = []
    for item in items:
        item = item.rstrip()
        if not item.endswith(";"):
            raise ParseError(f"{name} statement '{item[:60]}' of {path} does not end with a semicolon")
        result.append(item[:-1])
    return result


PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)|\+\s+(UNPLACED)\b")


def components(text, path):
    """Cells by plain name: master, placement status, x, y and orientation."""
    cells = {}
    for item in statements(text, "COMPONENTS", path):
        fields = item.split(None, 2)
        if len(fields) < 2:
            raise ParseError(f"component '{item[:60]}' of {path} has no master")
        if plain(fields[0]) in cells:
            raise ParseError(f"component {fields[0]} stands twice in {path}")
        place = PLACEMENT.search(item)
        if place and place.group(1):
            status, x, y, orientation = place.group(1), int(place.group(2)), int(place.group(3)), place.group(4)
            cells[plain(fields[0])] = (fields[1], status, x, y, orientation)
        else:
            cells[plain(fields[0])] = (fields[1], "UNPLACED", None, None, None)
    return cells


CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
CONNECTIONS = re.compile(r"(\s*\(\s*\S+\s+\S+\s*\))*\s*")
ATTRIBUTE = re.compile(r"\s\+\s")


def nets(text, path, name="NETS"):
    """Each net's plain name, its pins as (plain instance, pin) pairs and the rest of its statement.

    A pin of the block is given as ('PIN', port).
    """
    seen = set()
    for item in statements(text, name, path):
        fields = item.split(None, 1)
        if plain(fields[0]) in seen:
            raise ParseError(f"net {fields[0]} stands twice in the {name} of {path}")
        seen.add(plain(fields[0]))
        rest = fields[1] if len(fields) > 1 else ""
        attribute = ATTRIBUTE.search(rest)
        head = rest[:attribute.start()] if attribute else rest
        if not CONNECTIONS.fullmatch(head):
            raise ParseError(f"net {fields[0]} of {path} has a connection list that cannot be read: {head.strip()[:60]}")
        pins = [(plain(instance), pin) for instance, pin in CONNECTION.findall(head)]
        yield plain(fields[0]), pins, rest[len(head):]


def units(text, path):
    found = re.search(r"^\s*UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not found:
        raise ParseError(f"no units in {path}")
    return int(found.group(1))


def lef_sizes(paths):
    """Width and height of every macro in microns."""
    sizes = {}
    for path in paths:
        macro = None
        for line in read_text(path).splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[macro] = (float(words[1]), float(words[3].rstrip(";")))
            elif len(words) >= 2 and words[0] == "END" and words[1] == macro:
                macro = None
    if not sizes:
        raise ParseError(f"no macro sizes in {' '.join(paths)}")
    return sizes


def examples(items, count=3):
    items = sorted(items)
    return f" ({', '.join(items[:count])}{', ...' if len(items) > count else ''})" if items else ""


def tally(masters):
    return ", ".join(f"{master} {count}" for master, count in sorted(Counter(masters).items())) or "none"


# OUTLINES
def box(cell, sizes, scale):
    master, _, x, y, orientation = cell
    width, height = (round(value * scale) for value in sizes[master])
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


# CHECKS
def spare_pins(text, path, spares):
    wiring = {name: set() for name in spares}
    for net, pins, _ in nets(text, path):
        for instance, pin in pins:
            if instance in wiring:
                wiring[instance].add((pin, net))
    return wiring


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base_def")
    parser.add_argument("eco_def")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs, for the cell sizes")
    parser.add_argument("--used-spares", nargs="*", default=[], metavar="NAME",
                        help="spare cells that the change rewired, by name; commas or spaces between them")
    arguments = parser.parse_args()
    used_spares = {plain(name) for item in arguments.used_spares for name in item.split(",") if name}

    try:
        base_text = read_text(arguments.base_def)
        base = components(base_text, arguments.base_def)
        eco_text = read_text(arguments.eco_def)
        eco = components(eco_text, arguments.eco_def)
        scale = units(eco_text, arguments.eco_def)
        if units(base_text, arguments.base_def) != scale:
            raise ParseError(f"{arguments.base_def} and {arguments.eco_def} have different distance units")
        sizes = lef_sizes(arguments.lef)
        spares = {name for name in base if name.startswith("spare_")}
        base_wiring = spare_pins(base_text, arguments.base_def, spares)
        del base_text
        eco_wiring = spare_pins(eco_text, arguments.eco_def, spares)
        del eco_text
    except ParseError as error:
        for key in KEYS:
            print(f"FAIL {key} not measured: {error}")
        return 1
    failures = 0

    def verdict(passed, key, text):
        nonlocal failures
        print(f"{'PASS' if passed else 'FAIL'} {key} {text}")
        failures += not passed

    # CELLS OF THE BASE
    kept = {name: cell for name, cell in base.items() if not FILL.match(cell[0])}
    removed = {name for name in kept if name not in eco}
    resized = {name for name in kept if name in eco and eco[name][0] != kept[name][0]}
    moved = {name for name in kept if name in eco and eco[name][2:] != kept[name][2:]}
    status = {f"{name} {kept[name][1]} to {eco[name][1]}" for name in kept
              if name in eco and eco[name][1] != kept[name][1]}
    verdict(kept and not (removed or resized or moved or status), "eco_cells_kept",
            f"{len(kept) - len(removed | resized | moved)} of {len(kept)} cells of the base (fill and decap aside) "
            f"in the same master, place and orientation; {len(removed)} removed{examples(removed)}, "
            f"{len(resized)} of another master{examples(resized)}, {len(moved)} moved{examples(moved)}, "
            f"{len(status)} of another placement status{examples(status)}")

    # ADDED CELLS
    added = {name: cell for name, cell in eco.items() if name not in base and not FILL.match(cell[0])}
    repair = {name for name in added if name.startswith(REPAIR_PREFIX)}
    registers = {name for name in added if not name.startswith(LOGIC_PREFIX) and SEQUENTIAL.match(added[name][0])}
    logic = {name for name in added if name.startswith(LOGIC_PREFIX) and name not in repair} | registers
    unnamed = set(added) - logic - repair
    not_buffers = {f"{name} {added[name][0]}" for name in repair if not REPAIR_MASTERS.match(added[name][0])}
    unplaced = {name for name, cell in added.items() if cell[1] not in ("PLACED", "FIXED")}
    verdict(len(logic) <= LOGIC_LIMIT and not (unnamed or not_buffers or unplaced), "eco_cells_added",
            f"{len(logic)} logic cells added (limit {LOGIC_LIMIT}), {len(registers)} of them registers"
            f"{examples(registers)}; {len(repair)} repair cells; "
            f"{len(unnamed)} named neither {LOGIC_PREFIX}, {REPAIR_PREFIX} nor as a new register{examples(unnamed)}, "
            f"{len(not_buffers)} repair cells not a buffer or delay cell{examples(not_buffers)}, "
            f"{len(unplaced)} not placed{examples(unplaced)}")
    print(f"  logic masters: {tally(added[name][0] for name in logic)}")
    print(f"  repair masters: {tally(added[name][0] for name in repair)}")

    # FILL AND DECAP
    # A fill cell stays when the same master stands at the same place, whatever its name, because
    # the stage refills the space that a new cell leaves free.
    eco_fill = Counter(cell for cell in eco.values() if FILL.match(cell[0]))
    base_fill = [(name, cell) for name, cell in base.items() if FILL.match(cell[0])]
    gone = []
    for name, cell in base_fill:
        if eco_fill[cell]:
            eco_fill[cell] -= 1
        else:
            gone.append((name, cell))
    refill = list(eco_fill.elements())
    unknown = {cell[0] for cell in list(added.values()) + [cell for _, cell in gone] if cell[0] not in sizes}
    new_boxes = [box(cell, sizes, scale) for cell in added.values() if cell[0] in sizes and cell[2] is not None]
    stray = {name for name, cell in gone
             if cell[0] in sizes and cell[2] is not None
             and not any(overlaps(box(cell, sizes, scale), other) for other in new_boxes)}
    verdict(base_fill and not (stray or unknown), "eco_cells_fill",
            f"{len(gone)} of {len(base_fill)} fill and decap cells removed ({tally(cell[0] for _, cell in gone)}), "
            f"{len(stray)} of them where no new cell stands{examples(stray)}; {len(refill)} placed anew "
            f"({tally(cell[0] for cell in refill)})"
            + (f"; {len(unknown)} masters not in the LEFs{examples(unknown)}" if unknown else ""))

    # SPARES
    rewired = {name for name in spares if base_wiring[name] != eco_wiring[name]}
    unknown_spares = used_spares - spares
    unchanged = used_spares - rewired - unknown_spares
    verdict(spares and rewired == used_spares, "eco_cells_spares",
            f"{len(spares)} spare cells, {len(rewired)} rewired{examples(rewired, 6)}; "
            f"named as used: {', '.join(sorted(used_spares)) or 'none'}; "
            f"{len(rewired - used_spares)} rewired but not named{examples(rewired - used_spares)}, "
            f"{len(unchanged)} named but unchanged{examples(unchanged)}"
            + (f", {len(unknown_spares)} named but not in the base{examples(unknown_spares)}" if unknown_spares else ""))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
