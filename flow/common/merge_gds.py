# GDS merge of one level

import os
import sys

import klayout.db as db

platform = os.environ["PLATFORM_DIR"]
def_file, gds_file = sys.argv[1], sys.argv[2]
lef_files = [os.path.abspath(path) for path in os.environ["MERGE_LEFS"].split()]
cell_layouts = [os.path.abspath(path) for path in os.environ["MERGE_GDS"].split()]

# Read the routed design with the kit's layer map
# Cells come from their own GDS by the LEF's FOREIGN names; LEF paths are given whole, because
# relative ones count from the DEF's folder.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.macro_layout_files = cell_layouts
options.lefdef_config.macro_resolution_mode = 0
layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cells()
if len(top) != 1:
    sys.exit(f"merge: {len(top)} top cells in {def_file}")
print(f"merge: {def_file} read, top cell {top[0].name}, {layout.cells()} cells")

# List the cells that have no drawn layout
empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
if empty:
    print(f"merge: cells without layout: {' '.join(empty)}")

layout.write(gds_file)
print(f"merge: wrote {gds_file}")
