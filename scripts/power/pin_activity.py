#!/usr/bin/env python3
"""SAIF of one scope of a gate-level run, with the cells' pins given the toggles of their wires."""

import argparse
import re
import sys
from pathlib import Path

ENTRY = re.compile(r"^\s*\((\S+) (\(T0 \d+\) \(T1 \d+\).*\))\)\s*$")
INSTANCE = re.compile(r"^\s*\(INSTANCE (\S+)\s*$")
CELL = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\((.*?)\)(?=\s*[,)]|\s*$)", re.S)
BIT = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bh][0-9a-fA-F]+")


def saif_name(token):
    """A netlist name as the simulator writes it: escapes dropped, bus bits with escaped brackets."""
    if token.startswith("\\"):
        return token[1:]
    match = re.fullmatch(r"(.+)\[(\d+)\]", token)
    return f"{match.group(1)}\\[{match.group(2)}\\]" if match else token


def read_scope(path, scope):
    """Header lines, and the lines of the scope's own body, from a SAIF file."""
    header, body, stack = [], [], []
    depth_in_scope = None
    for line in path.read_text().splitlines():
        match = INSTANCE.match(line)
        if depth_in_scope is None:
            if match:
                stack.append(match.group(1))
                if stack == scope:
                    depth_in_scope = 0
            elif line.strip() == "(NET" and stack:
                stack.append("")
            elif line.strip() == ")" and stack:
                stack.pop()
            elif not stack and not line.lstrip().startswith(("(SAIFILE", ")")):
                header.append(line)
            continue
        if match or line.strip() == "(NET":
            depth_in_scope += 1
        elif line.strip() == ")":
            if depth_in_scope == 0:
                break
            depth_in_scope -= 1
        body.append(line)
    if depth_in_scope is None:
        sys.exit(f"pin_activity: {path} has no scope {'/'.join(scope)}")
    return header, body


def wire_toggles(body):
    """Entries of the scope's own nets, which stand before its first child instance."""
    toggles = {}
    for line in body:
        if INSTANCE.match(line):
            break
        match = ENTRY.match(line)
        if match:
            toggles[match.group(1)] = match.group(2)
    return toggles


def cell_pins(netlist):
    """Each cell with its pins and the single-bit wire or constant on each."""
    cells = []
    text = netlist.read_text()
    for master, name, connections in CELL.findall(text):
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        pins = []
        for pin, expression in CONNECTION.findall(connections):
            expression = expression.strip()
            if expression.startswith("{"):
                bits = BIT.findall(expression)
                pins += [(f"{pin}\\[{len(bits) - 1 - index}\\]", bit) for index, bit in enumerate(bits)]
            elif expression:
                pins.append((pin, expression))
        cells.append((saif_name(name.strip()), pins))
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("saif", type=Path)
    parser.add_argument("--scope", required=True, help="path of the level in the run, such as eqam_tb/dut")
    parser.add_argument("--netlist", type=Path, help="the level's netlist, whose cells take their wires' toggles")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    scope = args.scope.split("/")
    header, body = read_scope(args.saif, scope)
    duration = next((int(word) for line in header for word in re.findall(r"\(DURATION (\d+)\)", line)), None)
    if duration is None:
        sys.exit(f"pin_activity: {args.saif} gives no DURATION")

    added = []
    missing = 0
    if args.netlist:
        toggles = wire_toggles(body)
        constant = {"0": f"(T0 {duration}) (T1 0) (TZ 0) (TX 0) (TB 0) (TC 0)",
                    "1": f"(T0 0) (T1 {duration}) (TZ 0) (TX 0) (TB 0) (TC 0)"}
        for name, pins in cell_pins(args.netlist):
            entries = []
            for pin, wire in pins:
                if re.fullmatch(r"1'b[01]", wire):
                    entries.append(f"      ({pin} {constant[wire[-1]]})")
                elif saif_name(wire) in toggles:
                    entries.append(f"      ({pin} {toggles[saif_name(wire)]})")
                else:
                    missing += 1
            if entries:
                added += [f"    (INSTANCE {name}", "     (NET"] + entries + ["     )", "    )"]
        print(f"pin_activity: {len(toggles)} wires, {len(added)} lines of cell pins, "
              f"{missing} pins on wires without toggles (ports)")

    lines = [line for line in header if line.startswith("//")] + ["(SAIFILE"]
    lines += [line for line in header if not line.startswith("//")]
    for depth, name in enumerate(scope):
        lines.append(" " * (depth + 1) + f"(INSTANCE {name}")
    lines += body + added
    for depth in reversed(range(len(scope))):
        lines.append(" " * (depth + 1) + ")")
    lines.append(")")
    args.out.write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
