#!/usr/bin/env python3
"""Render a placed or routed layout as a small PNG."""

import argparse
import fnmatch
import os
import subprocess

import klayout.db as db
import klayout.lay as lay
import numpy

EXPORT_SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "export_def.tcl")
FILL_PREFIX = "sg13g2_fill"
SRAM_PREFIX = "RM_IHPSG13_"
STRAP_LAYERS = ["TopMetal1", "TopMetal2"]
WIDTH = 1200
HEIGHT = 800
BINS = 150
DENSITY_STEPS = [0.0001, 0.25, 0.5, 0.75]
DENSITY_COLOURS = [0xD6E6F5, 0x8DBCE0, 0x3F86C4, 0x0B3C78]

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("layout", help="placed or routed database (.odb) or DEF")
parser.add_argument("png")
parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then cell LEFs")
parser.add_argument("--work", default="build/picture", help="folder for the DEF written from a database")
parser.add_argument("--mark", action="append", default=[],
                    help="instances to mark, as a name pattern (fnmatch), given once for each")
args = parser.parse_args()

# DEF from the database
def_path = args.layout
if args.layout.endswith(".odb"):
    os.makedirs(args.work, exist_ok=True)
    def_path = os.path.join(args.work, os.path.basename(args.layout)[:-4] + ".def")
    with open(def_path[:-4] + "_export.log", "w") as log:
        subprocess.run(["openroad", "-no_init", "-exit", EXPORT_SCRIPT], check=True, stdout=log,
                       stderr=subprocess.STDOUT, env=dict(os.environ, DB=args.layout, DEF=def_path))

# Read with the LEF views
lefdef = db.LEFDEFReaderConfiguration()
lefdef.lef_files = [os.path.abspath(path) for path in args.lef]
lefdef.read_lef_with_def = False
lefdef.produce_cell_outlines = True
lefdef.macro_resolution_mode = 1
lefdef.produce_inst_names = True
options = db.LoadLayoutOptions()
options.lefdef_config = lefdef
layout = db.Layout()
layout.read(def_path, options)
top = layout.top_cell()
layers = {layout.get_info(index).name: index for index in layout.layer_indexes()}
outline = layers["OUTLINE"]

# Flat picture layers
picture = db.Layout()
picture.dbu = layout.dbu
canvas = picture.create_cell("picture")
die, srams, straps, pins, marks = (picture.layer(number, 0) for number in range(1, 6))
die_box = top.bbox_per_layer(outline)
canvas.shapes(die).insert(die_box)

# SRAMs and standard cells
cells = db.Region()
marked = []
for instance in top.each_inst():
    box = instance.cell.bbox_per_layer(outline)
    if box.empty():
        continue
    box = box.transformed(instance.cplx_trans)
    name = instance.property(1) or ""
    if any(fnmatch.fnmatchcase(name, pattern) for pattern in args.mark):
        marked.append(box.center())
    if instance.cell.name.startswith(SRAM_PREFIX):
        canvas.shapes(srams).insert(box)
    elif not instance.cell.name.startswith(FILL_PREFIX):
        cells.insert(box)

# Standard cells as a density map, each bin a few pixels wide and shaded by the share of
# its area taken by cells
bin_size = die_box.width() // BINS
columns = -(-die_box.width() // bin_size)
rows = -(-die_box.height() // bin_size)
density = numpy.array(cells.rasterize(die_box.p1, db.Vector(bin_size, bin_size), columns, rows))
levels = numpy.digitize(density / (bin_size * bin_size), DENSITY_STEPS)
level_layers = [picture.layer(10 + level, 0) for level in range(len(DENSITY_STEPS))]
for level, index in enumerate(level_layers, 1):
    region = db.Region()
    for row, column in zip(*numpy.nonzero(levels == level)):
        left = die_box.left + int(column) * bin_size
        bottom = die_box.bottom + int(row) * bin_size
        region.insert(db.Box(left, bottom, left + bin_size, bottom + bin_size))
    canvas.shapes(index).insert(region.merged())

# Power straps
for name in STRAP_LAYERS:
    if name in layers:
        canvas.shapes(straps).insert(top.shapes(layers[name]))

# Pins are a fraction of a pixel, so each is drawn as a square a few pixels wide. The
# supply pins run the whole length of their straps, and only their ends at the die edge are
# marked.
marker = die_box.width() // 160
edge = db.Region(die_box) - db.Region(die_box.enlarged(-marker, -marker))
for name, index in layers.items():
    if name.endswith(".PIN"):
        for polygon in (db.Region(top.shapes(index)) & edge).each():
            canvas.shapes(pins).insert(db.Box(marker, marker).moved(db.Vector(polygon.bbox().center())))

# Marked instances, each a ring a few pixels wide
if args.mark and not marked:
    raise SystemExit(f"no instance matches {', '.join(args.mark)}")
for centre in marked:
    ring = db.Region(db.Box(4 * marker, 4 * marker).moved(db.Vector(centre)))
    canvas.shapes(marks).insert(ring - ring.sized(-marker))

# View and colours, drawn in list order with the last on top
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(picture, False)
view.max_hier()
view.clear_layers()
styles = [(index, colour, colour, 0, 0) for index, colour in zip(level_layers, DENSITY_COLOURS)]
styles += [(srams, 0xC9B6E4, 0x4B2A7B, 0, 2), (straps, 0xD98C00, 0xD98C00, 2, 0),
           (die, 0xFFFFFF, 0x000000, 1, 2), (pins, 0xD62728, 0x8B0000, 0, 1),
           (marks, 0x2CA02C, 0x145214, 0, 1)]
for index, fill, frame, pattern, width in styles:
    node = lay.LayerPropertiesNode()
    node.source = "%d/0@1" % picture.get_info(index).layer
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = pattern
    node.width = width
    view.insert_layer(view.end_layers(), node)

# Die with a narrow margin
margin = die_box.width() // 60
target = die_box.enlarged(margin, margin).to_dtype(picture.dbu)
os.makedirs(os.path.dirname(os.path.abspath(args.png)), exist_ok=True)
view.save_image_with_options(args.png, WIDTH, HEIGHT, 0, 3, 0, target, False)
