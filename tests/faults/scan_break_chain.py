#!/usr/bin/env python3
"""Deliberate netlist bug: one flop drops out of a scan chain

Usage: tests/faults/scan_break_chain.py [--chain N] [--tie] NETLIST COPY

Writes a copy of a stitched netlist in which the flop after the middle of chain N takes its scan data
from the flop ahead of the middle one, so the chain is one flop short and still shifts. With --tie the
link is cut instead and the scan input is tied low. The stitch log is copied beside the damaged netlist
so that scripts/scan_shift.sh finds the lengths that the flow reported.
"""

import argparse
import os
import re
import shutil
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "tb", "scan"))
from cell_models import read_liberty  # noqa: E402
from trace_chains import Design, read_netlist  # noqa: E402

LIBERTY = "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*(\[\d+\])?", name) else f"\\{name} "


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chain", type=int, default=0)
    parser.add_argument("--tie", action="store_true")
    parser.add_argument("netlist")
    parser.add_argument("copy")
    arguments = parser.parse_args()

    # Trace the chain in the good netlist
    modules = {}
    read_netlist(arguments.netlist, modules)
    top = next(iter(modules))
    design = Design(modules, top, read_liberty(os.path.join(os.environ["PDK_ROOT"], LIBERTY)))
    flops = design.trace(arguments.chain)
    middle = len(flops) // 2
    victim = flops[middle + 1]
    text = open(arguments.netlist).read()

    # Find an instance's text in the netlist
    def instance_text(name):
        cell = design.cells[name][0]
        header = re.compile(rf"^\s*{re.escape(cell)}\s+{re.escape(escaped(name))}\s*\(", re.M)
        found = header.search(text)
        if not found:
            sys.exit(f"instance {name} not found in {arguments.netlist}")
        return found.start(), text.index(";", found.end())

    # Take the scan data of the middle flop, as written in the netlist
    start, end = instance_text(flops[middle])
    source = re.search(r"\.SCD\(([^)]*)\)", text[start:end]).group(1)
    if arguments.tie:
        source = "1'b0"
    print(f"chain {arguments.chain} of {top}: {len(flops)} flops, {victim} now takes its scan data from "
          f"{source.strip()} instead of {flops[middle]}")

    # Rewrite the SCD connection of the victim flop
    start, end = instance_text(victim)
    block = text[start:end]
    damaged = re.sub(r"\.SCD\([^)]*\)", lambda match: f".SCD({source})", block, count=1)
    if damaged == block:
        sys.exit(f"no SCD connection on {victim}")
    os.makedirs(os.path.dirname(os.path.abspath(arguments.copy)), exist_ok=True)
    with open(arguments.copy, "w") as output:
        output.write(text[:start] + damaged + text[end:])
    print(f"wrote {arguments.copy}")

    # Keep the flow's stitch log beside the copy
    log = os.path.join(os.path.dirname(arguments.netlist), "logs", "3_5_stitch.log")
    if os.path.isfile(log):
        os.makedirs(os.path.join(os.path.dirname(arguments.copy), "logs"), exist_ok=True)
        target = os.path.join(os.path.dirname(arguments.copy), "logs", "3_5_stitch.log")
        if not os.path.exists(target) or not os.path.samefile(log, target):
            shutil.copy(log, target)
        print(f"copied {log}")


if __name__ == "__main__":
    main()
