#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# floorplan_image.py  Picture of a layout's floorplan and cell density
# ----------------------------------------------------------------------------

import argparse
import math
import os
import re
import subprocess
import sys

import numpy
import klayout.db as db
import klayout.lay as lay

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

IMAGE_WIDTH    = 2000
MARGIN         = 24
TITLE_SIZE     = 30
TEXT_SIZE      = 17
LABEL_SIZE     = 20
PIN_LENGTH     = 18
PIN_WIDTH      = 4
ROW_PITCH      = 27
SWATCH_WIDTH   = 34
SWATCH_HEIGHT  = 18
MIN_FREE       = 0.2

SKIPPED_MASTERS = re.compile(r"^(FILLER|DECAP|TAPCELL)")

DENSITY_STEPS = [
    # upper bound  fill
    (0.20,         0xffffb2),
    (0.35,         0xfed976),
    (0.50,         0xfeb24c),
    (0.65,         0xfd8d3c),
    (0.80,         0xf03b20),
    (math.inf,     0xbd0026),
]

# First match wins, so clocks and resets go before their interfaces. Groups
# are drawn last to first, to keep the clock pins on top of the scan pins.
PIN_GROUPS = [
    # label            pattern                               colour
    ("clocks, resets", r"(^|_)(clk|clock|rst|reset)(_n)?$",  0xd62728),
    ("scan, test",     r"^(scan|test)_",                     0xe377c2),
    ("desc_*",         r"^desc_",                            0x1f77b4),
    ("verdict_*",      r"^verdict_",                         0x9467bd),
    ("bp_*",           r"^bp_",                              0x17becf),
    ("others",         r"",                                  0x606060),
]

DIE_COLOUR     = 0x000000
CORE_COLOUR    = 0x909090
MACRO_FILL     = 0x5b7fa6
MACRO_FRAME    = 0x1b2f4a
MACRO_TEXT     = 0xffffff
REGION_COLOUR  = 0x006d2c
SPARE_COLOUR   = 0x000000
SPARE_SIZE     = 3.0
TEXT_COLOUR    = 0x000000

ORIENTATIONS = {
    "N": db.DTrans.R0,   "W": db.DTrans.R90,  "S": db.DTrans.R180, "E": db.DTrans.R270,
    "FN": db.DTrans.M90, "FS": db.DTrans.M0,  "FW": db.DTrans.M45, "FE": db.DTrans.M135,
}

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
parser.add_argument("--regions", help="DEF with the REGIONS section, e.g. the placement DEF")
parser.add_argument("--lef", action="append", help="LEF with master sizes, default the flow's cell and macro LEFs")
parser.add_argument("--tile", type=float, default=3.0, help="density tile edge in um")
parser.add_argument("--out", required=True)
args = parser.parse_args()

for path in [args.def_file, args.regions] + (args.lef or []):
    if path and not os.path.isfile(path):
        sys.exit(f"floorplan_image: no file {path}")
if not os.path.isdir(os.path.dirname(args.out) or "."):
    sys.exit(f"floorplan_image: no folder for {args.out}")

# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

# Default LEF list
lef_files = args.lef
if not lef_files:
    root = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
    environment = dict(os.environ)
    if "FLOW_HOME" not in environment:
        sys.exit("floorplan_image: give --lef files, or set FLOW_HOME for flow/settings.tcl")
    result = subprocess.run(["tclsh"], input="source flow/settings.tcl; puts [concat $cell_lefs $macro_lefs]\n",
                            cwd=root, env=environment, capture_output=True, text=True)
    lef_files = result.stdout.split()
    if result.returncode or not lef_files:
        sys.exit(f"floorplan_image: no LEF list from flow/settings.tcl: {result.stderr.strip()}")
    for path in lef_files:
        if not os.path.isfile(path):
            sys.exit(f"floorplan_image: no file {path} (LEF of flow/settings.tcl)")

# Master and site sizes
masters = {}
sites = {}
blocks = set()
for path in lef_files:
    text = open(path).read()
    for kind, name, body in re.findall(r"^\s*(MACRO|SITE)\s+(\S+)(.*?)^\s*END\s+\2\s*$", text, re.S | re.M):
        size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
        if not size:
            continue
        (masters if kind == "MACRO" else sites)[name] = (float(size.group(1)), float(size.group(2)))
        if kind == "MACRO" and re.search(r"^\s*CLASS\s+BLOCK\b", body, re.M):
            blocks.add(name)

# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

# Whole DEF text
def read_def(path):
    text = open(path).read()
    if not text.rstrip().endswith("END DESIGN"):
        sys.exit(f"floorplan_image: {path} is cut short, no END DESIGN")
    return text


# Statements of a DEF section
def section(text, name, path):
    start = re.search(rf"^\s*{name}\s+(\d+)\s*;", text, re.M)
    if not start:
        return None
    end = text.find(f"END {name}", start.end())
    if end < 0:
        sys.exit(f"floorplan_image: {path}: {name} has no END")
    statements = [entry.strip() for entry in text[start.end():end].split(";")]
    statements = [entry for entry in statements if entry.startswith("-")]
    if len(statements) != int(start.group(1)):
        sys.exit(f"floorplan_image: {path}: {name} declares {start.group(1)} entries, {len(statements)} read")
    return statements


# Header
text = read_def(args.def_file)
design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
die_area = re.search(r"^\s*DIEAREA\s+([^;]*);", text, re.M)
if not (design and units and die_area):
    sys.exit(f"floorplan_image: {args.def_file}: no DESIGN, UNITS or DIEAREA")
design = design.group(1)
units = float(units.group(1))

die_points = [db.DPoint(float(x) / units, float(y) / units)
              for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", die_area.group(1))]
if len(die_points) == 2:
    die = db.DPolygon(db.DBox(die_points[0], die_points[1]))
elif len(die_points) > 2:
    die = db.DPolygon(die_points)
else:
    sys.exit(f"floorplan_image: {args.def_file}: DIEAREA has no points")
die_box = die.bbox()

# Core from the rows
core_box = db.DBox()
row_pattern = r"^\s*ROW\s+\S+\s+(\S+)\s+(\S+)\s+(\S+)\s+(\w+)(?:\s+DO\s+(\d+)\s+BY\s+(\d+)(?:\s+STEP\s+(\S+)\s+(\S+))?)?"
for site, x, y, orientation, count_x, count_y, step_x, step_y in re.findall(row_pattern, text, re.M):
    if site not in sites:
        sys.exit(f"floorplan_image: site {site} has no SIZE in the LEF files")
    width, height = sites[site]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    left, bottom = float(x) / units, float(y) / units
    right = left + (int(count_x or 1) - 1) * float(step_x or 0) / units + width
    top = bottom + (int(count_y or 1) - 1) * float(step_y or 0) / units + height
    core_box += db.DBox(left, bottom, right, top)
if core_box.empty():
    sys.exit(f"floorplan_image: {args.def_file}: no ROW")

placement_pattern = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(\S+)\s+(\S+)\s*\)\s*(\w+)")

# Components
components = section(text, "COMPONENTS", args.def_file)
if components is None:
    sys.exit(f"floorplan_image: {args.def_file}: no COMPONENTS")
macros = []
cells = []
spare_clusters = {}
unplaced = 0
missing = set()
for statement in components:
    name, master = statement.split()[1:3]
    if SKIPPED_MASTERS.match(master):
        continue
    if master not in masters:
        missing.add(master)
        continue
    placement = placement_pattern.search(statement)
    if not placement:
        unplaced += 1
        continue
    width, height = masters[master]
    if placement.group(4) in ("E", "W", "FE", "FW"):
        width, height = height, width
    left, bottom = float(placement.group(2)) / units, float(placement.group(3)) / units
    if master in blocks:
        macros.append((name, master, db.DBox(left, bottom, left + width, bottom + height)))
    else:
        cells.append((left, bottom, left + width, bottom + height))
        cluster = re.match(r"spare_(c\d+)_", name)
        if cluster:
            spare_clusters.setdefault(cluster.group(1), db.DBox())
            spare_clusters[cluster.group(1)] += db.DBox(left, bottom, left + width, bottom + height)
if missing:
    sys.exit(f"floorplan_image: {len(missing)} masters have no SIZE in the LEF files: {' '.join(sorted(missing)[:10])}")
if unplaced:
    print(f"floorplan_image: warning: {unplaced} components are not placed and are left out", file=sys.stderr)

# Pins, without the power grid's
pins = []
for statement in section(text, "PINS", args.def_file) or []:
    name = statement.split()[1]
    use = re.search(r"\+\s*USE\s+(\w+)", statement)
    if use and use.group(1) in ("POWER", "GROUND"):
        continue
    placement = placement_pattern.search(statement)
    if not placement:
        continue
    shape = re.search(r"\+\s*LAYER\s+\S+[^(+]*\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", statement)
    corners = [float(value) / units for value in shape.groups()] if shape else [0.0, 0.0, 0.0, 0.0]
    location = (db.DTrans(float(placement.group(2)) / units, float(placement.group(3)) / units)
                * ORIENTATIONS.get(placement.group(4), db.DTrans.R0))
    pins.append((name, location * db.DBox(*corners)))
del text

# Regions, which the routed DEF no longer holds
regions = []
if args.regions:
    region_text = read_def(args.regions)
    for statement in section(region_text, "REGIONS", args.regions) or []:
        name = statement.split()[1]
        boxes = [db.DBox(float(x0) / units, float(y0) / units, float(x1) / units, float(y1) / units)
                 for x0, y0, x1, y1 in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", statement)]
        regions.append((name, boxes))
    if not regions:
        print(f"floorplan_image: warning: {args.regions} has no REGIONS", file=sys.stderr)
    del region_text

# ----------------------------------------------------------------------------
# Cell density
# ----------------------------------------------------------------------------

# Tile grid
columns = max(1, round(core_box.width() / args.tile))
rows = max(1, round(core_box.height() / args.tile))
tile_width = core_box.width() / columns
tile_height = core_box.height() / rows


# Area of boxes per tile
def tile_area(boxes):
    area = numpy.zeros((rows, columns))
    if len(boxes) == 0:
        return area
    left, bottom, right, top = numpy.array(boxes, dtype=float).T
    left = numpy.clip(left, core_box.left, core_box.right)
    right = numpy.clip(right, core_box.left, core_box.right)
    bottom = numpy.clip(bottom, core_box.bottom, core_box.top)
    top = numpy.clip(top, core_box.bottom, core_box.top)
    first_column = numpy.clip(((left - core_box.left) // tile_width).astype(int), 0, columns - 1)
    last_column = numpy.clip(((right - core_box.left) // tile_width).astype(int), 0, columns - 1)
    first_row = numpy.clip(((bottom - core_box.bottom) // tile_height).astype(int), 0, rows - 1)
    last_row = numpy.clip(((top - core_box.bottom) // tile_height).astype(int), 0, rows - 1)
    for dx in range(int((last_column - first_column).max()) + 1):
        for dy in range(int((last_row - first_row).max()) + 1):
            column = first_column + dx
            row = first_row + dy
            tile_left = core_box.left + column * tile_width
            tile_bottom = core_box.bottom + row * tile_height
            overlap_x = numpy.minimum(right, tile_left + tile_width) - numpy.maximum(left, tile_left)
            overlap_y = numpy.minimum(top, tile_bottom + tile_height) - numpy.maximum(bottom, tile_bottom)
            inside = (column <= last_column) & (row <= last_row) & (overlap_x > 0) & (overlap_y > 0)
            numpy.add.at(area, (row[inside], column[inside]), (overlap_x * overlap_y)[inside])
    return area


# Tiles mostly under macros stay empty, as their few square microns left
# would give a density of little meaning.
macro_boxes = [(box.left, box.bottom, box.right, box.top) for _, _, box in macros]
free_area = tile_width * tile_height - tile_area(macro_boxes)
cell_area = tile_area(cells)
density = numpy.divide(cell_area, free_area, out=numpy.zeros_like(cell_area),
                       where=free_area > MIN_FREE * tile_width * tile_height)
step = numpy.searchsorted([bound for bound, _ in DENSITY_STEPS], density, side="left")
step[density <= 0] = -1

# Standard-cell area
total_cell_area = cell_area.sum()

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# Sizes are given in pixels and scaled by the die width, so that text and
# marks keep their size in the picture whatever the die.
pixel = die_box.width() / (IMAGE_WIDTH - 2 * MARGIN - 2 * PIN_LENGTH)

layout = db.Layout()
layout.dbu = 1.0 / units
top_cell = layout.create_cell(design)
layers = {}


# Picture layers, made on first use
def shapes(name):
    if name not in layers:
        layers[name] = layout.layer(len(layers) + 1, 0, name)
    return top_cell.shapes(layers[name])


# The view draws text in strokes of one pixel: a second copy one pixel to
# the side makes it bold enough to read on the coloured fills.
def label(layer, string, x, y, size, rotate=False, halign=db.HAlign.HAlignLeft):
    for shift in (0.0, 0.8 * pixel):
        text = db.DText(string, db.DTrans(1 if rotate else 0, False, x + shift, y))
        text.size = size
        text.font = 2
        text.halign = halign
        text.valign = db.VAlign.VAlignCenter
        shapes(layer).insert(text)


# Outlines
shapes("die").insert(die)
shapes("core").insert(core_box)

# Density tiles
macro_region = db.Region([box.to_itype(layout.dbu) for _, _, box in macros])
for index in range(len(DENSITY_STEPS)):
    region = db.Region()
    for row, column in zip(*numpy.nonzero(step == index)):
        left = core_box.left + column * tile_width
        bottom = core_box.bottom + row * tile_height
        region.insert(db.DBox(left, bottom, left + tile_width, bottom + tile_height).to_itype(layout.dbu))
    shapes(f"density{index}").insert(region.merged() - macro_region)

# Regions
for name, boxes in regions:
    for box in boxes:
        shapes("region").insert(box)
    outline = db.DBox()
    for box in boxes:
        outline += box
    label("region_text", name, outline.center().x, outline.top + 0.9 * LABEL_SIZE * pixel, LABEL_SIZE * pixel,
          halign=db.HAlign.HAlignCenter)

# Macros, labelled along their long side
for name, master, box in macros:
    shapes("macro").insert(box)
    levels = re.split(r"[./]", name)
    short = ".".join(levels[-3:-1]) if len(levels) >= 3 else name
    rotate = box.height() > box.width()

    # Glyphs of the font are about 0.85 of the text size wide
    along, across = (box.height(), box.width()) if rotate else (box.width(), box.height())
    size = min(LABEL_SIZE * pixel, 0.9 * along / (0.85 * max(len(short), len(master))), 0.3 * across)
    offset = 0.85 * size
    center = box.center()
    for string, shift, scale in ((short, offset, 1.0), (master, -offset, 0.8)):
        x, y = (center.x - shift, center.y) if rotate else (center.x, center.y + shift)
        label("macro_text", string, x, y, scale * size, rotate, db.HAlign.HAlignCenter)

# Spare clusters, a square at the middle of each
for box in spare_clusters.values():
    center = box.center()
    half = SPARE_SIZE / 2
    shapes("spare").insert(db.DBox(center.x - half, center.y - half, center.x + half, center.y + half))

# Pins, drawn outward from the die edge they sit on
pin_counts = [0] * len(PIN_GROUPS)
for name, box in pins:
    group = next(index for index, (_, pattern, _) in enumerate(PIN_GROUPS) if re.search(pattern, name))
    pin_counts[group] += 1
    center = box.center()
    length = PIN_LENGTH * pixel
    half = max(box.width(), box.height(), PIN_WIDTH * pixel) / 2
    distances = [
        (box.left - die_box.left,     db.DBox(die_box.left - length, center.y - half, box.right, center.y + half)),
        (die_box.right - box.right,   db.DBox(box.left, center.y - half, die_box.right + length, center.y + half)),
        (box.bottom - die_box.bottom, db.DBox(center.x - half, die_box.bottom - length, center.x + half, box.top)),
        (die_box.top - box.top,       db.DBox(center.x - half, box.bottom, center.x + half, die_box.top + length)),
    ]
    distance, mark = min(distances, key=lambda entry: entry[0])
    if distance > length:
        mark = db.DBox(center.x - half, center.y - half, center.x + half, center.y + half)
    shapes(f"pin{group}").insert(mark)

# ----------------------------------------------------------------------------
# Title and legend
# ----------------------------------------------------------------------------

# Title
left = die_box.left - (PIN_LENGTH + MARGIN) * pixel
right = die_box.right + (PIN_LENGTH + MARGIN) * pixel
title_y = die_box.top + (PIN_LENGTH + 20 + TITLE_SIZE / 2) * pixel
folder = os.path.basename(os.path.dirname(os.path.abspath(args.def_file)))
label("text", f"{design}   floorplan and standard-cell density   {folder}/{os.path.basename(args.def_file)}",
      die_box.left, title_y, TITLE_SIZE * pixel)

# Legend
bounds = [bound for bound, _ in DENSITY_STEPS]
ranges = [f"{lower:.0%} to {upper:.0%}" if upper < math.inf else f"over {lower:.0%}"
          for lower, upper in zip([0.0] + bounds, bounds)]
legend = [
    # width  heading, then swatch layer and text per row
    (0.27,   f"Cell density, {tile_width:.1f} um tiles",
             [(f"density{index}", string) for index, string in enumerate(ranges)]
             + [("blank", "no cells, or under a macro")]),
    (0.22,   "Floorplan",
             [("macro", f"macro ({len(macros)})"),
              ("region", f"placement region ({len(regions)})" if args.regions else "placement region (not read)"),
              ("spare", f"spare cluster ({len(spare_clusters)})"),
              ("core", "core (rows)"),
              ("die", "die")]),
    (0.24,   f"Pins ({len(pins)}, power left out)",
             [(f"pin{index}", f"{name} ({pin_counts[index]})") for index, (name, _, _) in enumerate(PIN_GROUPS)]),
    (0.27,   "Summary",
             [(None, f"die {die_box.width():.2f} x {die_box.height():.2f} um"),
              (None, f"core {core_box.width():.2f} x {core_box.height():.2f} um"),
              (None, f"{len(macros)} macros, {len(cells)} standard cells"),
              (None, f"standard cells {total_cell_area:,.0f} um2"),
              (None, "filler, decap and tap cells left out")]),
]
legend_top = die_box.bottom - (PIN_LENGTH + 36) * pixel
x = left + MARGIN * pixel
for width, heading, entries in legend:
    label("text", heading, x, legend_top, TEXT_SIZE * 1.1 * pixel)
    for row, (layer, string) in enumerate(entries, 1):
        y = legend_top - row * ROW_PITCH * pixel
        if layer:
            swatch = db.DBox(x, y - SWATCH_HEIGHT / 2 * pixel, x + SWATCH_WIDTH * pixel, y + SWATCH_HEIGHT / 2 * pixel)
            shapes("swatch_frame").insert(swatch)
            if layer != "blank":
                shapes(layer).insert(swatch)
        label("text", string, x + ((SWATCH_WIDTH + 10) * pixel if layer else 0), y, TEXT_SIZE * pixel)
    x += width * (right - left - 2 * MARGIN * pixel)
legend_bottom = legend_top - (max(len(entries) for _, _, entries in legend) + 0.5) * ROW_PITCH * pixel

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")

# The view takes ownership of the layout: use the layout only through the
# view from here on, since it is destroyed with it.
cellview = view.show_layout(layout, False)
view.clear_layers()
hatch = view.add_stipple("sparse hatch", "\n".join("." * (15 - row) + "*" + "." * row for row in range(16)))

# Layer styles, bottom to top
styles = [
    # layer                fill             frame            dither  width
    ("core",               CORE_COLOUR,     CORE_COLOUR,     1,      1),
]
styles += [(f"density{index}", colour, colour, 0, 0) for index, (_, colour) in enumerate(DENSITY_STEPS)]
styles += [
    ("swatch_frame",       0x404040,        0x404040,        1,      1),
    ("macro",              MACRO_FILL,      MACRO_FRAME,     0,      2),
    ("region",             REGION_COLOUR,   REGION_COLOUR,   hatch,  3),
    ("spare",              SPARE_COLOUR,    0xffffff,        0,      1),
    ("die",                DIE_COLOUR,      DIE_COLOUR,      1,      2),
]
styles += [(f"pin{index}", colour, colour, 0, 0) for index, (_, _, colour) in reversed(list(enumerate(PIN_GROUPS)))]
styles += [
    ("macro_text",         MACRO_TEXT,      MACRO_TEXT,      0,      0),
    ("region_text",        REGION_COLOUR,   REGION_COLOUR,   0,      0),
    ("text",               TEXT_COLOUR,     TEXT_COLOUR,     0,      0),
]

# Text layers have a frame width of 0, which leaves out the dot that the
# view draws at each text's origin.
for name, fill, frame, dither, width in styles:
    if name not in layers:
        continue
    node = lay.LayerProperties()
    node.source_cellview = cellview
    node.source_layer_index = layers[name]
    node.name = name
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = dither
    node.width = width
    view.insert_layer(view.end_layers(), node)
view.max_hier()

# Image
frame = db.DBox(left, legend_bottom - MARGIN * pixel, right, title_y + (TITLE_SIZE / 2 + MARGIN) * pixel)
height = round(IMAGE_WIDTH * frame.height() / frame.width())
partial = args.out + ".partial.png"
view.save_image_with_options(partial, IMAGE_WIDTH, height, 0, 1, 0, frame, False)
os.replace(partial, args.out)
print(f"wrote {args.out}: {IMAGE_WIDTH} x {height} px, {len(macros)} macros, {len(regions)} regions, "
      f"{len(cells)} cells, {len(pins)} pins")
