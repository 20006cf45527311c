import argparse
import hashlib
import re
import sys
from collections import Counter

from eco_cells import FILL, ParseError, box, components, examples, lef_sizes, nets, read_text, units

KEYS = ("eco_nets_signal", "eco_nets_supply")
STATUS = re.compile(r"\+\s+(ROUTED|FIXED|COVER|NOSHIELD|SHIELD\s+\S+)\s+")
BOUNDARY = re.compile(r"\s+(?=NEW\s)|\s+(?=\+\s+(?:ROUTED|FIXED|COVER|NOSHIELD|SHIELD)\s)")
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def segments(rest):
    """The wiring of a net as statements that do not depend on their order.

    Each NEW statement takes the status of the wiring it continues, and whatever stands before the
    first wire (USE, SOURCE and the like) is kept as one more statement.
    """
    status = ""
    result = []
    for piece in BOUNDARY.split(rest.strip()):
        opened = STATUS.match(piece)
        if opened:
            status = opened.group(1).split()[0]
            piece = piece[opened.end():]
        elif piece.startswith("NEW"):
            piece = piece[3:]
        result.append(f"{status} {' '.join(piece.split())}")
    return result


def fingerprint(rest):
    return hashlib.blake2b("\n".join(sorted(segments(rest))).encode(), digest_size=16).digest()


def read_nets(text, path):
    """Signal nets by plain name: their pins as a set and the fingerprint of their wiring."""
    signal = {}
    for name, pins, rest in nets(text, path):
        signal[name] = (frozenset(pins), fingerprint(rest))
    supply = {}
    for name, pins, rest in nets(text, path, "SPECIALNETS"):
        supply[name] = (frozenset(pins), Counter(segments(rest)))
    return signal, supply


def extent(segment):
    """Bounding box of a special wire's centre line or via, or None if it holds no point."""
    xs, ys = [], []
    for x, y in POINT.findall(segment):
        try:
            xs.append(float(x) if x != "*" else xs[-1])
            ys.append(float(y) if y != "*" else ys[-1])
        except (ValueError, IndexError):
            return None
    if not xs:
        return None
    return min(xs), min(ys), max(xs), max(ys)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base_def")
    parser.add_argument("eco_def")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs, for the new cells' sizes")
    arguments = parser.parse_args()

    try:
        sizes = lef_sizes(arguments.lef)
        text = read_text(arguments.base_def)
        base_cells = components(text, arguments.base_def)
        base_signal, base_supply = read_nets(text, arguments.base_def)
        base_scale = units(text, arguments.base_def)
        text = read_text(arguments.eco_def)
        eco_cells = components(text, arguments.eco_def)
        eco_signal, eco_supply = read_nets(text, arguments.eco_def)
        scale = units(text, arguments.eco_def)
        del text
        if base_scale != scale:
            raise ParseError(f"{arguments.base_def} and {arguments.eco_def} have different distance units")
    except ParseError as error:
        for key in KEYS:
            print(f"FAIL {key} not measured: {error}")
        return 1
    failures = 0

    # SIGNAL NETS
    new = sorted(set(eco_signal) - set(base_signal))
    missing = sorted(set(base_signal) - set(eco_signal))
    common = set(base_signal) & set(eco_signal)
    reconnected = sorted(name for name in common if eco_signal[name][0] != base_signal[name][0])
    rerouted = sorted(name for name in common
                      if eco_signal[name][0] == base_signal[name][0] and eco_signal[name][1] != base_signal[name][1])
    passed = not missing
    failures += not passed
    print(f"{'PASS' if passed else 'FAIL'} eco_nets_signal {len(new) + len(reconnected) + len(rerouted)} of "
          f"{len(eco_signal)} nets differ in their wiring: {len(new)} new, {len(reconnected)} with other pins, "
          f"{len(rerouted)} re-routed beside them; {len(missing)} nets of the base missing{examples(missing)}")
    for name in new:
        print(f"  new          {name} ({len(eco_signal[name][0])} pins)")
    for name in reconnected:
        before, after = base_signal[name][0], eco_signal[name][0]
        changes = [f"+{instance}/{pin}" for instance, pin in sorted(after - before)]
        changes += [f"-{instance}/{pin}" for instance, pin in sorted(before - after)]
        print(f"  other pins   {name} ({' '.join(changes[:4])}{' ...' if len(changes) > 4 else ''})")
    for name in rerouted:
        print(f"  re-routed    {name}")
    for name in missing:
        print(f"  missing      {name}")

    # SUPPLY NETS
    # A supply shape may change only inside a new cell's outline, its rails on the outline's top and
    # bottom edges included.
    outlines = [box(cell, sizes, scale) for name, cell in eco_cells.items()
                if name not in base_cells and not FILL.match(cell[0]) and cell[0] in sizes and cell[2] is not None]
    new_cells = {name for name in eco_cells if name not in base_cells}
    outside = []
    shapes = 0
    for name in sorted(set(base_supply) | set(eco_supply)):
        if name not in eco_supply or name not in base_supply:
            outside.append(f"{name} {'missing' if name not in eco_supply else 'new'}")
            continue
        (base_pins, base_shapes), (eco_pins, eco_shapes) = base_supply[name], eco_supply[name]
        for instance, pin in base_pins ^ eco_pins:
            if instance not in new_cells:
                outside.append(f"{name} pin {instance}/{pin}")
        changed = list((base_shapes - eco_shapes).elements()) + list((eco_shapes - base_shapes).elements())
        shapes += len(changed)
        for segment in changed:
            bounds = extent(segment)
            if bounds is None or not any(left <= bounds[0] and bounds[2] <= right and bottom <= bounds[1]
                                         and bounds[3] <= top for left, bottom, right, top in outlines):
                outside.append(f"{name} {segment[:80]}")
    passed = not outside
    failures += not passed
    print(f"{'PASS' if passed else 'FAIL'} eco_nets_supply {', '.join(sorted(eco_supply))}: {shapes} shapes added "
          f"or removed, {len(outside)} changes outside the {len(outlines)} new cells and their rails{examples(outside)}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
