#!/usr/bin/env python3
# Static IR drop summed over both levels

import argparse
import json
import re
import sys

LIMIT_PCT = 3.0
LEVELS = ("tsc_rx", "tsc_top")

parser = argparse.ArgumentParser(description="Sum the static drop of each rail over the partition and the top")
parser.add_argument("--rx", default="build/signoff/tsc_rx/report.json", help="sign-off report of tsc_rx")
parser.add_argument("--top", default="build/signoff/tsc_top/report.json", help="sign-off report of tsc_top")
parser.add_argument("--top-name", default="tsc_top", help="configuration name in the top's report")
parser.add_argument("--limit", type=float, default=LIMIT_PCT, help="limit of the sum per rail, in percent")
args = parser.parse_args()

failures = []


def fail(message):
    print(f"ir: FAIL {message}", flush=True)
    failures.append(message)


# Read the drop per net from the ir check of one level
def level_drops(name, path, expected):
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        fail(f"{name}: cannot read {path} ({error})")
        return {}
    if report.get("name") != expected:
        fail(f"{path} is the report of {report.get('name')!r}, not of {expected}")
        return {}
    check = report.get("checks", {}).get("ir")
    if not check:
        fail(f"{name}: {path} has no ir check")
        return {}
    print(f"ir: {name}: ir check {check.get('status')}, from {path}", flush=True)
    if check.get("status") not in ("pass", "fail"):
        fail(f"{name}: the ir check is {check.get('status')}, so no drop was measured")
    drops = {}
    for item in check.get("items", []):
        match = re.fullmatch(r"drop/(\S+)", item.get("name", ""))
        if not match:
            continue
        value = re.match(r"\s*([-+0-9.eE]+) %", item.get("text", ""))
        if not value:
            fail(f"{name}: cannot read the drop of {match.group(1)} from {item.get('text')!r}")
            continue
        drops[match.group(1)] = float(value.group(1))
    if not drops:
        fail(f"{name}: the ir check gives no drop per net")
        return drops

    # Hold the items to the level's own figure
    figure = check.get("figures", {}).get("ir_drop_pct", report.get("figures", {}).get("ir_drop_pct"))
    if isinstance(figure, dict):
        figure = figure.get("value")
    if not isinstance(figure, (int, float)):
        fail(f"{name}: the figure ir_drop_pct is missing")
    elif abs(figure - max(drops.values())) > 1e-3 * max(1.0, figure):
        fail(f"{name}: ir_drop_pct {figure:.4g}% differs from the worst net, {max(drops.values()):.4g}%")
    return drops


report_names = {"tsc_rx": "tsc_rx", "tsc_top": args.top_name}
drops = {name: level_drops(name, path, report_names[name]) for name, path in zip(LEVELS, (args.rx, args.top))}

# Add the levels rail by rail
rails = sorted(set().union(*(set(level) for level in drops.values())))
print(f"ir: {'rail':<8} {'tsc_rx':>8} {'tsc_top':>8} {'sum':>8} {'limit':>8}", flush=True)
for rail in rails:
    shares = [drops[name].get(rail) for name in LEVELS]
    if None in shares:
        missing = [name for name, share in zip(LEVELS, shares) if share is None]
        fail(f"{rail}: no drop figure at {', '.join(missing)}")
        continue
    total = sum(shares)
    verdict = "PASS" if total <= args.limit else "FAIL"
    print(f"ir: {rail:<8} {shares[0]:7.3f}% {shares[1]:7.3f}% {total:7.3f}% {args.limit:7.2f}%  {verdict}", flush=True)
    if total > args.limit:
        fail(f"{rail}: {total:.3f}% over {args.limit:.2f}%")
if not rails:
    fail("no rail to add")

if failures:
    print(f"ir: FAIL, {len(failures)} problems", flush=True)
    sys.exit(1)
print("ir: PASS", flush=True)
