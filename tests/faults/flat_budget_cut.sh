#!/usr/bin/env bash
# Deliberate test bug: partition result budget cut below the flat figure
#
# Usage: tests/faults/flat_budget_cut.sh [COPY] [cut|unreadable]
# Writes a copy of constraints/ for scripts/flat_timing.py --sdc-dir COPY. With cut (the default), the setup budget of
# res_* in tsc_rx.func.sdc drops to 0.5 ns, below the 1.8 to 2.2 ns that the top's side took in run final2. With
# unreadable, the same line gains an option that the budget reader does not take.

set -euo pipefail
copy=${1:-build/checks/faults/flat_budget/constraints}
kind=${2:-cut}
# Find the budget line, whatever its figure
line=$(grep -xE 'set_output_delay \{\*\}\$core -max [0-9.]+ \$results' constraints/tsc_rx.func.sdc || true)
budget=$(awk '{ print $4 }' <<< "$line")

case $kind in
    cut) changed='set_output_delay {*}$core -max 0.5 $results' ;;
    unreadable) changed="set_output_delay {*}\$core -max $budget -network_latency_included \$results" ;;
    *) echo "unknown fault '$kind', expected cut or unreadable" >&2; exit 2 ;;
esac

if [[ $(realpath -m "$copy") != $(realpath constraints) ]]; then
    rm -rf "$copy"
    mkdir -p "$copy"
    cp constraints/*.sdc "$copy/"
fi

# Change exactly one line, or the fault no longer tests what it says
count=0
[[ -n $line ]] && count=$(grep -cxF "$line" "$copy/tsc_rx.func.sdc" || true)
if [[ $count != 1 ]]; then
    echo "expected one line '$line' in $copy/tsc_rx.func.sdc, found $count" >&2
    exit 1
fi
awk -v line="$line" -v changed="$changed" '$0 == line { $0 = changed } { print }' "$copy/tsc_rx.func.sdc" \
    > "$copy/tsc_rx.func.sdc.new"
mv "$copy/tsc_rx.func.sdc.new" "$copy/tsc_rx.func.sdc"
echo "wrote '$changed' into $copy/tsc_rx.func.sdc"
