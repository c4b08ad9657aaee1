#!/usr/bin/env python3
# Wide TopMetal2 line spacing (TM2.bR)
#
# Usage: $PYTHON_EXE scripts/check_tm2_spacing.py [GDS [TOP_CELL]]

import os
import sys
import xml.etree.ElementTree as ElementTree

WIDE_UM = 5.0
SPACE_UM = 5.0
PARALLEL_RUN_UM = 50.0
LAYER = "TopMetal2.drawing"
INDUCTOR = "IND.drawing"
MARKERS_SHOWN = 10


def fail(message):
    print(f"tm2: FAIL {message}", flush=True)
    sys.exit(1)


try:
    import klayout.db as db
except ImportError as error:
    fail(f"no klayout module in {sys.executable} ({error}); run with $PYTHON_EXE")

gds = sys.argv[1] if len(sys.argv) > 1 else "build/tsc_top/6_final.gds"
top_name = sys.argv[2] if len(sys.argv) > 2 else None

# Find the layers in the kit's layer properties
properties = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
try:
    entries = ElementTree.parse(properties).getroot().iter("properties")
except (OSError, ElementTree.ParseError) as error:
    fail(f"cannot read {properties} ({error})")
sources = {entry.findtext("name"): entry.findtext("source") for entry in entries}
numbers = {}
for name in (LAYER, INDUCTOR):
    source = sources.get(name)
    if not source or "/" not in source:
        fail(f"no layer {name} in {properties}")
    layer, datatype = source.split("@")[0].split("/")
    numbers[name] = (int(layer), int(datatype))
    print(f"tm2: {name} is {layer}/{datatype} in {properties}", flush=True)

# Read the layout
if not os.path.isfile(gds):
    fail(f"missing {gds}")
layout = db.Layout()
try:
    layout.read(gds)
except RuntimeError as error:
    fail(f"cannot read {gds} ({error})")
if top_name:
    top = layout.cell(top_name)
    if top is None:
        fail(f"no cell {top_name} in {gds}")
else:
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{gds} has {len(tops)} top cells; name one")
    top = tops[0]
dbu = layout.dbu
print(f"tm2: {gds}, top cell {top.name}, database unit {dbu * 1000:g} nm", flush=True)


def region(name):
    index = layout.find_layer(*numbers[name])
    if index is None:
        return db.Region()
    return db.Region(top.begin_shapes_rec(index)).merged()


def um(value):
    return value * dbu


metal = region(LAYER)
inductor = region(INDUCTOR)
if metal.is_empty():
    fail(f"no {LAYER} shapes in {top.name}")

# Keep the parts of lines wider than the limit, as the kit's deck does, then measure from them
half_width = int(round(WIDE_UM / 2 / dbu))
wide = (metal - inductor).sized(-half_width).sized(half_width) & metal
wide_lines = wide.merged().count()
print(f"tm2: {metal.count()} {LAYER} polygons, {wide_lines} parts wider than {WIDE_UM:g} um", flush=True)
if not inductor.is_empty():
    print(f"tm2: note: {inductor.count()} inductor regions left out, as in the kit's deck", flush=True)

markers = metal.separation_check(
    wide, int(round(SPACE_UM / dbu)), False, db.Metrics.Euclidian, None, int(round(PARALLEL_RUN_UM / dbu)) + 1, None
)
print(f"tm2: {markers.count()} places where a line runs within {SPACE_UM:g} um of a wide line "
      f"for over {PARALLEL_RUN_UM:g} um", flush=True)
for pair in list(markers.each())[:MARKERS_SHOWN]:
    box = pair.bbox()
    print(f"tm2:   space {um(pair.distance()):.3f} um, run {um(max(pair.first.length(), pair.second.length())):.1f} um, "
          f"at ({um(box.left):.2f}, {um(box.bottom):.2f}) to ({um(box.right):.2f}, {um(box.top):.2f})", flush=True)

if markers.count() > 0:
    fail(f"{markers.count()} TM2.bR spacing markers in {gds}")
print(f"tm2: PASS {gds}", flush=True)
