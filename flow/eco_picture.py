import re

import pya

# INPUTS
lef_files = lefs.split()
net_names = set(nets.split())
highlighted = set(cells.split())
window = [float(value) for value in box.split()]

# CELL SIZES
sizes = {}
for path in lef_files:
    name = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            name = words[1]
        elif name and len(words) >= 4 and words[0] == "SIZE":
            sizes[name] = (float(words[1]), float(words[3]))

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("eco")
cell_layer = layout.layer(1, 0)
used_layer = layout.layer(2, 0)
wire_layers = {"M2": layout.layer(3, 0), "M3": layout.layer(4, 0)}
via_layer = layout.layer(5, 0)

text = open(def_file).read()
scale = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

# CELLS
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
pattern = re.compile(r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)")
for name, master, x, y, orient in pattern.findall(components):
    if master not in sizes or master.startswith(("FILLER", "DECAP", "TAPCELL")):
        continue
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    left, bottom = int(x) * 1000 // scale, int(y) * 1000 // scale
    shape = pya.Box(left, bottom, left + int(width * 1000), bottom + int(height * 1000))
    top.shapes(used_layer if name in highlighted else cell_layer).insert(shape)

# WIRES OF THE CHANGED NETS
# Segments are drawn 0.1 um wide, wider than drawn, so that they show at this scale.
section = text[text.index("\nNETS"):text.index("END NETS")]
for entry in section.split("\n    - ")[1:]:
    if entry.split()[0] not in net_names:
        continue
    for statement in re.split(r"\+ ROUTED|\bNEW\b", entry)[1:]:
        words = statement.replace("(", " ( ").replace(")", " ) ").split()
        layer = words[0]
        points = []
        last = None
        position = 1
        while position < len(words) and words[position] == "(":
            x_text, y_text = words[position + 1], words[position + 2]
            x = last[0] if x_text == "*" else int(x_text) * 1000 // scale
            y = last[1] if y_text == "*" else int(y_text) * 1000 // scale
            last = (x, y)
            points.append(last)
            position += 4
        if len(points) == 2 and layer in wire_layers:
            path = pya.Path([pya.Point(*point) for point in points], 100, 50, 50)
            top.shapes(wire_layers[layer]).insert(path)
        elif len(points) == 1 and position < len(words) and words[position].startswith("VIA"):
            x, y = points[0]
            top.shapes(via_layer).insert(pya.Box(x - 60, y - 60, x + 60, y + 60))

# IMAGE
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.create_layout(False)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell_name = "eco"
for number, colour, dither in ((1, 0xc8c8c8, 1), (3, 0x4363d8, 0), (4, 0xe6194b, 0), (5, 0x000000, 0), (2, 0xf58231, 0)):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = dither
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
area = pya.DBox(*window)
view.zoom_box(area)
height_px = int(int(width_px) * area.height() / area.width())
view.save_image_with_options(png, int(width_px), height_px, 0, 0, 0, area, False)
