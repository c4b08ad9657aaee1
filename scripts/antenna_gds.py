#!/usr/bin/env python3
# Antenna ratios of a level's GDS, with the metal and gates inside the SRAMs and partitions
#
# Runs a stricter form of the kit's KLayout antenna deck, written at run time into the output folder from the deck in
# the kit: a diode, or a driver's diffusion, protects a gate on a layer only where metal up to that layer joins it, in
# place of the kit's rule that any diode on the net protects every layer. The check fails on any marker of the deck,
# and on a run that did not finish or a deck whose text no longer takes the changes.
#
# Usage: python3 scripts/antenna_gds.py --gds GDS --top CELL --out FOLDER [--threads N] [--timeout SECONDS]
#          [--gates FILE --allow-markers]
# --gates writes each marked gate's box (um) and its worst cumulative ratio, for the diode stage, which passes
# --allow-markers to go on with markers

import argparse
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree

# (pattern, replacement, expected count) applied to the kit's deck, each of which must match exactly so often
CHANGES = [
    # No net-wide diode flag: every net is judged by the rule without a diode (Ant.b, Ant.d)
    (re.escape("area(d) > 0.16 ? 1 : 0"), "0", 1),
    # Each layer's ratio sees the diffusion that the metal up to that layer joins ...
    (re.escape("{ var =>"), '{ "d" => diode, var =>', 1),
    # ... and counts that layer's area only where no diode or driver of more than 0.16 um2 is joined
    (re.escape("area(#{var})"), "area(d) > 0.16 ? 0 : area(#{var})", 1),
]
LAST_STEP = "Executing rule Ant.i"
LIMIT_NOTE = re.compile(r"= ([0-9.]+)\.?$")


def fail(message):
    print(f"antenna-gds: FAIL {message}", flush=True)
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--timeout", type=int, default=4 * 3600)
parser.add_argument("--gates", help="file for the marked gates' boxes and worst ratios")
parser.add_argument("--summary-only", action="store_true", help="read the report of a run that has finished in --out")
parser.add_argument("--allow-markers", action="store_true", help="exit 0 on markers (the run itself must still finish)")
parser.add_argument("--deck-dir", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                                                       "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks"))
arguments = parser.parse_args()
if not os.path.isfile(arguments.gds):
    fail(f"no layout {arguments.gds}")
kit_deck = os.path.join(arguments.deck_dir, "antenna.drc")
if not os.path.isfile(kit_deck):
    fail(f"no kit deck {kit_deck}")
os.makedirs(arguments.out, exist_ok=True)

# Write the strict deck beside the report; its rule values still come from the kit's folder
with open(kit_deck) as file:
    deck = file.read()
for pattern, replacement, expected in CHANGES:
    deck, count = re.subn(pattern, lambda match, text=replacement: text, deck)
    if count != expected:
        fail(f"the kit's deck took '{pattern}' {count} times, not {expected}: its text has changed")
deck, count = re.subn(r"(?m)^( *)script_dir = .*$",
                      lambda match: f"{match.group(1)}script_dir = {arguments.deck_dir!r}", deck)
if count != 1:
    fail(f"the kit's deck sets script_dir {count} times, not once")
strict = os.path.abspath(os.path.join(arguments.out, "strict_antenna.drc"))
with open(strict, "w") as file:
    file.write(deck)

report = os.path.abspath(os.path.join(arguments.out, "antenna.lyrdb"))
log = os.path.abspath(os.path.join(arguments.out, "antenna.log"))
elapsed = 0.0
if not arguments.summary_only:
    for path in (report, log):
        if os.path.exists(path):
            os.remove(path)
    command = ["klayout", "-b", "-r", strict, "-rd", f"input={os.path.abspath(arguments.gds)}", "-rd", f"topcell={arguments.top}",
               "-rd", f"report={report}", "-rd", f"log={log}", "-rd", f"threads={arguments.threads}"]
    print("antenna-gds: " + " ".join(command), flush=True)
    start = time.time()
    with open(os.path.join(arguments.out, "klayout.log"), "w") as console:
        try:
            status = subprocess.run(command, stdout=console, stderr=subprocess.STDOUT, timeout=arguments.timeout).returncode
        except subprocess.TimeoutExpired:
            fail(f"the deck did not finish in {arguments.timeout} s")
    elapsed = time.time() - start
    if status != 0:
        fail(f"klayout exit status {status} after {elapsed:.0f} s, see {arguments.out}/klayout.log")
if not os.path.isfile(log) or LAST_STEP not in open(log, errors="replace").read():
    fail(f"the deck's log {log} does not reach its last rule")
if not os.path.isfile(report):
    fail(f"no report {report}")

# Markers by rule, with the rule's text and each marker's box and values
root = ElementTree.parse(report).getroot()
descriptions = {}
for category in root.iter("category"):
    name = category.findtext("name", "").strip().strip("'")
    descriptions[name] = category.findtext("description", "").strip()
markers = {}
for item in root.iter("item"):
    rule = item.findtext("category", "").strip().strip("'")
    values = [value.text.strip() for value in item.iter("value") if value.text]
    markers.setdefault(rule, []).append(values)

run = "summary of an earlier run" if arguments.summary_only else f"{elapsed:.0f} s on {arguments.threads} threads"
lines = [f"antenna-gds: {arguments.gds} (top {arguments.top}), strict deck {strict}, {run}"]
total = 0
for rule in sorted(markers):
    lines.append(f"{rule}: {len(markers[rule])} markers ({descriptions.get(rule, 'no description')})")
    for values in markers[rule]:
        lines.append("  " + " | ".join(value[:160] for value in values))
    total += len(markers[rule])
lines.append(f"antenna-gds: {total} markers in {len(markers)} rules ({len(descriptions)} rules in the report)")
with open(os.path.join(arguments.out, "markers.txt"), "w") as file:
    file.write("\n".join(lines) + "\n")
print("\n".join(lines[:60]))

# Each marked gate once, with the largest cumulative ratio that any rule gave it
if arguments.gates:
    gates = {}
    for rule, items in markers.items():
        ratio_names = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
                       "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}
        for values in items:
            polygon = next((value for value in values if value.startswith("polygon:")), None)
            if polygon is None:
                fail(f"a marker of {rule} has no polygon: {values}")
            points = [tuple(float(number) for number in point.split(","))
                      for point in polygon[polygon.index("(") + 1:polygon.rindex(")")].split(";")]
            box = (min(x for x, _ in points), min(y for _, y in points), max(x for x, _ in points), max(y for _, y in points))
            ratio = 0.0
            name = ratio_names.get(rule.split("_", 1)[-1])
            for value in values:
                found = re.match(r"\[#(\w+)\] float: (\S+)", value)
                if found and found.group(1) == name:
                    ratio = float(found.group(2))
            gates[box] = max(gates.get(box, 0.0), ratio)
    with open(arguments.gates, "w") as file:
        for box, ratio in sorted(gates.items()):
            file.write("%.3f %.3f %.3f %.3f %.1f\n" % (*box, ratio))
    print(f"antenna-gds: {len(gates)} marked gates written to {arguments.gates}")
if total > 0 and arguments.allow_markers:
    print(f"antenna-gds: {total} antenna markers, allowed by --allow-markers")
    sys.exit(0)
if total > 0:
    fail(f"{total} antenna markers, see {arguments.out}/markers.txt")
print("antenna-gds: PASS")
