import re
import sys

import pya

# INPUTS
lef_files = lefs.split()
units = ["u_input", "u_config", "u_sched", "u_fwd_fft", "u_store", "u_fdstage", "u_inv_fft", "u_phase", "u_output"]
colours = [0xe6194b, 0x3cb44b, 0xffe119, 0x4363d8, 0xf58231, 0x911eb4, 0x46f0f0, 0xf032e6, 0xbcf60c]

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

# PLACEMENT
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("fde_slice")
layers = [layout.layer(index + 1, 0) for index in range(len(units))]
other_layer = layout.layer(20, 0)
macro_layer = layout.layer(30, 0)
outline_layer = layout.layer(40, 0)

text = open(def_file).read()
scale = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
top.shapes(outline_layer).insert(pya.Box(*(value * 1000 // scale for value in die)))

components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
pattern = re.compile(r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)")
for name, master, x, y, orient in pattern.findall(components):
    if master not in sizes or master.startswith(("FILLER", "DECAP", "TAPCELL")):
        continue
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    left, bottom = int(x) * 1000 // scale, int(y) * 1000 // scale
    box = pya.Box(left, bottom, left + int(width * 1000), bottom + int(height * 1000))
    unit = name.replace("\\", "").split(".")[0].split("/")[0]
    if master.startswith("fake"):
        target = macro_layer
    elif unit in units:
        target = layers[units.index(unit)]
    else:
        target = other_layer
    top.shapes(target).insert(box)

# IMAGE
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(False)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell_name = "fde_slice"
for layer_index, colour in list(zip(range(len(units)), colours)) + [(len(units), 0x808080), (len(units) + 1, 0x202020), (len(units) + 2, 0x000000)]:
    properties = pya.LayerPropertiesNode()
    number = [index_ + 1 for index_ in range(len(units))][layer_index] if layer_index < len(units) else [20, 30, 40][layer_index - len(units)]
    properties.source = f"{number}/0@1"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0 if number != 40 else 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
# A strip's picture is 0.23 as high as wide unless a height is given.
height = int(height_px) if "height_px" in globals() else int(int(width_px) * 0.23)
view.save_image_with_options(png, int(width_px), height, 0, 0, 0, pya.DBox(), False)
