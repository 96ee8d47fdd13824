# ----------------------------------------------------------------
# image.py  placement picture of one level from its DEF
# ----------------------------------------------------------------

import glob
import os
import pya

kit = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
build_dir = build
placed_def = os.path.join(build_dir, level, "4_place.def")
picture = os.path.join("doc", "images", level + "_place.png")

lefs = [os.path.join(kit, "asap7_tech_1x_201209.lef")]
lefs += [os.path.join(kit, "asap7sc7p5t_28_%s_1x_220121a.lef" % vt) for vt in ("L", "R", "SL")]
lefs += [os.path.join(kit, name + ".lef") for name in ("fakeram_256x128", "fakeram7_256x32", "fakeram7_64x256")]
lefs += glob.glob(os.path.join(build_dir, "txs_slice", "views", "txs_slice.lef")) if level == "txs_top" else []

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.produce_routing = False
options.lefdef_config.produce_special_routing = False

view = pya.LayoutView()
view.load_layout(placed_def, options, True)
view.max_hier()
view.zoom_fit()
view.set_config("text-visible", "false")
view.set_config("background-color", "#ffffff")

# ----------------------------------------------------------------
# Layers
# ----------------------------------------------------------------

# Cell pins on M1 show the placement, M4 the memories, and pins and the
# slice's supply pins stand out on M4, M5 and M7.
colours = {"M1": 0x3060B0, "M4": 0xC08030, "M4.PIN": 0x202020, "M5.PIN": 0x202020, "M7.PIN": 0x30A050, "OUTLINE": 0x808080}
layer = view.begin_layers()
while not layer.at_end():
    props = layer.current()
    name = props.name if props.name else str(props.source).split("@")[0].split(" ")[0]
    props.visible = name in colours
    if props.visible:
        props.fill_color = colours[name]
        props.frame_color = colours[name]
        props.dither_pattern = {"OUTLINE": 1, "M1": 2, "M7.PIN": 1}.get(name, 0)
    view.set_layer_properties(layer, props)
    layer.next()

os.makedirs(os.path.dirname(picture), exist_ok=True)
view.save_image(picture, 1600, 900 if level == "txs_top" else 820)
print("wrote " + picture)
