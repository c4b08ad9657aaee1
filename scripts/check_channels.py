# Partition channels, orientation and utilization
#
# Run inside OpenROAD: openroad -python -exit scripts/check_channels.py [--top TOP_DB] [--rx RX_DB]
# Without them the newest placed database of each level is taken.

import argparse
import glob
import os
import sys

import odb

PARTITION = "tsc_rx"
INSTANCES = ("u_rx0", "u_rx1", "u_rx2", "u_rx3")
CHANNEL_MAX_UM = 40.0
ORIENTATION = "R0"
UTILIZATION_PCT = 53.0
UTILIZATION_TOLERANCE_PCT = 1.0

failures = []


def report(name, passed, detail):
    print(f"channels: {'PASS' if passed else 'FAIL'} {name}: {detail}", flush=True)
    if not passed:
        failures.append(name)


def placed_db(level):
    for stage in ("3_2_detail_place.odb", "3_1_global_place.odb"):
        path = os.path.join("build", level, stage)
        if os.path.isfile(path):
            return path
    found = sorted(glob.glob(os.path.join("build", level, "*place*.odb")), key=os.path.getmtime)
    return found[-1] if found else None


def open_block(level, path):
    if not path or not os.path.isfile(path):
        report(f"{level} database", False, f"no placed database ({path or 'build/' + level + '/*place*.odb'})")
        return None
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None or db.getChip() is None:
        report(f"{level} database", False, f"cannot read {path}")
        return None
    print(f"channels: {level} from {path}", flush=True)
    return db.getChip().getBlock()


parser = argparse.ArgumentParser()
parser.add_argument("--top", help="placed database of tsc_top")
parser.add_argument("--rx", help="placed database of tsc_rx")
args = parser.parse_args()
top_path = args.top or placed_db("tsc_top")
rx_path = args.rx or placed_db(PARTITION)

# Channels and orientation of the partitions in the top
top = open_block("tsc_top", top_path)
if top:
    units = top.getDbUnitsPerMicron()
    partitions = [inst for inst in top.getInsts() if inst.getMaster().getName() == PARTITION]
    names = sorted(inst.getName() for inst in partitions)
    report("partition count", names == sorted(INSTANCES), f"{len(partitions)} instances of {PARTITION}: {', '.join(names)}")
    for inst in sorted(partitions, key=lambda inst: inst.getName()):
        box = inst.getBBox()
        placed = inst.getPlacementStatus() in ("PLACED", "FIRM", "LOCKED", "COVER")
        print(f"channels: {inst.getName()} at ({box.xMin() / units:.2f}, {box.yMin() / units:.2f}) to "
              f"({box.xMax() / units:.2f}, {box.yMax() / units:.2f}), {inst.getOrient()}, {inst.getPlacementStatus()}",
              flush=True)
        report(f"{inst.getName()} orientation", placed and inst.getOrient() == ORIENTATION,
               f"{inst.getOrient()}, {inst.getPlacementStatus()} (must be {ORIENTATION}, placed)")

    # Measure each gap between neighbours that face each other across a vertical channel
    row = sorted(partitions, key=lambda inst: inst.getBBox().xMin())
    bottoms = sorted({inst.getBBox().yMin() / units for inst in row})
    if row:
        report("row", len(bottoms) == 1, "bottom edges at " + ", ".join(f"{y:.2f}" for y in bottoms) + " um")
    for west, east in zip(row, row[1:]):
        a, b = west.getBBox(), east.getBBox()
        facing = min(a.yMax(), b.yMax()) - max(a.yMin(), b.yMin())
        width = (b.xMin() - a.xMax()) / units
        name = f"channel {west.getName()}-{east.getName()}"
        if facing <= 0:
            report(name, False, f"the two do not face each other (vertical overlap {facing / units:.2f} um)")
            continue
        report(name, 0.0 < width <= CHANNEL_MAX_UM,
               f"{width:.2f} um wide over {facing / units:.2f} um (at most {CHANNEL_MAX_UM:g} um, no overlap)")

# Utilization of the partition as sign-off counts it: cells with signal pins, taps and macros over the core
rx = open_block(PARTITION, rx_path)
if rx:
    units = rx.getDbUnitsPerMicron()
    areas = {"cells": 0.0, "taps": 0.0, "macros": 0.0}
    counts = dict.fromkeys(areas, 0)
    for inst in rx.getInsts():
        master = inst.getMaster()
        box = inst.getBBox()
        area = (box.xMax() - box.xMin()) * (box.yMax() - box.yMin()) / units**2
        signals = any(term.getSigType() not in ("POWER", "GROUND") for term in master.getMTerms())
        kind = master.getType()
        if master.isBlock():
            group = "macros"
        elif kind.startswith("CORE") and "WELLTAP" in kind and not signals:
            group = "taps"
        elif kind.startswith("CORE") and signals:
            group = "cells"
        else:
            continue
        areas[group] += area
        counts[group] += 1
    core = rx.getCoreArea()
    core_area = (core.xMax() - core.xMin()) * (core.yMax() - core.yMin()) / units**2
    if core_area <= 0:
        report("utilization", False, "the core has no area")
    else:
        utilization = 100.0 * sum(areas.values()) / core_area
        print(f"channels: {PARTITION} core {core_area:.0f} um2, " +
              ", ".join(f"{counts[group]} {group} {areas[group]:.0f} um2" for group in areas), flush=True)
        report("utilization", abs(utilization - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE_PCT,
               f"{utilization:.2f}% (target {UTILIZATION_PCT:g}% +- {UTILIZATION_TOLERANCE_PCT:g})")

if failures:
    print(f"channels: FAIL, {len(failures)} misses: {', '.join(failures)}", flush=True)
    sys.exit(1)
print("channels: PASS", flush=True)
