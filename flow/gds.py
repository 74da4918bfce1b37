import argparse
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--tech", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--black-boxes", nargs="*", default=[])
parser.add_argument("--out", required=True)
args = parser.parse_args()

for path in [args.tech, args.def_file] + args.lef + args.gds:
    if not os.path.isfile(path):
        sys.exit(f"ERROR: no file {path}")

# DEF WITH THE KIT'S LAYER MAP
# The LEF files are given by absolute path, since the technology file's own list counts from
# the DEF's folder, and a missed LEF drops the vias with only a warning.
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
options.lefdef_config.read_lef_with_def = False
layout = db.Layout()
layout.read(args.def_file, options)
top = layout.top_cell()

# CELL LAYOUTS
cells = db.Layout()
for path in args.gds:
    cells.read(path)
replaced = 0
missing = set()
for index in top.each_child_cell():
    cell = layout.cell(index)
    name = cell.name
    source = cells.cell(name)
    if source is None:
        if not name.startswith("VIA_") and not any(name.startswith(box) for box in args.black_boxes):
            missing.add(name)
        continue
    cell.clear()
    cell.copy_tree(source)
    replaced += 1
if missing:
    sys.exit("ERROR: no layout for " + " ".join(sorted(missing)))

layout.cleanup()
layout.write(args.out)
print(f"{args.out}: {replaced} cells from the kit's layouts, black boxes {' '.join(args.black_boxes)}")
