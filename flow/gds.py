import argparse
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="Stream a routed DEF out to GDS with the cells' layouts merged in.")
parser.add_argument("--tech", required=True, help="the platform's .lyt")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--design", required=True)
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--allow-empty", default="", help="pattern of cells that may stay empty")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# The reader counts relative LEF paths from the DEF's folder, and a macro it
# cannot find becomes an empty dummy, which places mirrored copies one width
# off (run 5's top). So the paths are made absolute, and each must exist.
lefs = [os.path.abspath(name) for name in args.lef]
missing = [name for name in lefs if not os.path.isfile(name)]
if missing:
    sys.exit(f"error: LEF not found: {' '.join(missing)}")
tech = db.Technology()
tech.load(args.tech)
options = tech.load_layout_options
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.design)

# abstracts give way to the cells' own layouts; vias stay
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

# A block's GDS carries the standard cells again: overwrite rather than add,
# so that no shape is doubled.
reading = db.LoadLayoutOptions()
reading.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for name in args.gds:
    layout.read(name, reading)

result = db.Layout()
result.dbu = layout.dbu
result.create_cell(args.design).copy_tree(top)

errors = 0
allowed = re.compile(args.allow_empty) if args.allow_empty else None
for cell in result.each_cell():
    if cell.name == args.design:
        continue
    if cell.is_empty():
        if allowed and allowed.fullmatch(cell.name):
            print(f"empty cell {cell.name} allowed")
        else:
            print(f"error: cell {cell.name} has no layout")
            errors += 1
    if cell.parent_cells() == 0:
        print(f"error: orphan cell {cell.name}")
        errors += 1

result.write(args.out)
print(f"wrote {args.out}, {result.cells()} cells")
sys.exit(1 if errors else 0)
