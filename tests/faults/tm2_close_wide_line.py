#!/usr/bin/env python3
# Deliberate test bug: a TopMetal2 line 3 um from a 10 um wide line over 100 um
#
# Usage: $PYTHON_EXE tests/faults/tm2_close_wide_line.py OUT [--from GDS] [--clean]
# With --from, OUT is a copy of GDS with the pair added beside the layout. Without it, OUT is a small
# layout of lines that keep the rule, plus the failing pair unless --clean is given.

import argparse
import os
import xml.etree.ElementTree as ElementTree

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("out")
parser.add_argument("--from", dest="source")
parser.add_argument("--clean", action="store_true")
args = parser.parse_args()

# Take TopMetal2 from the kit's layer properties
properties = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
source = next(entry.findtext("source") for entry in ElementTree.parse(properties).getroot().iter("properties")
              if entry.findtext("name") == "TopMetal2.drawing")
layer_number, datatype = (int(part) for part in source.split("@")[0].split("/"))

if args.source:
    layout = db.Layout()
    layout.read(args.source)
    top = layout.top_cells()[0]
else:
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("tm2_pairs")
layer = layout.layer(layer_number, datatype)
shapes = top.shapes(layer)


def line(x, y, width, length):
    shapes.insert(db.DBox(x, y, x + width, y + length))


# Lines that keep the rule: wide line with a neighbour 6 um away over 200 um, a neighbour 3 um away over only
# 40 um, and two 4 um lines 2.5 um apart, neither of them wide
if not args.source:
    line(0, 0, 10, 200)
    line(16, 0, 2, 200)
    line(40, 0, 10, 200)
    line(53, 80, 2, 40)
    line(80, 0, 4, 200)
    line(86.5, 0, 4, 200)

# The failing pair, left of everything else
if not args.clean:
    box = top.dbbox()
    x = (box.left if not box.empty() else 0) - 200
    y = box.bottom if not box.empty() else 0
    line(x, y, 10, 100)
    line(x + 13, y, 2, 100)
    print(f"added a 2 um line 3 um from a 10 um line over 100 um at ({x:.1f}, {y:.1f}) in {top.name}")

os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
layout.write(args.out)
print(f"wrote {args.out}")
