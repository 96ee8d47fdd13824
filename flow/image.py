# ----------------------------------------------------------------
# image.py  placement picture of one level from its DEF
# ----------------------------------------------------------------

import glob
import os
import re
import pya

kit = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
placed_def = os.path.join(build, level, "4_place.def")
picture = os.path.join("doc", "images", level + "_place.png")

# ----------------------------------------------------------------
# Cell sizes
# ----------------------------------------------------------------

lefs = glob.glob(os.path.join(kit, "asap7sc7p5t_28_*_1x_220121a.lef"))
lefs += [os.path.join(kit, name + ".lef") for name in ("fakeram_256x128", "fakeram7_256x32", "fakeram7_64x256")]
lefs += glob.glob(os.path.join(build, "txs_slice", "views", "txs_slice.lef"))
sizes = {}
for lef in lefs:
    text = open(lef).read()
    for name, width, height in re.findall(r"^MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S | re.M):
        sizes[name] = (float(width), float(height))

# ----------------------------------------------------------------
# Placement
# ----------------------------------------------------------------

text = open(placed_def).read()
dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(value) / dbu for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell(level)
layers = {name: layout.layer(index, 0) for index, name in enumerate(("die", "cell", "tap", "macro", "pin", "blockage"))}

def box(x0, y0, x1, y1):
    return pya.DBox(x0, y0, x1, y1)

frame = 0.4
die_x0, die_y0, die_x1, die_y1 = die
for edge in (box(die_x0, die_y0, die_x1, die_y0 + frame), box(die_x0, die_y1 - frame, die_x1, die_y1),
             box(die_x0, die_y0, die_x0 + frame, die_y1), box(die_x1 - frame, die_y0, die_x1, die_y1)):
    top.shapes(layers["die"]).insert(edge)

components = text[text.index("COMPONENTS"):text.index("END COMPONENTS")]
for master, x, y, orient in re.findall(r"- \S+ (\S+)(?: \+ SOURCE \S+)? \+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", components):
    width, height = sizes.get(master, (0.0, 0.0))
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    x0 = float(x) / dbu
    y0 = float(y) / dbu
    if master.startswith("TAPCELL"):
        kind = "tap"
    elif width > 5.0 and height > 5.0:
        kind = "macro"
    else:
        kind = "cell"
    top.shapes(layers[kind]).insert(box(x0, y0, x0 + width, y0 + height))

pins = text[text.index("\nPINS"):text.index("END PINS")]
for x, y in re.findall(r"PLACED \( (-?\d+) (-?\d+) \)", pins):
    x0 = float(x) / dbu
    y0 = float(y) / dbu
    top.shapes(layers["pin"]).insert(box(x0 - 0.4, y0 - 0.4, x0 + 0.4, y0 + 0.4))

if "\nBLOCKAGES" in text:
    blockages = text[text.index("\nBLOCKAGES"):text.index("END BLOCKAGES")]
    for values in re.findall(r"- PLACEMENT.*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", blockages, re.S):
        top.shapes(layers["blockage"]).insert(box(*[float(value) / dbu for value in values]))

# ----------------------------------------------------------------
# Picture
# ----------------------------------------------------------------

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
colours = {"die": 0x404040, "cell": 0x4a78c0, "tap": 0x9ab0d0, "macro": 0xd89a3c, "pin": 0x202020, "blockage": 0xc03030}
for name, index in layers.items():
    props = pya.LayerPropertiesNode()
    props.source = "%d/0" % list(layers).index(name)
    props.fill_color = colours[name]
    props.frame_color = colours[name]
    props.dither_pattern = 0
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
width = 1600
height = int(width * (die[3] - die[1]) / (die[2] - die[0])) + 40
view.save_image(picture, width, height)
print("wrote " + picture)
