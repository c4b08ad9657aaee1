#!/usr/bin/env python3
"""Count the cells of a level's final DEF by kind and by unit.

Kinds, in this order of precedence: spare cells (the name pattern spare_), decap, plain fill, antenna diodes, tie cells, the
clock tree (instances that clock_tree_synthesis names clkbuf_ and clkload), macros, and logic. Logic is split by the unit
that its instance name starts with (u_<unit>/); cells that the repairs added at the level's own top have no unit and count
as 'level'. Usage: cells_by_kind.py DEF [DEF ...]; prints one table per DEF. Fails on a DEF without a COMPONENTS section.
"""
import re
import sys
from collections import Counter

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")


def kind_of(name, master):
    if name.startswith("spare_"):
        return "spare"
    if master.startswith("sg13g2_decap_"):
        return "decap"
    if master.startswith("sg13g2_fill_"):
        return "fill"
    if master == "sg13g2_antennanp":
        return "diode"
    if master.startswith("sg13g2_tie"):
        return "tie"
    if name.startswith(("clkbuf_", "clkload")):
        return "clock tree"
    if not master.startswith("sg13g2_"):
        return "macro"
    return "logic"


def count(path):
    kinds, units = Counter(), Counter()
    inside, found = False, False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside, found = True, True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            match = COMPONENT.match(line)
            if not match:
                continue
            name, master = match.group(1).replace("\\", ""), match.group(2)
            kind = kind_of(name, master)
            kinds[kind] += 1
            if kind == "logic":
                unit = name.split("/", 1)[0] if "/" in name and name.startswith("u_") else "level"
                units[unit] += 1
    if not found:
        sys.exit(f"cells_by_kind: {path} has no COMPONENTS section")
    return kinds, units


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    for path in sys.argv[1:]:
        kinds, units = count(path)
        print(f"{path}")
        for kind in ("logic", "clock tree", "tie", "diode", "spare", "macro", "decap", "fill"):
            print(f"  {kind:12s} {kinds[kind]:8,d}")
        cells = sum(v for k, v in kinds.items() if k not in ("decap", "fill", "macro"))
        print(f"  {'cells':12s} {cells:8,d}  (without decap, fill and macros)")
        for unit, number in sorted(units.items()):
            print(f"    {unit:20s} {number:8,d}")


if __name__ == "__main__":
    main()
