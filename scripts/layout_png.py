# Layout picture of urc_lane

import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

if len(sys.argv) != 3:
    sys.exit("usage: layout_png.py GDS PNG")
gds_path, png_path = sys.argv[1:]
width = 1600

# Load the stream with the platform's layer colours
print(f"Reading {gds_path}")
view = lay.LayoutView()
view.load_layout(gds_path)
view.load_layer_props(os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "KLayout", "asap7.lyp"))

# Outline the SRAM macros, which have no layout of their own
# The outlines come from the macros' LEF and are drawn for the picture only, never written back.
layout = view.active_cellview().layout()
outline = layout.layer(235, 0)
for cell in layout.each_cell():
    if not (cell.name.startswith("fakeram") and cell.is_empty()):
        continue
    lef = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef", f"{cell.name}.lef")
    with open(lef) as handle:
        match = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", handle.read())
    cell.shapes(outline).insert(db.DBox(0, 0, float(match.group(1)), float(match.group(2))))
    print(f"Outlined {cell.name}")
view.add_missing_layers()

# Show the whole hierarchy
view.max_hier()
view.zoom_fit()

# Size the picture to the strip's outline
box = view.active_cellview().cell.dbbox()
height = max(1, round(width * box.height() / box.width()))
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")

# Write the picture
view.save_image(png_path, width, height)
print(f"Wrote {png_path}, {width} x {height} pixels, strip {box.width():.1f} x {box.height():.1f} um")
