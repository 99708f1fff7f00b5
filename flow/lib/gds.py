"""Streams a level's final DEF with the cells' layouts into one GDS.

usage: gds.py LEVEL DEF OUT LEF... -- GDS...
"""
import os
import re
import sys

level, def_path, out_path = sys.argv[1:4]
split = sys.argv.index("--")
# the DEF reader takes a relative LEF path from the DEF's folder, and with a
# block's LEF not found it placed the block's flipped copies one block height
# too low, with only a warning: every path is made absolute and must exist
lefs = [os.path.abspath(path) for path in sys.argv[4:split]]
layouts = [os.path.abspath(path) for path in sys.argv[split + 1:]]
missing = [path for path in [def_path, *lefs, *layouts] if not os.path.isfile(path)]
if missing:
    sys.exit(f"missing inputs: {', '.join(missing)}")

import klayout.db as db  # noqa: E402, after the check, which needs no kit
platform = re.sub(r"/lef/.*", "", lefs[0])

# the lef paths of the kit's technology file count from the DEF's folder, so
# a run-time copy names them in full
technology = db.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(def_path, options)
top = layout.cell(level)
if top is None:
    sys.exit(f"no cell {level} in {def_path}")

# the abstracts that the DEF brings are emptied and filled from the layouts
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in layouts:
    layout.read(path)

result = db.Layout()
result.dbu = layout.dbu
result.create_cell(level).copy_tree(top)

# the kit's SRAMs ship no layout, so their cells stay empty
errors = 0
for cell in result.each_cell():
    if cell.is_empty() and not cell.name.startswith("fakeram"):
        print(f"cell {cell.name} has no layout")
        errors += 1
    if cell.name != level and cell.parent_cells() == 0:
        print(f"cell {cell.name} is not placed in {level}")
        errors += 1
if errors:
    sys.exit(f"{errors} faults, no GDS written")
result.write(out_path)
print(f"wrote {out_path} with {result.cells()} cells")
