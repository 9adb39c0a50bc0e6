# -----------------------------------------------------------------------------
# layout_picture.py : small PNG of the routed layout
# -----------------------------------------------------------------------------
# Usage: klayout -zz -rd gds_path=GDS -rd png_path=PNG -r flow/layout_picture.py
import os

import pya

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")

view = pya.LayoutView()
view.load_layout(gds_path, False)
view.load_layer_props(os.path.join(kit, "libs.tech/klayout/tech/sg13g2.lyp"))
view.max_hier_levels = 1
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.zoom_fit()
view.save_image(png_path, 1600, 420)
