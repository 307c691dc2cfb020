# ============================================================================
# gds.py
# Stream a level's DEF and its cells' layouts to GDS
# ============================================================================
#
# $PYTHON_EXE flow/gds.py DEF TOP OUT.gds --tech LYT --lef FILE... --gds FILE...

import argparse
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("top")
parser.add_argument("out")
parser.add_argument("--tech", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
args = parser.parse_args()

# The technology's LEF list counts from the DEF's folder, so it is replaced
# by absolute paths. Without them the vias would be lost with a warning only.
# The LEF files beside the DEF, among them the level's own abstract, are
# not read.
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(args.def_file, options)
top_index = layout.cell(args.top).cell_index()

# Cells come from their own GDS. The DEF reader's vias stay.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()

for gds in args.gds:
    layout.read(gds)

streamed = db.Layout()
streamed.dbu = layout.dbu
streamed.create_cell(args.top).copy_tree(layout.cell(args.top))

errors = 0
for cell in streamed.each_cell():
    if cell.is_empty():
        print(f"gds: ERROR cell {cell.name} has no layout")
        errors += 1
    elif cell.name != args.top and cell.parent_cells() == 0:
        print(f"gds: ERROR orphan cell {cell.name}")
        errors += 1

if errors:
    sys.exit(f"gds: {errors} errors, {args.out} not written")

streamed.write(args.out)
print(f"gds: {args.out} with {streamed.cells()} cells")
