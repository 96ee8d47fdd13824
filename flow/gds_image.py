# ----------------------------------------------------------------
# gds_image.py  picture of one level's GDS
# ----------------------------------------------------------------

# The kit's layer table draws a hatched outline over the whole die at this
# scale, so the picture shows the metals alone, each in one colour, lowest
# first. M8 and M9 carry only the grid and are drawn hollow, so that the
# wires below them show.

import os
import pya

gds = os.path.join(build, level, "final.gds")
picture = os.path.join("doc", "images", level + "_gds.png")

if not os.path.exists(gds):
    raise SystemExit(f"no GDS at {gds}")

# GDS layer of each metal, and its colour
METALS = [
    ("M1", 19, 0x9e9e9e),
    ("M2", 20, 0x1f77b4),
    ("M3", 30, 0x2ca02c),
    ("M4", 40, 0xd62728),
    ("M5", 50, 0x9467bd),
    ("M6", 60, 0xff7f0e),
    ("M7", 70, 0x17becf),
    ("M8", 80, 0x8c564b),
    ("M9", 90, 0xbcbd22),
]

view = pya.LayoutView()
view.load_layout(gds, False)
view.clear_layers()
for name, number, colour in METALS:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.name = name
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 1 if name in ("M8", "M9") else 0
    properties.transparent = False
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.save_image(picture, 1600, int(1600 * 0.55))
print(f"wrote {picture}")
