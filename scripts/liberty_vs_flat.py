#!/usr/bin/env python3
# Liberty view of tsc_top against flat timing

import argparse
import ast
import math
import os
import re
import shutil
import subprocess
import sys
import time

CORNER = "slow"
SIGNOFF_CORNER = "slow_1p08V_125C"
LOAD_FF = 10.0
FIGURES = (("setup", "adc0_data[0]"), ("clock_to_output", "dma_data[0]"))
EDGES = ("rise", "fall")

parser = argparse.ArgumentParser()
parser.add_argument("--views", default="build/views", help="hand-off views, as make views writes them")
parser.add_argument("--signoff", default="build/signoff", help="sign-off runs that give flat timing its layouts")
parser.add_argument("--out", default="build/libcmp")
parser.add_argument("--sdc", default="constraints/tsc_top.func.sdc")
args = parser.parse_args()

os.chdir(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
threads = os.environ.get("NUM_CORES", "4")
environment = dict(os.environ, FLOW_HOME=os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                   PDK_ROOT=os.environ.get("PDK_ROOT", "/opt/pdk"))
started = time.time()


def say(text):
    print(f"libcmp: {text}", flush=True)


def fail(text):
    say(f"FAIL {text}")
    sys.exit(1)


# Check the inputs
if shutil.which("sta") is None:
    fail("sta not found")
view_lib = os.path.join(args.views, "tsc_top", f"tsc_top_{CORNER}.lib")
netlists = {level: os.path.join(args.signoff, level, "layout", "final.v") for level in ("tsc_rx", "tsc_top")}
parasitics = {level: os.path.join(args.signoff, level, "parasitics", f"{SIGNOFF_CORNER}.spef")
              for level in ("tsc_rx", "tsc_top")}
for path in [view_lib, args.sdc] + list(netlists.values()) + list(parasitics.values()):
    if not os.path.isfile(path):
        fail(f"missing {path}")
shutil.rmtree(args.out, ignore_errors=True)
os.makedirs(args.out)
with open(view_lib) as stream:
    comment = re.search(r'^\s*comment\s*:\s*"([^"]*)"', stream.read(4000), re.MULTILINE)
say(f"view {view_lib}: {comment.group(1) if comment else 'no comment line'}")

# Take the parasitics reader and the stitcher from flat timing, so that both runs join the levels' parasitics in
# exactly the same way
flat_script = "scripts/flat_timing.py"
tree = ast.parse(open(flat_script).read(), flat_script)
wanted = [node for node in tree.body
          if isinstance(node, (ast.ClassDef, ast.FunctionDef)) and node.name in ("Spef", "stitch")
          or isinstance(node, ast.Assign) and [getattr(target, "id", "") for target in node.targets] == ["PARTITIONS"]]
if len(wanted) != 3:
    fail(f"{flat_script} no longer defines PARTITIONS, Spef and stitch")
flat_code = {"re": re, "say": say, "fail": fail}
exec(compile(ast.Module(body=wanted, type_ignores=[]), flat_script, "exec"), flat_code)

# Join the partitions' parasitics to the top's
spef = os.path.join(args.out, f"tsc_top_flat_{CORNER}.spef")
flat_code["stitch"](parasitics["tsc_top"], parasitics["tsc_rx"], spef)

# Write a wrapper with one instance of the view, so that OpenSTA reads its arcs as an integrator would
wrapper = os.path.join(args.out, "view_wrapper.v")
with open(wrapper, "w") as stream:
    stream.write("module view_wrapper (clk_core, adc0_data, dma_data);\n"
                 "  input clk_core;\n"
                 "  input [23:0] adc0_data;\n"
                 "  output [31:0] dma_data;\n"
                 "  tsc_top u_view (.clk_core(clk_core), .adc0_data(adc0_data), .dma_data(dma_data));\n"
                 "endmodule\n")

# Time each side in its own session
figures = {}
for side in ("view", "flat"):
    say(f"timing the {side} at the {CORNER} corner")
    log = os.path.join(args.out, f"{side}.log")
    session = dict(environment, LIBCMP_SIDE=side, LIBCMP_OUT=args.out, LIBCMP_CORNER=CORNER, LIBCMP_SDC=args.sdc,
                   LIBCMP_LOAD_FF=str(LOAD_FF), LIBCMP_VIEW_LIB=view_lib, LIBCMP_WRAPPER=wrapper,
                   LIBCMP_RX_NETLIST=netlists["tsc_rx"], LIBCMP_TOP_NETLIST=netlists["tsc_top"], LIBCMP_SPEF=spef)
    with open(log, "w") as stream:
        result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", "-threads", threads,
                                 "scripts/liberty_vs_flat.tcl"], stdout=stream, stderr=subprocess.STDOUT, env=session)
    lines = [line.rstrip() for line in open(log) if line.startswith("LIBCMP")]
    for line in lines:
        print(line, flush=True)
    if result.returncode != 0:
        fail(f"{side} session ended with code {result.returncode}, see {log}")
    for line in lines:
        match = re.fullmatch(r"LIBCMP (\w+) (\w+) (\S+) (rise|fall) (\S+)", line)
        if match and match.group(2) in dict(FIGURES):
            figures[match.group(1, 2, 3, 4)] = match.group(5)

# Compare every figure, and fail on any that is missing
print(flush=True)
say(f"{CORNER} corner, nominal, without port drivers, from clk_core rising at its pin (ns)")
say(f"setup is taken at the input pin, and clock to output with {LOAD_FF:g} fF on the output pin")
say(f"{'figure':<16} {'port':<13} {'edge':<5} {'view':>8} {'flat':>8} {'view-flat':>10}")
missing = []
for figure, port in FIGURES:
    for edge in EDGES:
        values = []
        for side in ("view", "flat"):
            text = figures.get((side, figure, port, edge), "")
            try:
                value = float(text)
            except ValueError:
                value = math.nan
            if not math.isfinite(value):
                missing.append(f"{side} {figure} {port} {edge}")
            values.append(value)
        view, flat = values
        cells = [f"{value:8.3f}" if math.isfinite(value) else f"{'-':>8}" for value in values]
        difference = view - flat
        cells.append(f"{difference:+10.3f}" if math.isfinite(difference) else f"{'-':>10}")
        say(f"{figure:<16} {port:<13} {edge:<5} {' '.join(cells)}")
say(f"run time {time.time() - started:.0f} s")
for name in missing:
    say(f"FAIL no figure for {name}")
if missing:
    sys.exit(1)
say("PASS every figure found")
