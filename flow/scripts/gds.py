# GDS from the routed DEF

import os
import re
import sys

import klayout.db as db

design, def_file, out_file = sys.argv[1:4]
lef_files = os.environ["GDS_LEFS"].split()
gds_files = os.environ["GDS_FILES"].split()
allow_empty = re.compile(os.environ.get("GDS_ALLOW_EMPTY", "^$"))
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

# Read the DEF with the platform's layer map. The LEF paths are given in
# full, because the technology file counts them from the DEF's folder.
tech = db.Technology()
tech.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = tech.load_layout_options
# Read only the LEF files named here. By default the reader also takes
# every LEF in the DEF's folder, where the slice's own abstract lies, and
# it stopped there on a second MACRO sce_slice.
config = options.lefdef_config
config.lef_files = lef_files
config.read_lef_with_def = False
options.lefdef_config = config
layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(design)
print(f"gds: read {def_file} with {len(lef_files)} LEF files")

# Drop the LEF views of the cells, keeping the vias, and read the cells'
# own layouts in their place
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
# A block's GDS holds its own copies of the kit's cells and vias. Reading
# it into cells that already have a layout would add every shape twice, so
# those cells are emptied in the block's copy first.
for gds in gds_files:
    part = db.Layout()
    part.read(gds)
    kept = 0
    for cell in part.each_cell():
        existing = layout.cell(cell.name)
        if existing is not None and not existing.is_empty():
            cell.clear()
            kept += 1
    part_file = out_file + ".part.gds"
    part.write(part_file)
    layout.read(part_file)
    os.remove(part_file)
    print(f"gds: merged {gds}, {kept} cells kept from earlier files")

# Copy the design's tree alone, then list the cells that stay empty
out = db.Layout()
out.dbu = layout.dbu
out.create_cell(design).copy_tree(top)
errors = 0
for cell in out.each_cell():
    if cell.is_empty():
        if allow_empty.match(cell.name):
            print(f"gds: {cell.name} has no layout and stays a black box")
        else:
            print(f"gds: error, {cell.name} has no layout")
            errors += 1
    elif cell.name != design and cell.parent_cells() == 0:
        print(f"gds: error, {cell.name} is not placed")
        errors += 1

out.write(out_file)
print(f"gds: wrote {out_file}")
sys.exit(1 if errors else 0)
