#!/usr/bin/env python3
"""GDS of a routed level."""

import argparse
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="definition", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--map", required=True, help="the platform's DEF to GDS layer map")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells, SRAMs and partitions")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

# Read the DEF with absolute LEF paths, so that vias resolve from any folder
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.path.abspath(path) for path in arguments.lef]
config.read_lef_with_def = False
config.map_file = os.path.abspath(arguments.map)
config.dbu = 0.001
config.produce_via_geometry = True
config.produce_routing = True
config.produce_special_routing = True
config.produce_pins = True
config.produce_lef_pins = True
config.produce_labels = True
config.produce_fills = True
config.produce_obstructions = False
config.produce_blockages = False
config.produce_cell_outlines = False
config.produce_placement_blockages = False
config.produce_regions = False
config.macro_resolution_mode = 2
print(f"reading {arguments.definition}")
layout = db.Layout()
layout.read(arguments.definition, options)
top = layout.cell(arguments.top)
if top is None:
    sys.exit(f"ERROR: no cell {arguments.top} in {arguments.definition}")

# Count the via cells and the top cell's wire shapes before the merge
via_cells = [cell for cell in layout.each_cell() if cell.name.startswith("VIA")]
via_instances = sum(1 for instance in top.each_inst() if instance.cell.name.startswith("VIA"))
print(f"DEF: {len(via_cells)} via masters, {via_instances} via instances in {arguments.top}")

# Replace the abstracts of cells, SRAMs and partitions by their layouts
abstracts = [cell for cell in layout.each_cell() if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA")]
abstract_names = {cell.name for cell in abstracts}
for cell in abstracts:
    cell.clear()
for path in arguments.gds:
    print(f"merging {path}")
    layout.read(path)

# Copy the top cell's tree alone into the output
output = db.Layout()
output.dbu = layout.dbu
output_top = output.create_cell(arguments.top)
output_top.copy_tree(top)

# Every cell that the DEF places must have found its layout. Some of the SRAM's own
# subcells are empty in the kit's GDS, so only the placed cells are checked
errors = 0
for cell in output.each_cell():
    if cell.is_empty() and cell.name in abstract_names:
        print(f"ERROR: cell {cell.name} has no layout")
        errors += 1
    if cell.cell_index() != output_top.cell_index() and cell.parent_cells() == 0:
        print(f"ERROR: orphan cell {cell.name}")
        errors += 1

# Stop if signal vias were lost, as when the LEF paths did not resolve
kept_vias = sum(1 for instance in output_top.each_inst() if instance.cell.name.startswith("VIA"))
print(f"GDS: {kept_vias} via instances in {arguments.top}, {output.cells()} cells")
if via_instances == 0 or kept_vias != via_instances:
    print(f"ERROR: {via_instances} via instances in the DEF, {kept_vias} in the GDS")
    errors += 1

if errors:
    sys.exit(f"ERROR: {errors} faults, no GDS written")
output.write(arguments.out)
print(f"wrote {arguments.out}")
