#!/usr/bin/env python3
"""Cell count of a synthesized netlist."""

import argparse
import re
from collections import defaultdict

parser = argparse.ArgumentParser()
parser.add_argument("--label", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--report", required=True)
args = parser.parse_args()

# Read cell sizes from the LEF files
sizes = {}
for lef in args.lef:
    macro = None
    for line in open(lef):
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif macro and words[:1] == ["SIZE"]:
            sizes[macro] = float(words[1]) * float(words[3])
            macro = None

# Count instances by kind, leaving out the buffers that ABC adds and the placer removes
instance = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+|tsc_rx)\s+(?:#\(.*\)\s*)?\\?\S+\s*\(")
counts = defaultdict(int)
areas = defaultdict(float)
for line in open(args.netlist):
    match = instance.match(line)
    if not match:
        continue
    cell = match.group(1)
    if cell == "tsc_rx":
        kind = "partitions"
    elif cell.startswith("RM_"):
        kind = "sram"
    elif "df" in cell:
        kind = "flops"
    elif "lgcp" in cell:
        kind = "clock_gates"
    elif cell.startswith("sg13g2_buf_"):
        kind = "buffers"
    elif cell.startswith(("sg13g2_tie", "sg13g2_fill", "sg13g2_decap")):
        kind = "ties"
    else:
        kind = "logic"
    counts[kind] += 1
    areas[kind] += sizes.get(cell, 0.0)

cells = sum(counts[kind] for kind in ("flops", "clock_gates", "logic"))
area = sum(areas[kind] for kind in ("flops", "clock_gates", "logic"))
with open(args.report, "w") as report:
    report.write(f"{args.label}\n")
    report.write(f"cells without buffers and ties  {cells:7d}  {area:10.0f} um2\n")
    for kind in ("flops", "clock_gates", "logic", "buffers", "ties", "sram", "partitions"):
        report.write(f"  {kind:29s} {counts[kind]:7d}  {areas[kind]:10.0f} um2\n")
print(open(args.report).read(), end="")
