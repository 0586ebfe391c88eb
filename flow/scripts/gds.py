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

# Place the hardened blocks again from the DEF's components. The reader
# put each block that the DEF flips (FS) at the DEF's point with the mirror
# alone, so that it hung below its place by its own height: sign-off's
# LVS found the top's four flipped slices away from their places (run 26).
# Each block instance is made again here, its lower left corner at the
# DEF's point after its orientation, as DEF places a component.
part_cells = set()
for gds in gds_files:
    part = db.Layout()
    part.read(gds)
    part_cells.update(cell.name for cell in part.top_cells())
sizes = {}
block_names = set()
for lef in lef_files:
    macro = None
    with open(lef) as text:
        for line in text:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro in part_cells and len(words) >= 2 and words[0] == "CLASS" and words[1] == "BLOCK":
                block_names.add(macro)
            elif macro in part_cells and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[macro] = (float(words[1]), float(words[3]))
orientations = {"N": (0, False), "S": (2, False), "FS": (0, True), "FN": (2, True)}
units = None
components = []
with open(def_file) as text:
    inside = False
    for line in text:
        if units is None and line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if not inside:
            continue
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
        if match and match.group(2) in block_names:
            components.append(match.groups())
placements = []
for name, master, x, y, orientation in components:
    if master not in sizes:
        sys.exit(f"gds: error, no SIZE of {master} in the LEF files")
    if orientation not in orientations:
        sys.exit(f"gds: error, {name} has the orientation {orientation}, which this script does not place")
    rotation, mirror = orientations[orientation]
    width, height = sizes[master]
    frame = db.DTrans(rotation, mirror, 0, 0) * db.DBox(0, 0, width, height)
    origin = db.DVector(int(x) / units - frame.left, int(y) / units - frame.bottom)
    placements.append((name, master, db.DTrans(rotation, mirror, origin)))
block_indices = {layout.cell(name).cell_index() for name in block_names if layout.cell(name) is not None}
if block_indices:
    for inst in [inst for inst in top.each_inst() if inst.cell_index in block_indices]:
        inst.delete()
for name, master, trans in placements:
    top.insert(db.DCellInstArray(layout.cell(master).cell_index(), trans))
    print(f"gds: {name} ({master}) placed at {trans}")
print(f"gds: {len(placements)} block instances placed from the DEF's components")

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
