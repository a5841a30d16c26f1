# Placement picture of urc_lane

import glob
import os
import sys

import klayout.db as db
import klayout.lay as lay

if len(sys.argv) != 3:
    sys.exit("usage: place_png.py DEF PNG")
def_path, png_path = sys.argv[1:]
lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")

# Read the placed DEF over the kit's LEF, cells as outlines, without wires
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")] + \
    sorted(glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_220121a.lef"))) + \
    sorted(glob.glob(os.path.join(lef_dir, "fakeram*.lef")))
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE (235/0)"
config.produce_placement_blockages = True
config.produce_routing = False
config.produce_special_routing = False
config.produce_pins = False
config.produce_obstructions = False
config.produce_lef_pins = False

# Draw the whole strip
print(f"Reading {def_path}")
view = lay.LayoutView()
view.load_layout(def_path, options, True)
view.max_hier()
view.zoom_fit()
view.set_config("background-color", "#ffffff")
view.save_image(png_path, 1200, 320)
print(f"Wrote {png_path}")
