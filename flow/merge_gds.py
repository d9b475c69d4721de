# ==============================================================================
# merge_gds.py: final GDS from the DEF and the cells' layouts
# ==============================================================================

import os
import sys

import klayout.db as db

def_file, gds_file = sys.argv[1], sys.argv[2]
cell_gds = sys.argv[3:]
platform = os.environ["PLATFORM_DIR"]
lefs = [os.environ["TECH_LEF"]] + os.environ["CELL_LEFS"].split()

# DEF through the kit's layer map
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
layout = db.Layout()
layout.read(def_file, options)

# Cell layouts replace the LEF abstracts
merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in cell_gds:
    layout.read(path, merge)

# Library cells that the design does not use end up as extra top cells
design = os.environ["DESIGN"]
for cell in list(layout.top_cells()):
    if cell.name != design:
        layout.prune_cell(cell.cell_index(), -1)

# The fake SRAMs have no layout; every other cell must have one.
top = layout.top_cells()
empty = [cell.name for cell in layout.each_cell()
         if cell.is_empty() and not cell.name.startswith("fake")]
if len(top) != 1:
    sys.exit(f"merge_gds: {len(top)} top cells")
if empty:
    sys.exit(f"merge_gds: {len(empty)} cells without layout, such as {empty[:5]}")

# Pin shapes go to datatype 20 as well, where the deck looks for them.
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype == 251:
        target = layout.layer(info.layer, 20)
        for cell in layout.each_cell():
            cell.shapes(target).insert(cell.shapes(index))

layout.write(gds_file)
print(f"merge_gds: wrote {gds_file}, {layout.cells()} cells")
