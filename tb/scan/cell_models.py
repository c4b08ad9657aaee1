#!/usr/bin/env python3
"""Zero-delay cell models from Liberty"""

import argparse
import re
import sys


def read_liberty(path):
    """Return {cell: {"pins": {name: {attr: value}}, "groups": [(kind, args, {attr: value})]}}."""
    cells = {}
    stack = []
    cell = None
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"\\\n", " ", text)
    for line in text.splitlines():
        line = line.strip()
        opening = re.match(r"(\w+)\s*\(([^)]*)\)\s*\{", line)
        if opening:
            kind, args = opening.group(1), opening.group(2).strip().strip('"')
            stack.append((kind, args, {}))
            if kind == "cell":
                cell = {"pins": {}, "groups": []}
                cells[args] = cell
            continue
        if line.startswith("}"):
            kind, args, attrs = stack.pop()
            if cell is None:
                continue
            if kind == "pin" and len(stack) >= 1 and stack[-1][0] == "cell":
                cell["pins"][args] = attrs
            elif kind in ("ff", "latch", "statetable") and stack and stack[-1][0] == "cell":
                cell["groups"].append((kind, args, attrs))
            continue
        attribute = re.match(r"(\w+)\s*:\s*(.*?)\s*;\s*$", line)
        if attribute and stack:
            stack[-1][2][attribute.group(1)] = attribute.group(2).strip('"')
    return cells


def expression(function, state):
    """Turn a Liberty function into a Verilog expression."""
    result = function.replace("*", " & ").replace("+", " | ").replace("^", " ^ ").replace("!", "~")
    for name, verilog in state.items():
        result = re.sub(rf"\b{name}\b", verilog, result)
    result = re.sub(r"\b1\b", "1'b1", result)
    result = re.sub(r"\b0\b", "1'b0", result)
    return result


def model(name, cell):
    pins = cell["pins"]
    inputs = [pin for pin, attrs in pins.items() if attrs.get("direction") == "input"]
    outputs = [pin for pin, attrs in pins.items() if attrs.get("direction") == "output"]
    if any(attrs.get("direction") == "inout" for attrs in pins.values()):
        raise ValueError(f"{name}: inout pins are not modelled")
    if any("three_state" in attrs for attrs in pins.values()):
        raise ValueError(f"{name}: three-state outputs are not modelled")
    lines = [f"module {name} ({', '.join(outputs + inputs)});"]
    lines += [f"  input {pin};" for pin in inputs]
    lines += [f"  output {pin};" for pin in outputs]
    state = {}

    for kind, args, attrs in cell["groups"]:
        if kind == "ff":
            true_name, inverted_name = [part.strip() for part in args.split(",")]
            state = {true_name: "state", inverted_name: "~state"}
            clock = attrs["clocked_on"]
            edge = f"negedge {clock[1:]}" if clock.startswith("!") else f"posedge {clock}"
            events = [edge]
            body = []
            for control, value in (("clear", "1'b0"), ("preset", "1'b1")):
                if control in attrs:
                    pin = attrs[control]
                    active = pin.startswith("!")
                    pin = pin.lstrip("!")
                    events.append(f"{'negedge' if active else 'posedge'} {pin}")
                    body.append((f"{'~' if active else ''}{pin}", value))
            lines.append("  reg state;")
            lines.append(f"  always @({' or '.join(events)})")
            keyword = "if"
            for condition, value in body:
                lines.append(f"    {keyword} ({condition}) state <= {value};")
                keyword = "else if"
            prefix = "    else " if body else "    "
            lines.append(f"{prefix}state <= {expression(attrs['next_state'], {})};")
        elif kind == "latch":
            true_name, inverted_name = [part.strip() for part in args.split(",")]
            state = {true_name: "state", inverted_name: "~state"}
            lines.append("  reg state;")
            lines.append("  always_latch begin")
            keyword = "if"
            for control, value in (("clear", "1'b0"), ("preset", "1'b1")):
                if control in attrs:
                    lines.append(f"    {keyword} ({expression(attrs[control], {})}) state = {value};")
                    keyword = "else if"
            lines.append(f"    {keyword} ({expression(attrs['enable'], {})}) state = {expression(attrs['data_in'], {})};")
            lines.append("  end")
        elif kind == "statetable":
            # Integrated clock gates: the enable latch is open while CLK is low
            columns = args.split('"')[0].replace(",", " ").split()
            enables = [pin for pin in columns if pin != "CLK"]
            if columns[0] != "CLK" or not set(enables) <= {"GATE", "SCE"}:
                raise ValueError(f"{name}: statetable {args} is not a clock gate")
            state = {"int_GATE": "enable"}
            lines.append("  reg enable;")
            lines.append(f"  always_latch if (!CLK) enable = {' | '.join(enables)};")

    for pin in outputs:
        function = pins[pin].get("function") or pins[pin].get("state_function")
        if function is None:
            raise ValueError(f"{name}: output {pin} has no function")
        lines.append(f"  assign {pin} = {expression(function, state)};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def used_cells(netlists):
    cells = set()
    for path in netlists:
        for line in open(path):
            found = re.match(r"\s*(sg13g2_\w+)\s", line)
            if found:
                cells.add(found.group(1))
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()

    library = read_liberty(arguments.liberty)
    wanted = sorted(used_cells(arguments.netlists))
    missing = [cell for cell in wanted if cell not in library]
    if missing:
        sys.exit(f"cells not in {arguments.liberty}: {' '.join(missing)}")

    # Write one module per cell that the netlists use
    with open(arguments.output, "w") as output:
        output.write("// Cell models written from Liberty functions\n`timescale 1ns/1ps\n\n")
        for cell in wanted:
            output.write(model(cell, library[cell]) + "\n")
    print(f"scan: {len(wanted)} cell models written to {arguments.output}")


if __name__ == "__main__":
    main()
