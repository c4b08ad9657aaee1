#!/usr/bin/env python3
"""Picture of the changed top with the cells of the change marked."""

import argparse
import os

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("definition")
parser.add_argument("cells", help="eco_cells.txt of the change stage")
parser.add_argument("image")
parser.add_argument("--zoom", help="second picture, of the region around the added cells")
parser.add_argument("lefs", nargs="+")
arguments = parser.parse_args()

# Read the routed DEF with the cell and macro abstracts
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.path.abspath(lef) for lef in arguments.lefs]
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.macro_resolution_mode = 1
config.produce_via_geometry = False
config.produce_routing = True
config.produce_special_routing = True
view = lay.LayoutView()
view.load_layout(arguments.definition, options, True)
cellview = view.active_cellview()
layout = cellview.layout()
top = cellview.cell

# Mark each added cell with a square, large enough to show at the picture's scale
points = []
for line in open(arguments.cells):
    fields = line.split()
    if fields and fields[0] == "added":
        points.append((float(fields[3]), float(fields[4])))
marker = layout.layer(db.LayerInfo(1000, 0, "ECO"))
for x, y in points:
    top.shapes(marker).insert(db.DBox(x - 6, y - 6, x + 6, y + 6))
print(f"marked {len(points)} added cells")

# Show the cell outlines, the SRAMs' Metal4, the upper grid and the markers, without text
shown = {"OUTLINE", "Metal4", "Metal4.PIN", "Metal5", "TopMetal1", "TopMetal1.PIN", "TopMetal2", "TopMetal2.PIN"}
view.add_missing_layers()
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current().dup()
    name = properties.source.split()[0]
    properties.visible = name in shown or name.startswith("ECO")
    if name == "OUTLINE":
        properties.fill_color = 0x606060
        properties.frame_color = 0x606060
        properties.dither_pattern = 1
    if name.startswith("ECO"):
        properties.fill_color = 0xE00000
        properties.frame_color = 0xE00000
        properties.dither_pattern = 0
        properties.width = 2
    view.set_layer_properties(layer, properties)
    layer.next()
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("grid-visible", "false")
view.set_config("background-color", "#ffffff")
view.max_hier()

# Save the whole level about 800 px wide, then the region of the change
view.zoom_fit()
outline = top.dbbox()
width = 800
height = int(width * outline.height() / outline.width())
view.save_image(arguments.image, width, height)
print(f"wrote {arguments.image} ({width} x {height})")
if arguments.zoom and points:
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    box = db.DBox(min(xs) - 60, min(ys) - 40, max(xs) + 60, max(ys) + 40)
    view.zoom_box(box)
    height = int(width * box.height() / box.width())
    view.save_image(arguments.zoom, width, height)
    print(f"wrote {arguments.zoom} ({width} x {height})")
