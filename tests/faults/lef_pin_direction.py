#!/usr/bin/env python3
# Deliberate test bug: dma_ready turned into an output in the top's LEF
#
# Usage: tests/faults/lef_pin_direction.py [LEF [COPY]]
# Writes a copy of the hand-off LEF in which the input dma_ready is an output, for scripts/check_views.py. A copy that
# is a link is replaced, never written through. Given the same path twice, as in a throw-away copy of the project, it
# damages the file in place.

import os
import re
import sys

source = sys.argv[1] if len(sys.argv) > 1 else "build/views/tsc_top/tsc_top.lef"
copy = sys.argv[2] if len(sys.argv) > 2 else "build/checks/faults/views/tsc_top/tsc_top.lef"

with open(source) as stream:
    text = stream.read()
text, count = re.subn(r"(PIN dma_ready\s+DIRECTION )INPUT( ;)", r"\1OUTPUT\2", text)
if count != 1:
    sys.exit(f"no input pin dma_ready in {source}")

os.makedirs(os.path.dirname(copy) or ".", exist_ok=True)
with open(copy + ".new", "w") as stream:
    stream.write(text)
os.replace(copy + ".new", copy)
print(f"wrote {copy} with dma_ready as an output")
