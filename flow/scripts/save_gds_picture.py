# ----------------------------------------------------------------------------
# save_gds_picture.py : layout picture of a routed GDS
# ----------------------------------------------------------------------------

import os
import sys

import klayout.lay as lay

gds_path, picture = sys.argv[1:3]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 1200

# The kit's layer colours, with every level of the hierarchy drawn
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds_path, True)
properties = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
view.load_layer_props(properties)
view.max_hier()

box = view.active_cellview().cell.dbbox()
height = int(width * box.height() / box.width())
view.save_image_with_options(picture, width, height, 0, 1, 0, box, False)
print(f"wrote {picture} ({width} x {height})")
