"""Changed register cones between two synthesized netlists"""

import argparse
import hashlib
import json
import re
import subprocess
import sys
from collections import defaultdict

ROUNDS = 8
MASK = (1 << 64) - 1


# Liberty: pin directions and output functions of each cell, and whether it holds state
def groups(text, keyword):
    for match in re.finditer(r"\b" + keyword + r'\s*\(\s*"?([\w$\[\]]+)"?\s*\)\s*\{', text):
        depth = 1
        index = match.end()
        while depth > 0:
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
            index += 1
        yield match.group(1), text[match.end():index - 1]


def read_liberty(path):
    cells = {}
    for name, body in groups(open(path).read(), "cell"):
        pins = {}
        for pin, pin_body in list(groups(body, "pin")) + list(groups(body, "bus")):
            top_level = re.sub(r"\{[^{}]*\}", "", pin_body)
            while "{" in top_level:
                top_level = re.sub(r"\{[^{}]*\}", "", top_level)
            direction = re.search(r'direction\s*:\s*"?(\w+)"?', top_level)
            function = re.search(r'\bfunction\s*:\s*"([^"]*)"', top_level)
            pins[pin] = (direction.group(1) if direction else "input", function.group(1) if function else None)
        stateful = re.search(r"\b(ff|latch|statetable|ff_bank|latch_bank)\s*\(", body) is not None
        cells[name] = {"pins": pins, "stateful": stateful}
    return cells


# Turn a Liberty function into a Python expression on 64-bit words
def compile_function(function):
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
    return compile(expression, function, "eval"), names


# Turn a Liberty function into an SMT-LIB term over the named inputs
def smt_function(function, inputs):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!*+^()']", function)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def disjunction():
        terms = [conjunction()]
        while peek() == "+":
            take()
            terms.append(conjunction())
        return terms[0] if len(terms) == 1 else f"(or {' '.join(terms)})"

    def conjunction():
        terms = [exclusive()]
        while peek() not in (None, "+", ")"):
            if peek() == "*":
                take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else f"(and {' '.join(terms)})"

    def exclusive():
        term = unary()
        while peek() == "^":
            take()
            term = f"(xor {term} {unary()})"
        return term

    def unary():
        if peek() == "!":
            take()
            return f"(not {unary()})"
        term = atom()
        while peek() == "'":
            take()
            term = f"(not {term})"
        return term

    def atom():
        token = take()
        if token == "(":
            term = disjunction()
            if take() != ")":
                raise SystemExit(f"cones: unbalanced function {function}")
            return term
        if token in ("0", "1"):
            return "true" if token == "1" else "false"
        return inputs[token]

    term = disjunction()
    if position != len(tokens):
        raise SystemExit(f"cones: function {function} not read to its end")
    return term


def signature(key, round_index):
    digest = hashlib.blake2b(f"{key}#{round_index}".encode(), digest_size=8).digest()
    return int.from_bytes(digest, "little")


class Netlist:
    def __init__(self, path, top, liberty):
        module = json.load(open(path))["modules"][top]
        self.liberty = liberty
        self.cells = module["cells"]
        self.ports = module["ports"]
        self.driver = {}
        self.loads = defaultdict(list)
        for name, port in self.ports.items():
            for index, bit in enumerate(port["bits"]):
                label = name if len(port["bits"]) == 1 else f"{name}[{index}]"
                if port["direction"] == "input":
                    self.driver[bit] = ("port", label)
        for name, cell in self.cells.items():
            for pin, bits in cell["connections"].items():
                for index, bit in enumerate(bits):
                    label = pin if len(bits) == 1 else f"{pin}[{index}]"
                    if self.is_output(cell["type"], pin, cell):
                        self.driver[bit] = ("cell", name, label)
                    else:
                        self.loads[bit].append((name, label))
        self.values = {}

    def is_output(self, master, pin, cell):
        if master in self.liberty:
            return self.liberty[master]["pins"].get(pin, ("input", None))[0] == "output"
        return cell.get("port_directions", {}).get(pin) == "output"

    def is_logic(self, master):
        return master in self.liberty and not self.liberty[master]["stateful"]

    # Where a bit comes from: a constant, a port, a register or macro pin, or a logic cell
    def source(self, bit):
        if isinstance(bit, str):
            return ("const", bit)
        if bit not in self.driver:
            return ("undriven", str(bit))
        driver = self.driver[bit]
        if driver[0] == "port":
            return driver
        cell = self.cells[driver[1]]
        if self.is_logic(cell["type"]):
            return ("logic", driver[1], driver[2])
        return ("pin", driver[1], driver[2])

    # Simulate a bit over every round, with a random word at each leaf named by its source
    def value(self, bit):
        stack = [bit]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            source = self.source(current)
            if source[0] == "const":
                word = MASK if source[1] == "1" else 0
                self.values[current] = [word] * ROUNDS
                stack.pop()
                continue
            if source[0] != "logic":
                key = "/".join(source[1:])
                self.values[current] = [signature(key, r) for r in range(ROUNDS)]
                stack.pop()
                continue
            cell = self.cells[source[1]]
            code, names = self.function(cell["type"], source[2])
            inputs = [cell["connections"][name][0] for name in names]
            missing = [b for b in inputs if b not in self.values]
            if missing:
                stack.extend(missing)
                continue
            words = []
            for r in range(ROUNDS):
                scope = {name: self.values[b][r] for name, b in zip(names, inputs)}
                words.append(eval(code, {}, scope) & MASK)
            self.values[current] = words
            stack.pop()
        return self.values[bit]

    # Hash a bit by the structure of its cone, with leaves named by their source
    def structure(self, bit):
        memo = self.__dict__.setdefault("structures", {})
        stack = [bit]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            source = self.source(current)
            if source[0] != "logic":
                memo[current] = hashlib.blake2b(repr(source).encode(), digest_size=16).hexdigest()
                stack.pop()
                continue
            cell = self.cells[source[1]]
            inputs = [(pin, bits[0]) for pin, bits in sorted(cell["connections"].items())
                      if not self.is_output(cell["type"], pin, cell)]
            missing = [b for _, b in inputs if b not in memo]
            if missing:
                stack.extend(missing)
                continue
            text = repr((cell["type"], source[2], [(pin, memo[b]) for pin, b in inputs]))
            memo[current] = hashlib.blake2b(text.encode(), digest_size=16).hexdigest()
            stack.pop()
        return memo[bit]

    # Write the definitions of a bit's cone as SMT-LIB, leaves declared once in the shared set
    def smt(self, bit, prefix, lines, leaves, defined):
        stack = [bit]
        while stack:
            current = stack[-1]
            if current in defined:
                stack.pop()
                continue
            source = self.source(current)
            name = f"{prefix}{current}" if not isinstance(current, str) else f"{prefix}c{current}"
            if source[0] == "const":
                lines.append(f"(define-fun {name} () Bool {'true' if source[1] == '1' else 'false'})")
            elif source[0] != "logic":
                leaf = "leaf_" + re.sub(r"[^\w]", "_", "/".join(source[1:])) + "_" + \
                    hashlib.blake2b("/".join(source[1:]).encode(), digest_size=4).hexdigest()
                if leaf not in leaves:
                    leaves.add(leaf)
                    lines.append(f"(declare-const {leaf} Bool)")
                lines.append(f"(define-fun {name} () Bool {leaf})")
            else:
                cell = self.cells[source[1]]
                function = self.liberty[cell["type"]]["pins"][source[2]][1]
                names = sorted(set(re.findall(r"[A-Za-z_]\w*", function)))
                bits = {pin: cell["connections"][pin][0] for pin in names}
                missing = [b for b in bits.values() if b not in defined]
                if missing:
                    stack.extend(missing)
                    continue
                inputs = {pin: defined[b] for pin, b in bits.items()}
                lines.append(f"(define-fun {name} () Bool {smt_function(function, inputs)})")
            defined[current] = name
            stack.pop()
        return defined[bit]

    def function(self, master, pin):
        cache = self.__dict__.setdefault("functions", {})
        if (master, pin) not in cache:
            function = self.liberty[master]["pins"][pin][1]
            if function is None:
                raise SystemExit(f"cones: {master}/{pin} has no function")
            cache[(master, pin)] = compile_function(function)
        return cache[(master, pin)]

    # Register, macro and output-port inputs, each a key and its bit
    def sinks(self):
        for name, cell in self.cells.items():
            if self.is_logic(cell["type"]):
                continue
            for pin, bits in cell["connections"].items():
                if self.is_output(cell["type"], pin, cell):
                    continue
                for index, bit in enumerate(bits):
                    label = pin if len(bits) == 1 else f"{pin}[{index}]"
                    yield f"{name}/{label}", (name, label), bit
        for name, port in self.ports.items():
            if port["direction"] != "output":
                continue
            for index, bit in enumerate(port["bits"]):
                label = name if len(port["bits"]) == 1 else f"{name}[{index}]"
                yield f"port:{label}", ("port", label), bit


# Prove each sink equal in both netlists with z3, one query a sink; a sink not proved equal counts as changed
def prove(old, new, old_sinks, sinks):
    if not sinks:
        return []
    lines = ["(set-option :timeout 20000)"]
    leaves = set()
    old_defined = {}
    new_defined = {}
    queries = []
    for key, owner, pin, bit in sinks:
        old_term = old.smt(old_sinks[key], "o", lines, leaves, old_defined)
        new_term = new.smt(bit, "n", lines, leaves, new_defined)
        queries.append(f"(push 1)(assert (distinct {old_term} {new_term}))(check-sat)(pop 1)")
    lines.extend(queries)
    result = subprocess.run(["z3", "-in"], input="\n".join(lines) + "\n", capture_output=True, text=True)
    answers = result.stdout.split()
    if len(answers) != len(sinks) or any(a not in ("sat", "unsat", "unknown") for a in answers):
        raise SystemExit(f"cones: z3 gave {len(answers)} answers for {len(sinks)} queries: {result.stderr[:500]}")
    changed = []
    for sink, answer in zip(sinks, answers):
        if answer != "unsat":
            changed.append(sink)
            if answer == "unknown":
                print(f"cones: {sink[0]} undecided, taken as changed")
    print(f"cones: {answers.count('unsat')} proved equal, {answers.count('sat')} differ, "
          f"{answers.count('unknown')} undecided")
    return changed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="flattened release netlist (Yosys JSON)")
    parser.add_argument("--new", required=True, help="flattened patched netlist (Yosys JSON)")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--macro", nargs="*", default=[], help="Liberty of macros and hardened blocks")
    parser.add_argument("--top", default="tsc_top")
    parser.add_argument("--plan", required=True, help="Tcl plan for the ECO stage")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    liberty = read_liberty(args.liberty)
    for path in args.macro:
        for name, cell in read_liberty(path).items():
            cell["stateful"] = True
            liberty[name] = cell
    print(f"cones: {len(liberty)} cells read from the Liberty")
    old = Netlist(args.old, args.top, liberty)
    new = Netlist(args.new, args.top, liberty)
    print(f"cones: {len(old.cells)} cells in the release netlist, {len(new.cells)} in the patched one")

    # Compare every sink by its function of the leaves
    old_sinks = {key: bit for key, _, bit in old.sinks()}
    changed = []
    added_registers = set()
    compared = 0
    unproved = []
    for key, (owner, pin), bit in new.sinks():
        if owner != "port" and owner not in old.cells:
            added_registers.add(owner)
            changed.append((key, owner, pin, bit))
            continue
        if key not in old_sinks:
            raise SystemExit(f"cones: {key} is new on an existing cell")
        compared += 1
        if new.structure(bit) == old.structure(old_sinks[key]):
            continue
        if new.value(bit) != old.value(old_sinks[key]):
            changed.append((key, owner, pin, bit))
            continue
        unproved.append((key, owner, pin, bit))
    print(f"cones: {len(unproved)} sinks differ in structure but not in simulation, proving them")
    changed.extend(prove(old, new, old_sinks, unproved))
    new_keys = {key for key, _, _ in new.sinks()}
    removed = sorted({key.rsplit("/", 1)[0] for key in old_sinks if key not in new_keys})
    if removed:
        raise SystemExit(f"cones: cells of the release are gone from the patched netlist: {removed[:10]}")
    print(f"cones: {compared} sink pins compared, {len(changed)} changed, {len(added_registers)} new cells")
    for key, _, _, _ in changed:
        print(f"cones: changed {key}")

    # Collect the logic cones of the changed sinks, back to registers, macros, ports and constants
    cone_cells = {}
    nets = {}

    def reference(bit):
        source = new.source(bit)
        if source[0] == "const":
            if source[1] not in ("0", "1"):
                raise SystemExit(f"cones: constant {source[1]} in a cone")
            return f"const {source[1]}"
        if source[0] == "port":
            return f"port {{{source[1]}}}"
        if source[0] == "pin":
            return f"pin {{{source[1]}}} {{{source[2]}}}"
        if source[0] == "undriven":
            raise SystemExit(f"cones: undriven bit {bit} in a cone")
        if bit not in nets:
            nets[bit] = f"eco_net_{len(nets)}"
        return f"net {nets[bit]}"

    stack = [bit for _, _, _, bit in changed]
    while stack:
        bit = stack.pop()
        source = new.source(bit)
        if source[0] != "logic" or source[1] in cone_cells:
            continue
        cell = new.cells[source[1]]
        cone_cells[source[1]] = cell
        for pin, bits in cell["connections"].items():
            if not new.is_output(cell["type"], pin, cell):
                stack.extend(bits)

    # Write the plan: new registers, new logic cells and the sinks to reconnect
    lines = ["# generated by eco/overrun_irq/cones.py from the release and patched netlists", ""]
    lines.append("set eco_registers {")
    for name in sorted(added_registers):
        cell = new.cells[name]
        pins = " ".join(f"{pin} {{{reference(bits[0])}}}" for pin, bits in sorted(cell["connections"].items())
                        if not new.is_output(cell["type"], pin, cell))
        lines.append(f"  {{{{{name}}} {cell['type']} {{{pins}}}}}")
    lines.append("}")
    lines.append("set eco_cells {")
    for index, (name, cell) in enumerate(sorted(cone_cells.items())):
        pins = []
        for pin, bits in sorted(cell["connections"].items()):
            pins.append(f"{pin} {{{reference(bits[0])}}}")
        lines.append(f"  {{eco_cell_{index} {cell['type']} {{{' '.join(pins)}}} {{{name}}}}}")
    lines.append("}")
    lines.append("set eco_sinks {")
    for key, owner, pin, bit in changed:
        if owner in added_registers:
            continue
        if owner == "port":
            lines.append(f"  {{port {{{pin}}} {{{reference(bit)}}}}}")
        else:
            lines.append(f"  {{pin {{{owner}}} {{{pin}}} {{{reference(bit)}}}}}")
    lines.append("}")
    open(args.plan, "w").write("\n".join(lines) + "\n")

    masters = defaultdict(int)
    for cell in cone_cells.values():
        masters[cell["type"]] += 1
    with open(args.report, "w") as report:
        report.write(f"sink pins compared: {compared}\n")
        report.write(f"changed sinks: {len([c for c in changed if c[1] not in added_registers])}\n")
        for key, owner, _, _ in changed:
            report.write(f"  {key}{' (new register)' if owner in added_registers else ''}\n")
        report.write(f"new registers: {len(added_registers)}\n")
        report.write(f"logic cells in the changed cones: {len(cone_cells)}\n")
        for master, count in sorted(masters.items()):
            report.write(f"  {master} {count}\n")
        report.write(f"new nets: {len(nets)}\n")
    print(open(args.report).read(), end="")


if __name__ == "__main__":
    sys.setrecursionlimit(10000)
    main()
