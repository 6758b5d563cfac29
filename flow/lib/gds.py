import os
import sys
import pya

design_def = globals()["def"]
output = globals()["out"]
top_name = globals()["top"]
technology_file = globals()["lyt"]
lef_files = globals()["lefs"].split()
cell_gds = globals()["gds"].split()

# READ THE DEF
# The technology's LEF list names files beside the DEF, so the LEFs are given by their full paths instead, and
# the layer map by its own.
technology = pya.Technology()
technology.load(technology_file)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lef_files
config.map_file = os.path.join(os.path.dirname(technology_file), config.map_file)
config.read_lef_with_def = False
config.produce_pin_names = True

layout = pya.Layout()
layout.read(design_def, options)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"gds: the DEF has no cell {top_name}")

# CELL LAYOUTS
# The DEF reader draws each library cell from its LEF abstract. Those cells are emptied, and the kit's GDS fills
# them. Vias keep the shapes that the DEF reader drew.
abstract = {}
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        abstract[cell.name] = cell
        cell.clear()

load = pya.LoadLayoutOptions()
load.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.AddToCell
for path in cell_gds:
    layout.read(path, load)

missing = []
for name, cell in abstract.items():
    cell = layout.cell(name)
    if cell is not None and cell.is_empty() and not cell.is_ghost_cell():
        missing.append(name)
if missing:
    sys.exit(f"gds: no layout for {len(missing)} cells: {' '.join(sorted(missing)[:20])}")

# TOP CELL ALONE
# The kit's GDS files bring every cell that they hold. Only the tree under the design's top cell is written.
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top_name).copy_tree(top)
result.write(output)
print(f"gds: {output}, top cell {top_name}, {len(abstract)} library cells")
