import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--technology", required=True, help="the kit's KLayout technology file")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cells and macros")
parser.add_argument("--gds", nargs="+", required=True, help="the kit's cell layouts")
parser.add_argument("--blocks", nargs="*", default=[], help="layouts of hardened partitions")
parser.add_argument("--allow-empty", default="", help="cells that may stay empty, as a regular expression")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

# the technology file names its LEF relative to the DEF's folder, so the reader gets
# absolute paths instead; with a wrong path it would drop the signal vias with a warning only
technology = db.Technology()
technology.load(arguments.technology)
options = technology.load_layout_options
options.lefdef_config.lef_files = arguments.lef
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(arguments.def_file, options)
top_index = layout.cell(arguments.top).cell_index()

# cells from the DEF keep only their outlines; the vias it generated stay
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()

for path in arguments.gds:
    layout.read(path)

# a partition's layout replaces its abstract, with the cells inside it
block_options = db.LoadLayoutOptions()
block_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in arguments.blocks:
    layout.read(path, block_options)

# the DEF reader places a partition's abstract at its DEF point without the offset that a
# mirrored or rotated orientation needs, so each partition is moved until its lower-left corner
# lies on that point again
block_names = set()
for path in arguments.blocks:
    block = db.Layout()
    block.read(path)
    block_names.add(block.top_cell().name)
for instance in layout.cell(arguments.top).each_inst():
    if instance.cell.name in block_names:
        box = instance.bbox()
        point = instance.trans.disp
        shift = db.Vector(point.x - box.left, point.y - box.bottom)
        if shift != db.Vector(0, 0):
            instance.transform(db.Trans(shift))
            print(f"moved {instance.cell.name} at {point} by {shift}")

merged = db.Layout()
merged.dbu = layout.dbu
merged.create_cell(arguments.top).copy_tree(layout.cell(arguments.top))

errors = 0
allowed = re.compile(arguments.allow_empty) if arguments.allow_empty else None
for cell in merged.each_cell():
    if cell.is_empty():
        if allowed and allowed.match(cell.name):
            print(f"empty cell {cell.name} (allowed)")
        else:
            print(f"error: cell {cell.name} has no layout")
            errors += 1
    if cell.name != arguments.top and cell.parent_cells() == 0:
        print(f"error: cell {cell.name} is placed nowhere")
        errors += 1

merged.write(arguments.out)
print(f"wrote {arguments.out}: {merged.cells()} cells, {errors} errors")
sys.exit(1 if errors else 0)
