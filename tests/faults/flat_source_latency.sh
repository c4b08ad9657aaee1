#!/usr/bin/env bash
# Deliberate test bug: 6 ns of source latency on clk_core, which puts every sink past the 5.0 ns insertion limit
#
# Usage: tests/faults/flat_source_latency.sh [COPY]
# Writes a copy of constraints/ with the latency added to the functional mode, by default to
# build/checks/faults/flat/constraints, for make flat-timing with FLAT_SDC_DIR=COPY. Given constraints
# itself, as in a throw-away copy of the project, it damages the file in place.

set -euo pipefail
copy=${1:-build/checks/faults/flat/constraints}

if [[ $(realpath -m "$copy") != $(realpath constraints) ]]; then
    rm -rf "$copy"
    mkdir -p "$copy"
    cp constraints/*.sdc "$copy/"
fi
printf '\n# Deliberate test bug\nset_clock_latency -source 6.0 [get_clocks clk_core]\n' >> "$copy/tsc_top.func.sdc"
echo "added 6.0 ns of source latency on clk_core to $copy/tsc_top.func.sdc"
