#!/usr/bin/env bash
# Deliberate test bug: the reset synchronizer never asserts, so no register leaves the unknown start state
#
# Usage: tests/faults/xsim_reset_sync_stuck.sh [COPY [SOURCE]]
# Writes a damaged copy of rtl/tsc_reset_sync.sv, by default to build/checks/faults/xsim/, with a design list
# beside it for scripts/xsim_reset.sh (XSIM_DESIGN=DIR/tsc_top.json). Given rtl/tsc_reset_sync.sv itself, as in
# a throw-away copy of the project, it damages the file in place. SOURCE names another synchronizer to damage, such as
# a patched copy of the RTL, and given the same path twice it is damaged in place.

set -euo pipefail
copy=${1:-build/checks/faults/xsim/tsc_reset_sync.sv}
source=${2:-rtl/tsc_reset_sync.sv}
mkdir -p "$(dirname "$copy")"

# Ignore the reset input in both stages
damaged=$(sed 's/if (!reset_n_in) begin/if (1'"'"'b0) begin/' "$source")
if [[ $damaged == "$(cat "$source")" ]]; then
    echo "found no reset branch to damage in $source"
    exit 1
fi
printf '%s\n' "$damaged" > "$copy"
echo "wrote $copy, whose stages ignore the reset"

# Point a design list at a copy elsewhere
if [[ $(realpath "$copy") != $(realpath "$source") ]]; then
    python3 - "$copy" "$source" <<'PY'
import json
import os
import sys

copy, source = sys.argv[1:]
design = json.load(open("designs/tsc_top.json"))
design["files"] = [copy if path == source else path for path in design["files"]]
listing = os.path.join(os.path.dirname(copy), "tsc_top.json")
json.dump(design, open(listing, "w"), indent=2)
print(f"wrote {listing}")
PY
fi
