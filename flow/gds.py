import os
import re
import sys

import pya

# LEF WITHOUT ORIGIN
# KLayout's DEF reader mirrors and turns a macro about its placement point when the
# macro's LEF gives no ORIGIN, as OpenROAD's write_abstract_lef writes it. P2 (MY) and
# P3 (R180) then lay one partition width west of their places (run top-signoff-1). Such
# LEFs are read from a copy with ORIGIN 0 0 added to each macro.
lef_paths = []
for path in lefs.split():
    with open(path) as stream:
        text = stream.read()
    if re.search(r"^\s*MACRO\s", text, re.M) and not re.search(r"^\s*ORIGIN\s", text, re.M):
        text = re.sub(r"^(\s*MACRO\s+\S+[ \t]*\n)", r"\1  ORIGIN 0 0 ;\n", text, flags=re.M)
        path = os.path.abspath(out) + "." + os.path.basename(path)
        with open(path, "w") as stream:
            stream.write(text)
        print(f"read {path} with ORIGIN 0 0 added")
    lef_paths.append(os.path.abspath(path))

platform = pya.Technology()
platform.load(tech)
options = platform.load_layout_options
options.lefdef_config.map_file = layer_map
options.lefdef_config.lef_files = lef_paths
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
