#!/usr/bin/env python3
# Clock insertion of two releases' timing views
#
# Usage: eco/overrun_irq/compare_insertion.py OLD_VIEWS NEW_VIEWS [--corners "slow typ fast"]
# Prints the clock tree paths of clk_core and pclk in each tsc_top_CORNER.lib of both view folders, and the sinks that
# each folder's README.txt gives for them.

import argparse
import os
import re
import sys

CLOCKS = ("clk_core", "pclk")

parser = argparse.ArgumentParser()
parser.add_argument("old")
parser.add_argument("new")
parser.add_argument("--corners", default="slow typ fast")
args = parser.parse_args()
failures = []


def say(text):
    print(f"insertion: {text}", flush=True)


# Read {clock: {min|max: {rise|fall: ns}}} from the clock pins of a timing view
def clock_tree_paths(path):
    with open(path) as stream:
        text = stream.read()
    paths = {}
    for clock in CLOCKS:
        group = re.search(r'pin\("' + clock + r'"\)\s*\{(.*?)\n    \}', text, re.S)
        for side, body in re.findall(r"timing_type\s*:\s*(min|max)_clock_tree_path;(.*?)\n      \}",
                                     group.group(1) if group else "", re.S):
            for edge, value in re.findall(r'cell_(rise|fall)\(scalar\)\s*\{\s*values\("([-0-9.eE+]+)"\)', body):
                paths.setdefault(clock, {}).setdefault(side, {})[edge] = float(value)
    return paths


# Read the sinks of each clock and corner from the notes beside the views
def sinks(folder):
    counts = {}
    notes = os.path.join(folder, "README.txt")
    if os.path.isfile(notes):
        for corner, clock, count in re.findall(r"tsc_top (\w+): (\w+) insertion .*?, (\d+) sinks", open(notes).read()):
            counts[(corner, clock)] = int(count)
    return counts


views = {}
for label, folder in (("old", args.old), ("new", args.new)):
    views[label] = {"sinks": sinks(folder)}
    for corner in args.corners.split():
        path = os.path.join(folder, "tsc_top", f"tsc_top_{corner}.lib")
        if not os.path.isfile(path):
            say(f"FAIL {path} is missing")
            failures.append(path)
            continue
        views[label][corner] = clock_tree_paths(path)
say(f"old: {args.old}, new: {args.new}, ns")
say(f"{'corner':<6} {'clock':<8} {'edge':<4} {'old':>15} {'new':>15} {'change min':>10} {'change max':>10}"
    f" {'sinks':>11}")

# Compare each clock and edge
for corner in args.corners.split():
    for clock in CLOCKS:
        for edge in ("rise", "fall"):
            figures = []
            for label in ("old", "new"):
                sides = views[label].get(corner, {}).get(clock, {})
                figures.append([sides.get(side, {}).get(edge) for side in ("min", "max")])
            if any(value is None for pair in figures for value in pair):
                say(f"FAIL {corner} {clock} {edge}: no min and max clock tree path in both views")
                failures.append(f"{corner} {clock} {edge}")
                continue
            (old_min, old_max), (new_min, new_max) = figures
            counts = [views[label]["sinks"].get((corner, clock)) for label in ("old", "new")]
            count_text = " to ".join("-" if count is None else str(count) for count in counts)
            say(f"{corner:<6} {clock:<8} {edge:<4} {old_min:6.3f} to {old_max:5.3f} {new_min:6.3f} to {new_max:5.3f}"
                f" {new_min - old_min:+10.3f} {new_max - old_max:+10.3f} {count_text:>11}")

if failures:
    say(f"FAIL {len(failures)} figures could not be compared")
    sys.exit(1)
say("compared every corner")
