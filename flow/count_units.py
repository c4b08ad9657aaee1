#!/usr/bin/env python3
"""Cell count by unit of a hierarchical netlist."""

import argparse
import re
from collections import defaultdict

parser = argparse.ArgumentParser()
parser.add_argument("--label", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--report", required=True)
parser.add_argument("--reference", help="flat count report of the same level, for the total")
parser.add_argument("--registers", type=int, default=0, help="list register groups of at least this many flops")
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

# Read the modules and the instances inside each
print(f"count_units: reading {args.netlist}")
module_line = re.compile(r"^module\s+(\\\S+|\w+)\s*\(")
instance_line = re.compile(r"^  (\\\S+|[A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\($")
keywords = {"wire", "input", "output", "inout", "assign", "reg"}
modules = defaultdict(list)
module = None
for line in open(args.netlist):
    match = module_line.match(line)
    if match:
        module = match.group(1).lstrip("\\")
        continue
    if line.startswith("endmodule"):
        module = None
        continue
    match = instance_line.match(line)
    if module and match and match.group(1) not in keywords:
        modules[module].append((match.group(1).lstrip("\\"), match.group(2).lstrip("\\")))
if args.top not in modules:
    raise SystemExit(f"count_units: top module {args.top} not found in {args.netlist}")


def kind_of(cell):
    if cell.startswith("RM_"):
        return "sram"
    if "df" in cell:
        return "flops"
    if "lgcp" in cell:
        return "clock_gates"
    if cell.startswith("sg13g2_buf_"):
        return "buffers"
    if cell.startswith(("sg13g2_tie", "sg13g2_fill", "sg13g2_decap")):
        return "ties"
    return "logic"


def register_of(instance):
    name = re.sub(r"\$_.*$", "", instance)
    return re.sub(r"\[\d+\]", "[*]", name)


# Add up the cells of a list of instances, going down through their modules
def collect(instances, totals, registers, prefix=""):
    for cell, instance in instances:
        if cell in modules:
            collect(modules[cell], totals, registers, prefix + instance + ".")
            continue
        if not cell.startswith(("sg13g2_", "RM_")):
            totals["black_boxes"] += 1
            continue
        kind = kind_of(cell)
        totals[kind] += 1
        totals[kind + "_area"] += sizes.get(cell, 0.0)
        if kind == "flops":
            registers[prefix + register_of(instance)] += 1


# Group the top's instances by their module, with the top's own cells in a row of their own
groups = defaultdict(list)
own = []
for cell, instance in modules[args.top]:
    if cell in modules:
        groups[cell.split("$")[0]].append((cell, instance))
    else:
        own.append((cell, instance))
rows = {}
for unit, members in sorted(groups.items()):
    totals = defaultdict(float)
    registers = defaultdict(int)
    collect(members, totals, registers)
    rows[unit] = (len(members), totals, registers)
totals = defaultdict(float)
registers = defaultdict(int)
collect(own, totals, registers)
rows[f"{args.top} (own cells)"] = (1, totals, registers)

# Write the table
lines = [args.label, ""]
header = f"{'unit':32s} {'inst':>4s} {'cells':>7s} {'flops':>6s} {'gates':>5s} {'logic':>7s} {'area um2':>10s} {'buffers':>7s}"
lines += [header, "-" * len(header)]
total = defaultdict(float)
for unit, (count, totals, registers) in rows.items():
    cells = totals["flops"] + totals["clock_gates"] + totals["logic"]
    area = totals["flops_area"] + totals["clock_gates_area"] + totals["logic_area"]
    lines.append(f"{unit:32s} {count:4d} {cells:7.0f} {totals['flops']:6.0f} {totals['clock_gates']:5.0f} "
                 f"{totals['logic']:7.0f} {area:10.0f} {totals['buffers']:7.0f}")
    for key, value in totals.items():
        total[key] += value
cells = total["flops"] + total["clock_gates"] + total["logic"]
area = total["flops_area"] + total["clock_gates_area"] + total["logic_area"]
lines.append("-" * len(header))
lines.append(f"{'total':32s} {'':4s} {cells:7.0f} {total['flops']:6.0f} {total['clock_gates']:5.0f} "
             f"{total['logic']:7.0f} {area:10.0f} {total['buffers']:7.0f}")
lines.append("")
lines.append(f"cells are without buffers and ties; {total['ties']:.0f} ties, {total['sram']:.0f} SRAMs "
             f"and {total['black_boxes']:.0f} black boxes are left out")

# Compare the total with the flat count of the same level
if args.reference:
    reference = None
    for line in open(args.reference):
        match = re.match(r"cells without buffers and ties\s+(\d+)\s+(\d+) um2", line)
        if match:
            reference = (int(match.group(1)), int(match.group(2)))
    if reference is None:
        raise SystemExit(f"count_units: no cell count in {args.reference}")
    lines.append(f"flat count {reference[0]} cells, {reference[1]} um2 ({args.reference}): "
                 f"difference {cells - reference[0]:+.0f} cells, {area - reference[1]:+.0f} um2")

# List the larger register groups of each unit
if args.registers:
    lines.append("")
    lines.append(f"register groups of {args.registers} flops or more")
    for unit, (count, totals, registers) in rows.items():
        for name, flops in sorted(registers.items(), key=lambda item: -item[1]):
            if flops >= args.registers:
                lines.append(f"  {unit:30s} {flops:6d}  {name}")

with open(args.report, "w") as report:
    report.write("\n".join(lines) + "\n")
print("\n".join(lines))
