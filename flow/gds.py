import sys

import pya

platform = pya.Technology()
platform.load(tech)
options = platform.load_layout_options
options.lefdef_config.map_file = layer_map
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

# DEF WITH CELL OUTLINES
layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)
if top_cell is None:
    sys.exit(f"no cell {top} in the DEF")

# The DEF reader makes each LEF macro a cell of pins and obstructions. Those are emptied
# and filled from the cells' own GDS, while the vias that the DEF uses are kept.
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for path in gds.split():
    layout.read(path)

# TOP CELL ONLY
# Some of the SRAMs' own subcells are empty in the kit's GDS, so only the cells that the
# DEF places are required to have layout.
result = pya.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(top)
result_top.copy_tree(top_cell)
errors = 0
for index in result_top.each_child_cell():
    cell = result.cell(index)
    if cell.is_empty():
        print(f"ERROR cell {cell.name} has no layout")
        errors += 1
for cell in result.each_cell():
    if cell.name != top and cell.parent_cells() == 0:
        print(f"ERROR cell {cell.name} is not placed under {top}")
        errors += 1
if errors:
    sys.exit(f"{errors} cells without layout or parent")
result.write(out)
print(f"wrote {out} with {result.cells()} cells")
