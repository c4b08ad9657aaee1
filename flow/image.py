#!/usr/bin/env python3
"""Picture of a placed level."""

import os
import sys

import klayout.db as db
import klayout.lay as lay

definition, image, *lefs = sys.argv[1:]

# Read the placed DEF with the cell and macro abstracts
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.path.abspath(lef) for lef in lefs]
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.macro_resolution_mode = 1
config.produce_via_geometry = False
config.produce_routing = True
config.produce_special_routing = True
view = lay.LayoutView()
view.load_layout(definition, options, True)

# Show the cell outlines, the SRAMs' Metal4 and the upper grid, without text
shown = {"OUTLINE", "Metal4", "Metal4.PIN", "Metal5", "TopMetal1", "TopMetal1.PIN", "TopMetal2", "TopMetal2.PIN"}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current().dup()
    name = properties.source.split()[0]
    properties.visible = name in shown
    if name == "OUTLINE":
        properties.fill_color = 0x606060
        properties.frame_color = 0x606060
        properties.dither_pattern = 1
    view.set_layer_properties(layer, properties)
    layer.next()
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("grid-visible", "false")
view.set_config("text-lazy-rendering", "false")
view.set_config("default-text-size", "0")
view.set_config("show-properties", "false")
view.set_config("background-color", "#ffffff")
view.max_hier()
view.zoom_fit()

# Save about 800 px wide, in the outline's proportions
outline = view.active_cellview().cell.dbbox()
width = 800
height = int(width * outline.height() / outline.width())
view.save_image(image, width, height)
print(f"wrote {image} ({width} x {height})")
