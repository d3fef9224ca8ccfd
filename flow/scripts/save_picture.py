# ----------------------------------------------------------------------------
# save_picture.py : layout picture of a placed DEF
# ----------------------------------------------------------------------------

import glob
import os
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "../../scripts"))
from check_floorplan import bbox, read_def, read_lef_sizes  # noqa: E402

def_path, picture, *extra_lefs = sys.argv[1:]

lefs = [os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef")]
lefs += sorted(glob.glob(os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_sram/lef/*.lef")))
sizes = read_lef_sizes(lefs + extra_lefs)
design = read_def(def_path)

# Die, cells, macros and placement blockages, one layer each
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {name: layout.layer(number, 0) for number, name in enumerate(("die", "cell", "macro", "blockage"))}


def box(corners):
    return db.DBox(*corners)


top.shapes(layers["die"]).insert(box(design["die"]))
for component in design["components"].values():
    if component["place"] is None or component["master"] not in sizes:
        continue
    kind = "macro" if component["master"].startswith(("RM_", "dbf_tile")) else "cell"
    top.shapes(layers[kind]).insert(box(bbox(component, sizes)))
for corners in design["blockages"]:
    top.shapes(layers["blockage"]).insert(box(corners))

# The view reads the layout back from a scratch file next to the picture
scratch = os.path.splitext(picture)[0] + ".oas"
layout.write(scratch)
view = lay.LayoutView()
view.load_layout(scratch, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")

styles = {
    "die": (0x000000, 0xffffff, 1),
    "cell": (0x2f5fb0, 0x2f5fb0, 0),
    "macro": (0x606060, 0xc8c8c8, 0),
    "blockage": (0xc03030, 0xc03030, 5),
}
for node in view.each_layer():
    name = list(layers)[int(node.source.split("/")[0])]
    node.frame_color, node.fill_color, node.dither_pattern = styles[name]

view.zoom_fit()
width = 1200
height = int(width * (design["die"][3] - design["die"][1]) / (design["die"][2] - design["die"][0])) + 20
view.save_image(picture, width, height)
os.remove(scratch)
