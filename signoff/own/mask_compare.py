import argparse
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db


def layer_names(properties):
    names = {}
    for entry in ElementTree.parse(properties).getroot().iter("properties"):
        source = entry.findtext("source") or ""
        name = entry.findtext("name") or ""
        found = re.match(r"(\d+)/(\d+)@", source)
        words = name.split()
        if found and len(words) >= 5:
            names[(int(found.group(1)), int(found.group(2)))] = f"{words[3]} {words[4]}"
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start", help="GDS of the released layout")
    parser.add_argument("changed", help="GDS of the changed layout")
    parser.add_argument("--properties", required=True, help="KLayout layer properties of the kit")
    parser.add_argument("--allowed", nargs="+", required=True, help="drawing layers that may change, such as M2")
    parser.add_argument("--report", required=True)
    options = parser.parse_args()

    started = time.time()
    names = layer_names(options.properties)
    start = db.Layout()
    start.read(options.start)
    changed = db.Layout()
    changed.read(options.changed)
    if start.top_cell().name != changed.top_cell().name:
        sys.exit(f"FAIL mask_compare top cells differ: {start.top_cell().name}, {changed.top_cell().name}")

    # Every layer of either file is compared flat, after merging, so that a via landing inside a pin
    # counts as no change on the pin's layer.
    keys = set()
    for layout in (start, changed):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))
    store = db.DeepShapeStore()
    rows = []
    for key in sorted(keys):
        regions = []
        for layout in (start, changed):
            index = layout.find_layer(db.LayerInfo(*key))
            region = db.Region() if index is None else db.Region(layout.top_cell().begin_shapes_rec(index), store)
            regions.append(region)
        differences = (regions[0] ^ regions[1]).merged()
        name = names.get(key, "unnamed")
        allowed = name.endswith("drawing") and name.split()[0] in options.allowed
        rows.append((key, name, differences.count(), differences.area(), allowed))

    unexpected = [row for row in rows if row[2] and not row[4]]
    with open(options.report, "w") as report:
        report.write(f"{'layer':9} {'name':18} {'changed':>8} {'area um2':>10}  may change\n")
        for key, name, count, area, allowed in rows:
            area_um2 = area * start.dbu * start.dbu
            report.write(f"{key[0]:>3}/{key[1]:<5} {name:18} {count:>8} {area_um2:>10.3f}  {'yes' if allowed else 'no'}\n")
    changed_layers = [row[1].split()[0] for row in rows if row[2]]
    summary = (f"{len(changed_layers)} of {len(rows)} layers changed ({', '.join(changed_layers) or 'none'}), "
               f"{time.time() - started:.0f} s")
    if unexpected:
        print(f"FAIL mask_compare {', '.join(row[1] for row in unexpected)} changed outside the allowed layers; {summary}")
        return 1
    print(f"PASS mask_compare {summary}, only {' '.join(options.allowed)} may change")
    return 0


if __name__ == "__main__":
    sys.exit(main())
