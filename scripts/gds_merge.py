# ----------------------------------------------------------------------------
# gds_merge.py  Final DEF streamed to GDS with the cells' layouts
# ----------------------------------------------------------------------------

import argparse
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lyt", required=True)
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--gds", action="append", required=True)
parser.add_argument("--black-box", action="append", default=[])
parser.add_argument("--out", required=True)
args = parser.parse_args()

# Layer map and units of the platform's technology, with the LEF files given
# by full path, since the technology's own paths count from the DEF's folder
technology = db.Technology()
technology.load(args.lyt)
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(name) for name in args.lef]
options.lefdef_config.read_lef_with_def = False

# Cells come from their GDS, not from LEF geometry
options.lefdef_config.macro_resolution_mode = 2

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.top_cell()

for name in args.gds:
    layout.read(name)

# Every placed master must have a layout, except the black boxes
faults = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.name in args.black_box:
        continue
    if cell.bbox().empty():
        faults.append(cell.name)
if faults:
    print("no layout for %d masters: %s" % (len(faults), " ".join(sorted(faults)[:20])))
    sys.exit(1)

if len(layout.top_cells()) != 1:
    names = [cell.name for cell in layout.top_cells() if cell.name != top.name]
    print("cells of the libraries left at the top: %d, e.g. %s" % (len(names), names[0]))
    for name in names:
        layout.delete_cell(layout.cell(name).cell_index())

layout.write(args.out)
print("wrote %s, top cell %s, %d cells" % (args.out, top.name, layout.cells()))
