#!/usr/bin/env python3
# Flat timing across both levels
#
# Usage: scripts/flat_timing.py          final netlists and extracted parasitics of the sign-off runs
#        scripts/flat_timing.py placed   placed databases of the flow, with parasitics estimated from placement

import argparse
import glob
import os
import re
import shutil
import subprocess
import sys

PARTITIONS = ("u_rx0", "u_rx1", "u_rx2", "u_rx3")
SIGNOFF_CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}

parser = argparse.ArgumentParser()
parser.add_argument("source", nargs="?", default="final", choices=("final", "placed"))
parser.add_argument("--out", default=os.environ.get("FLAT_OUT_DIR", "build/checks/flat"))
parser.add_argument("--modes", default=os.environ.get("FLAT_MODES", "func capture shift"))
parser.add_argument("--corners", default=os.environ.get("FLAT_CORNERS", "slow fast"))
parser.add_argument("--sdc-dir", default=os.environ.get("FLAT_SDC_DIR", "constraints"))
parser.add_argument("--rx-netlist", default="build/signoff/tsc_rx/layout/final.v")
parser.add_argument("--top-netlist", default="build/signoff/tsc_top/layout/final.v")
parser.add_argument("--rx-spef", default="build/signoff/tsc_rx/parasitics/CORNER.spef",
                    help="CORNER stands for the sign-off corner's name")
parser.add_argument("--top-spef", default="build/signoff/tsc_top/parasitics/CORNER.spef")
parser.add_argument("--rx-db", help="placed database of tsc_rx (default: the newest in build/tsc_rx)")
parser.add_argument("--top-db", help="placed database of tsc_top (default: the newest in build/tsc_top)")
args = parser.parse_args()

os.chdir(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
threads = os.environ.get("NUM_CORES", "4")
environment = dict(os.environ, FLOW_HOME=os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                   PDK_ROOT=os.environ.get("PDK_ROOT", "/opt/pdk"), FLAT_SDC_DIR=args.sdc_dir)


def say(text):
    print(f"flat: {text}", flush=True)


def fail(text):
    say(f"FAIL {text}")
    sys.exit(1)


for tool in ("openroad", "sta"):
    if shutil.which(tool) is None:
        fail(f"{tool} not found")
shutil.rmtree(args.out, ignore_errors=True)
os.makedirs(args.out)


# SPEF reading
class Spef:
    """One parasitics file, with names expanded and values in pF and kohm."""

    def __init__(self, path):
        self.path = path
        self.nets = {}
        self.ports = {}
        self.header = []
        names = {}
        scale = {"C": 1.0, "R": 1.0}
        section = "header"
        net = None
        with open(path) as stream:
            lines = stream.read().splitlines()
        for number, line in enumerate(lines, 1):
            text = line.strip()
            if not text or text.startswith("//"):
                continue
            words = text.split()
            keyword = words[0]
            if keyword == "*NAME_MAP":
                section = "names"
            elif keyword == "*PORTS":
                section = "ports"
            elif keyword == "*D_NET":
                net = {"name": self.expand(words[1], names), "cap": float(words[2]) * scale["C"],
                       "conn": [], "cap_lines": [], "res_lines": []}
                self.nets[net["name"]] = net
                section = "conn"
            elif keyword in ("*CONN", "*CAP", "*RES"):
                section = keyword[1:].lower()
            elif keyword == "*END":
                net = None
                section = "between"
            elif section == "header":
                match = re.fullmatch(r"\*([CR])_UNIT ([0-9.eE+-]+) (\w+)", text)
                if match:
                    factor = {"PF": 1.0, "FF": 1e-3, "OHM": 1e-3, "KOHM": 1.0}.get(match.group(3).upper())
                    if factor is None:
                        fail(f"{path}:{number}: unit {match.group(3)}")
                    scale[match.group(1)] = float(match.group(2)) * factor
                for key, value in (("*DIVIDER", None), ("*DELIMITER", ":"), ("*BUS_DELIMITER", "[]")):
                    if keyword == key and value is not None and "".join(words[1:]) != value:
                        fail(f"{path}:{number}: {key} {' '.join(words[1:])}, expected {value}")
                self.header.append(text)
            elif section == "names":
                names[words[0].lstrip("*")] = words[1]
            elif section == "ports":
                self.ports[self.expand(words[0], names)] = words[1]
            elif section == "conn" and keyword in ("*P", "*I"):
                net["conn"].append([keyword, self.expand(words[1], names)] + words[2:])
            elif section == "conn" and keyword == "*N":
                net["conn"].append([keyword, self.expand(words[1], names)] + words[2:])
            elif section == "cap" and len(words) in (3, 4):
                nodes = [self.expand(word, names) for word in words[1:-1]]
                net["cap_lines"].append((nodes, self.number(words[-1], path, number) * scale["C"]))
            elif section == "res" and len(words) == 4:
                nodes = [self.expand(word, names) for word in words[1:3]]
                net["res_lines"].append((nodes, self.number(words[-1], path, number) * scale["R"]))
            else:
                fail(f"{path}:{number}: unread line '{text[:80]}'")
        if not self.nets:
            fail(f"{path} has no *D_NET")

    @staticmethod
    def expand(word, names):
        if re.match(r"\*\d", word):
            index, _, rest = word[1:].partition(":")
            if index not in names:
                fail(f"name *{index} is not in the name map")
            return names[index] + (":" + rest if rest else "")
        return word

    @staticmethod
    def number(word, path, line):
        try:
            return float(word)
        except ValueError:
            fail(f"{path}:{line}: value '{word}' is not one number")


# Join each partition's parasitics to the top's at the partition pins
def stitch(top_path, rx_path, out_path):
    top = Spef(top_path)
    rx = Spef(rx_path)
    say(f"stitching {rx_path} ({len(rx.nets)} nets) into {top_path} ({len(top.nets)} nets)")

    # Write the hierarchy with slashes, escaping the slashes that flat names carry
    def escape(word):
        return re.sub(r"(?<!\\)/", r"\\/", word)

    def inside(instance, word):
        return f"{instance}/" + escape(word)

    # Find the top net on each partition pin
    outer = {}
    for net in top.nets.values():
        for conn in net["conn"]:
            instance, _, pin = conn[1].partition(":")
            if conn[0] == "*I" and instance in PARTITIONS:
                outer[(instance, pin)] = escape(net["name"])

    merged = {}
    for name, net in top.nets.items():
        merged[escape(name)] = {"name": escape(name), "cap": net["cap"],
                                "conn": [[entry[0], escape(entry[1])] + entry[2:] for entry in net["conn"]],
                                "cap_lines": [([escape(word) for word in nodes], value) for nodes, value in net["cap_lines"]],
                                "res_lines": [([escape(word) for word in nodes], value) for nodes, value in net["res_lines"]]}
    added = []
    joined = 0
    # Number the nodes of each joined piece after those already on its host net
    def last_node(net, name):
        indices = [int(word.rpartition(":")[2]) for nodes, _ in net["cap_lines"] + net["res_lines"] for word in nodes
                   if word.rpartition(":")[0] == name and word.rpartition(":")[2].isdigit()]
        return max(indices, default=0)

    free = {name: last_node(net, name) + 1 for name, net in merged.items()}
    for instance in PARTITIONS:
        rename = {}
        for name, net in rx.nets.items():
            if name in rx.ports and (instance, name) in outer:
                host = outer[(instance, name)]
                rename[name] = (host, free[host])
                free[host] += last_node(net, name) + 1
            else:
                rename[name] = (inside(instance, name), 0)

        def node(word):
            if word in rx.ports:
                return f"{instance}:{word}"
            base, delimiter, index = word.rpartition(":")
            if delimiter and base in rename and index.isdigit():
                target, offset = rename[base]
                return f"{target}:{int(index) + offset}"
            return inside(instance, word)

        for name, net in rx.nets.items():
            target, _ = rename[name]
            conn = []
            for entry in net["conn"]:
                if entry[0] == "*P":
                    if target.startswith(f"{instance}/"):
                        conn.append(["*I", f"{instance}:{entry[1]}"] + entry[2:])
                    continue
                conn.append([entry[0], node(entry[1])] + entry[2:])
            caps = [([node(word) for word in nodes], value) for nodes, value in net["cap_lines"]]
            resistors = [([node(word) for word in nodes], value) for nodes, value in net["res_lines"]]
            if target in merged:
                host = merged[target]
                host["cap"] += net["cap"]
                host["conn"] += conn
                host["cap_lines"] += caps
                host["res_lines"] += resistors
                joined += 1
            else:
                merged[target] = {"name": target, "cap": net["cap"], "conn": conn, "cap_lines": caps,
                                  "res_lines": resistors}
                added.append(target)
    say(f"joined {joined} partition nets to top nets, added {len(added)} partition-internal nets")

    # Write one file for the whole hierarchy
    with open(out_path, "w") as stream:
        for line in top.header:
            if line.startswith("*DIVIDER"):
                line = "*DIVIDER /"
            elif line.startswith("*C_UNIT"):
                line = "*C_UNIT 1 PF"
            elif line.startswith("*R_UNIT"):
                line = "*R_UNIT 1 KOHM"
            stream.write(line + "\n")
        stream.write("\n*PORTS\n")
        for port, direction in top.ports.items():
            stream.write(f"{port} {direction}\n")
        for net in merged.values():
            stream.write(f"\n*D_NET {net['name']} {net['cap']:.6g}\n*CONN\n")
            for entry in net["conn"]:
                stream.write(" ".join(entry) + "\n")
            stream.write("*CAP\n")
            for index, (nodes, value) in enumerate(net["cap_lines"], 1):
                stream.write(f"{index} {' '.join(nodes)} {value:.6g}\n")
            stream.write("*RES\n")
            for index, (nodes, value) in enumerate(net["res_lines"], 1):
                stream.write(f"{index} {' '.join(nodes)} {value:.6g}\n")
            stream.write("*END\n")
    say(f"wrote {out_path}")


def placed_db(level):
    for stage in ("3_2_detail_place.odb", "3_1_global_place.odb"):
        path = os.path.join("build", level, stage)
        if os.path.isfile(path):
            return path
    found = sorted(glob.glob(os.path.join("build", level, "*place*.odb")), key=os.path.getmtime)
    return found[-1] if found else None


# Gather the netlists and parasitics of each corner
corners = args.corners.split()
modes = args.modes.split()
if args.source == "final":
    rx_netlist, top_netlist = args.rx_netlist, args.top_netlist
    unknown = [corner for corner in corners if corner not in SIGNOFF_CORNERS]
    if unknown:
        fail(f"no sign-off corner for {', '.join(unknown)}")
    spefs = {corner: (args.rx_spef.replace("CORNER", SIGNOFF_CORNERS[corner]),
                      args.top_spef.replace("CORNER", SIGNOFF_CORNERS[corner])) for corner in corners}
    estimated = False
else:
    exported = {}
    for level, chosen in (("tsc_rx", args.rx_db), ("tsc_top", args.top_db)):
        db = chosen or placed_db(level)
        if not db or not os.path.isfile(db):
            fail(f"no placed database in build/{level}")
        say(f"writing the netlist and estimated parasitics of {db}")
        log = os.path.join(args.out, f"export_{level}.log")
        netlist, spef = os.path.join(args.out, f"{level}.v"), os.path.join(args.out, f"{level}.spef")
        with open(log, "w") as stream:
            result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", threads,
                                     "scripts/flat_timing.tcl"], stdout=stream, stderr=subprocess.STDOUT,
                                    env=dict(environment, FLAT_OUT=args.out, FLAT_EXPORT_DB=db,
                                             FLAT_EXPORT_NETLIST=netlist, FLAT_EXPORT_SPEF=spef))
        if result.returncode != 0 or not os.path.getsize(netlist) or not os.path.getsize(spef):
            fail(f"export of {db}, see {log}")
        exported[level] = (netlist, spef)
    rx_netlist, top_netlist = exported["tsc_rx"][0], exported["tsc_top"][0]
    spefs = {corner: (exported["tsc_rx"][1], exported["tsc_top"][1]) for corner in corners}
    estimated = True
    say("parasitics are estimated from placement, not extracted")

for path in [rx_netlist, top_netlist] + [path for pair in spefs.values() for path in pair]:
    if not os.path.isfile(path):
        fail(f"missing {path}")

stitched = {}
for corner, key in list(spefs.items()):
    if key not in stitched:
        stitched[key] = os.path.join(args.out, "tsc_top_flat_estimated.spef" if estimated else f"tsc_top_flat_{corner}.spef")
        stitch(key[1], key[0], stitched[key])
    spefs[corner] = stitched[key]

# One session a mode and corner
failed = False
for mode in modes:
    for corner in corners:
        session = os.path.join(args.out, mode, corner)
        os.makedirs(session)

        # Hold the test pins in func, as the sign-off configuration's func mode does
        held = {"TEST_PINS": "held"} if mode == "func" else {}
        say(f"timing {mode} at the {corner} corner")
        log = os.path.join(session, "timing.log")
        with open(log, "w") as stream:
            result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", "-threads", threads,
                                     "scripts/flat_timing.tcl"], stdout=stream, stderr=subprocess.STDOUT,
                                    env=dict(environment, **held, FLAT_OUT=session, FLAT_MODE=mode, FLAT_CORNER=corner,
                                             FLAT_ESTIMATED=str(int(estimated)), FLAT_RX_NETLIST=rx_netlist,
                                             FLAT_TOP_NETLIST=top_netlist, FLAT_SPEF=spefs[corner]))
        with open(log) as stream:
            lines = [line.rstrip() for line in stream if line.startswith("FLAT")]
        for line in lines:
            if "drives nothing" not in line and "which no path uses" not in line:
                print(line, flush=True)
        if result.returncode != 0:
            failed = True
            if not any(line.startswith(f"FLAT {mode} {corner}: FAIL") for line in lines):
                say(f"FAIL session did not finish, see {log}")

# Summary of every session
print(flush=True)
say(f"{'check':<6} {'mode':<8} {'corner':<6} {'wns':>9} {'tns':>11}")
for mode in modes:
    for corner in corners:
        summary = os.path.join(args.out, mode, corner, "summary.txt")
        rows = open(summary).read().split("\n") if os.path.isfile(summary) else []
        rows = [row.split() for row in rows if row.strip()]
        if len(rows) != 2:
            say(f"{'-':<6} {mode:<8} {corner:<6} no figures")
            failed = True
        for check, _, _, wns, tns in rows:
            say(f"{check:<6} {mode:<8} {corner:<6} {float(wns):9.3f} {float(tns):11.3f}")
for corner in corners:
    table = os.path.join(args.out, "func", corner, "insertion_skew.txt")
    if os.path.isfile(table):
        print(flush=True)
        say(f"insertion and skew, func at the {corner} corner, ns")
        for line in open(table).read().splitlines():
            say(line)
if estimated:
    say("note: parasitics are estimated from placement, not extracted")

if failed:
    say("FAIL")
    sys.exit(1)
say("PASS")
