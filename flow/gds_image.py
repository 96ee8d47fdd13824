# ----------------------------------------------------------------
# gds_image.py  picture of one level's GDS
# ----------------------------------------------------------------

import os
import pya

gds = os.path.join(build, level, "final.gds")
picture = os.path.join("doc", "images", level + "_gds.png")
layer_properties = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "KLayout", "asap7.lyp")

if not os.path.exists(gds):
    raise SystemExit(f"no GDS at {gds}")

view = pya.LayoutView()
view.load_layout(gds, False)
view.load_layer_props(layer_properties)
view.max_hier()
view.zoom_fit()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.save_image(picture, 1600, int(1600 * 0.55))
print(f"wrote {picture}")
