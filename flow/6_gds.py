# Stream urc_lane to GDS

import os
import re
import sys

import klayout.db as db

if len(sys.argv) != 3:
    sys.exit("usage: 6_gds.py DEF GDS")
def_path, gds_path = sys.argv[1:]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
top_name = os.environ.get("DESIGN_TOP", "urc_lane")

# Take the layer map and reader options from the platform's technology
# Its LEF paths are relative to the DEF's folder, so they are replaced by absolute ones.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lef_names = ["asap7_tech_1x_201209.lef"]
lef_names += [f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "SL", "R")]
lef_names += [f"{macro}.lef" for macro in ("fakeram_256x64", "fakeram7_64x256", "fakeram7_64x28")]
options.lefdef_config.lef_files = [os.path.join(platform, "lef", name) for name in lef_names]

# Read the routed DEF
print(f"Reading {def_path}")
layout = db.Layout()
layout.read(def_path, options)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"{def_path} has no cell {top_name}")

# Empty the cells drawn from LEF, so that the library's GDS fills them
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

# Read the cell libraries
for vt in ("L", "SL", "R"):
    library = os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds")
    print(f"Reading {library}")
    layout.read(library)

# Keep the top cell and what it instantiates
streamed = db.Layout()
streamed.dbu = layout.dbu
streamed_top = streamed.create_cell(top_name)
streamed_top.copy_tree(top)

# Check that every cell has a layout
# The SRAM macros have no GDS in the kit and stay empty black boxes.
errors = 0
empty_macros = set()
for cell in streamed.each_cell():
    if cell.name == top_name or not cell.is_empty():
        continue
    if re.match(r"fakeram", cell.name):
        empty_macros.add(cell.name)
    else:
        print(f"ERROR: cell {cell.name} has no layout")
        errors += 1
print(f"Empty SRAM macros: {', '.join(sorted(empty_macros)) or 'none'}")
print(f"Cells: {streamed.cells()}, instances in {top_name}: {streamed_top.child_instances()}")

# Write the stream
streamed.write(gds_path)
print(f"Wrote {gds_path}")
sys.exit(1 if errors else 0)
