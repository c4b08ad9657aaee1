# Deliberate test bug: u_rx3 moved 20 um east, which widens its channel to u_rx2 past 40 um
#
# Run inside OpenROAD: openroad -python -exit tests/faults/move_partition.py [SOURCE [COPY]]
# SOURCE defaults to the top's newest placed database, COPY to build/checks/faults/channels/tsc_top.odb.

import glob
import os
import sys

import odb

candidates = [path for stage in ("3_2_detail_place", "3_1_global_place", "*place*")
              for path in sorted(glob.glob(f"build/tsc_top/{stage}.odb"), key=os.path.getmtime)]
source = sys.argv[1] if len(sys.argv) > 1 else (candidates[0] if candidates else "build/tsc_top/3_2_detail_place.odb")
copy = sys.argv[2] if len(sys.argv) > 2 else "build/checks/faults/channels/tsc_top.odb"

db = odb.dbDatabase.create()
if odb.read_db(db, source) is None:
    sys.exit(f"cannot read {source}")
block = db.getChip().getBlock()
inst = block.findInst("u_rx3")
if inst is None:
    sys.exit(f"no u_rx3 in {source}")

# Move the instance, keeping its placement status
status = inst.getPlacementStatus()
inst.setPlacementStatus("PLACED")
x, y = inst.getLocation()
inst.setLocation(x + 20 * block.getDbUnitsPerMicron(), y)
inst.setPlacementStatus(status)
print(f"moved u_rx3 20 um east in a copy of {source}")

os.makedirs(os.path.dirname(copy), exist_ok=True)
odb.write_db(db, copy)
print(f"wrote {copy}")
