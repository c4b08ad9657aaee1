# Pin table of the top level for the integration notes
#
# Run inside OpenROAD: openroad -python -exit scripts/pin_table.py DATABASE SDC RST

import argparse
import os
import re
import sys
import tempfile
import textwrap

from openroad import Design, Tech

parser = argparse.ArgumentParser()
parser.add_argument("database")
parser.add_argument("sdc")
parser.add_argument("rst")
args = parser.parse_args()


def say(text):
    print(f"pins: {text}", flush=True)


def fail(text):
    say(f"FAIL {text}")
    sys.exit(1)


# Read the slow libraries, the database and the constraints
platform_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/ihp-sg13g2")
sram_dir = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref/sg13g2_sram")
tech = Tech()
tech.readLiberty(f"{platform_dir}/lib/sg13g2_stdcell_slow_1p08V_125C.lib")
tech.readLiberty(f"{sram_dir}/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib")
design = Design(tech)
design.readDb(args.database)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()

# Hold the test pins at 0, as in functional operation
design.evalTclString("set ::env(TEST_PINS) held")
with tempfile.TemporaryDirectory() as scratch:
    written = os.path.join(scratch, "func.sdc")
    design.evalTclString(f"read_sdc {args.sdc}")
    design.evalTclString(f"write_sdc -no_timestamp {written}")
    with open(written) as stream:
        sdc = stream.read().replace("\\\n", " ")


# Collect clocks, port delays, bounds and constants per port
def ports_of(text):
    return re.findall(r"get_ports \{([^}]+)\}", text)


clock_period = {}
port_clock = {}
budgets = {}
for line in sdc.splitlines():
    words = line.split()
    if not words:
        continue
    if words[0] == "create_clock":
        name = words[words.index("-name") + 1]
        period = float(words[words.index("-period") + 1])
        for port in ports_of(line):
            clock_period[port] = (name, period)
    elif words[0] in ("set_input_delay", "set_output_delay"):
        clock = re.search(r"-clock \[get_clocks \{([^}]+)\}\]", line).group(1)
        side = "max" if "-max" in words else "min"
        for port in ports_of(line):
            port_clock[port] = clock
            budgets.setdefault(port, {})[side] = float(words[1])
    elif words[0] == "set_max_delay" and "-from" in words:
        for port in ports_of(line):
            budgets.setdefault(port, {})["bound"] = float(words[-1])
    elif words[0] == "set_case_analysis":
        for port in ports_of(line):
            budgets.setdefault(port, {})["constant"] = words[1]


def budget_text(port):
    if port in clock_period:
        return f"period {clock_period[port][1]:g}"
    budget = budgets.get(port, {})
    if "constant" in budget:
        return f"held at {budget['constant']}"
    if "bound" in budget:
        return f"at most {budget['bound']:g}, no clock"
    if "max" in budget:
        return f"{budget['max']:g} max, {budget.get('min', 0.0):g} min"
    return "none"


# Place each pin on its edge
def edge_of(box):
    if box.yMin() == die.yMin():
        return "south"
    if box.yMax() == die.yMax():
        return "north"
    if box.xMin() == die.xMin():
        return "west"
    if box.xMax() == die.xMax():
        return "east"
    return None


rows = {}
supplies = []
for term in block.getBTerms():
    boxes = [box for bpin in term.getBPins() for box in bpin.getBoxes()]
    if not boxes:
        fail(f"pin {term.getName()} is not placed")
    if term.getSigType() in ("POWER", "GROUND"):
        supplies.append((term.getName(), term.getSigType().lower(), boxes))
        continue
    box = boxes[0]
    edge = edge_of(box)
    if edge is None:
        fail(f"pin {term.getName()} is not on an edge of the die")
    centre = (box.xMin() + box.xMax()) / 2 if edge in ("north", "south") else (box.yMin() + box.yMax()) / 2
    name = term.getName()
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
    clock = clock_period[name][0] if name in clock_period else port_clock.get(name, "")
    key = (edge, base, term.getIoType().lower(), box.getTechLayer().getName(), clock, budget_text(name))
    rows.setdefault(key, []).append((bit, centre / dbu, (box.xMax() - box.xMin()) / dbu, (box.yMax() - box.yMin()) / dbu))

# Fold each bus into runs of neighbouring bits with the same attributes
tables = {edge: [] for edge in ("north", "south", "west", "east")}
sizes = set()
for (edge, base, direction, layer, clock, budget), bits in rows.items():
    sizes |= {(width, height) for _, _, width, height in bits}
    if bits[0][0] is None:
        tables[edge].append((bits[0][1], bits[0][1], base, direction, layer, clock, budget, None, None))
        continue
    bits.sort()
    runs = [[bits[0]]]
    for bit in bits[1:]:
        if bit[0] == runs[-1][-1][0] + 1:
            runs[-1].append(bit)
        else:
            runs.append([bit])
    for run in runs:
        first, last = run[0][0], run[-1][0]
        name = f"{base}[{last}:{first}]" if last != first else f"{base}[{first}]"
        low = min(run, key=lambda bit: bit[1])
        high = max(run, key=lambda bit: bit[1])
        tables[edge].append((low[1], high[1], name, direction, layer, clock, budget, low[0], high[0]))


# Write one simple table per edge
def table(header, body):
    widths = [max(len(str(row[column])) for row in [header] + body) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in body:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


size_text = " or ".join(f"{width:.2f} x {height:.2f} um" for width, height in sorted(sizes))
lines = [f".. Generated by scripts/pin_table.py from {args.database} and {args.sdc}.", "   Do not edit; run make pin-table.", ""]
lines += textwrap.wrap(f"Every signal pin is a rectangle of {size_text} at the die edge. Positions are pin centres in um "
                       "along the edge, from its west end, with the bus bit at each end in brackets. Budgets are the "
                       "delays of the functional constraints in ns, outside the block, counted from the mean clock "
                       "arrival at the top's registers.", 128) + [""]
header = ("pin", "dir", "layer", "position (um)", "clock", "budget (ns)")
for edge in ("north", "south", "west", "east"):
    if not tables[edge]:
        continue
    body = []
    for low, high, name, direction, layer, clock, budget, low_bit, high_bit in sorted(tables[edge]):
        position = f"{low:.2f}" if low == high else f"{low:.2f} ([{low_bit}]) to {high:.2f} ([{high_bit}])"
        body.append((f"``{name}``", direction, layer, position, clock or "none", budget))
    title = f"{edge.capitalize()} edge"
    lines += [title, "~" * len(title), ""] + table(header, body) + [""]

# List the supply straps where the grid of the chip joins
body = []
for name, use, boxes in sorted(supplies):
    layers = sorted({box.getTechLayer().getName() for box in boxes})
    widths = sorted({min(box.xMax() - box.xMin(), box.yMax() - box.yMin()) / dbu for box in boxes})
    low = min(box.yMin() for box in boxes) / dbu
    high = max(box.yMax() for box in boxes) / dbu
    body.append((f"``{name}``", use, ", ".join(layers), str(len(boxes)), " and ".join(f"{w:g}" for w in widths),
                 f"{low:.2f} to {high:.2f}"))
if body:
    lines += ["Supply", "~~~~~~", "", "The supply pins are straps that run east to west across the core.", ""]
    lines += table(("pin", "use", "layer", "straps", "width (um)", "y (um)"), body) + [""]

with open(args.rst, "w") as stream:
    stream.write("\n".join(lines))
say(f"wrote {args.rst}: {sum(len(rows) for rows in tables.values())} rows, {len(supplies)} supply pins")
