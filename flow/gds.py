"""Streams the final DEF of tse to GDS, with the kit's cell layouts merged in."""
import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("gds_file")
parser.add_argument("--tech", required=True, help="KLayout technology file of the kit")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True, help="cell layouts to merge")
parser.add_argument("--top", default="tse")
parser.add_argument("--allow-empty", nargs="*", default=[], help="cells that may have no layout")
args = parser.parse_args()

# LEF paths are given in full, because the technology file's are relative to the DEF's folder
tech = db.Technology()
tech.load(args.tech)
options = tech.load_layout_options
options.lefdef_config.lef_files = args.lef
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(args.def_file, options)
top_index = layout.cell(args.top).cell_index()

# Cell views from LEF are dropped and replaced by the kit's layouts
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in args.gds:
    layout.read(gds)

result = db.Layout()
result.dbu = layout.dbu
top = result.create_cell(args.top)
top.copy_tree(layout.cell(args.top))

errors = 0
for cell in result.each_cell():
    if cell.cell_index() == top.cell_index() or not cell.is_empty():
        continue
    if cell.name in args.allow_empty:
        print(f"gds: {cell.name} has no layout in the kit, left empty")
        continue
    print(f"gds: ERROR {cell.name} has no layout")
    errors += 1

if errors:
    sys.exit(1)
# The stream carries no date, so that two builds of one database give the same file
save = db.SaveLayoutOptions()
save.gds2_write_timestamps = False
result.write(args.gds_file, save)
print(f"gds: wrote {args.gds_file}")
