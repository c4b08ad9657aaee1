#!/usr/bin/env python3
# Deliberate test bug: the top's VDD drop raised past the 3% budget of both levels together
#
# Usage: tests/faults/ir_over_budget.py [REPORT [COPY]]
# Writes a copy of the top's sign-off report in which VDD drops 3.5%, for scripts/ir_sum.py --top COPY.

import json
import os
import re
import sys

source = sys.argv[1] if len(sys.argv) > 1 else "build/signoff/tsc_top/report.json"
copy = sys.argv[2] if len(sys.argv) > 2 else "build/checks/faults/ir/tsc_top.json"
share = 3.5

with open(source) as stream:
    report = json.load(stream)

# Raise the VDD item and the figures that follow from it
items = [item for item in report["checks"]["ir"]["items"] if item["name"] == "drop/VDD"]
if not items:
    sys.exit(f"no drop/VDD item in {source}")
for item in items:
    item["text"] = re.sub(r"^\s*[-+0-9.eE]+ %", f"{share:.5g} %", item["text"])
for figures in (report["checks"]["ir"].get("figures", {}), report.get("figures", {})):
    if "ir_drop_pct" in figures:
        if isinstance(figures["ir_drop_pct"], dict):
            figures["ir_drop_pct"]["value"] = share
        else:
            figures["ir_drop_pct"] = share

os.makedirs(os.path.dirname(copy), exist_ok=True)
with open(copy, "w") as stream:
    json.dump(report, stream, indent=1)
print(f"wrote {copy} with a VDD drop of {share}% at tsc_top")
