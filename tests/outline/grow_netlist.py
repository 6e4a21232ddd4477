#!/usr/bin/env python3
"""Copies a level's netlist with unconnected flops added, as an ECO that outgrew the outline would."""
import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--module", required=True)
    parser.add_argument("--cell", default="sg13g2_dfrbpq_1")
    parser.add_argument("--count", type=int, required=True)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    text = args.netlist.read_text()
    start = re.search(rf"^module {re.escape(args.module)}\b", text, re.M)
    if not start:
        sys.exit(f"grow_netlist: no module {args.module} in {args.netlist}")
    end = text.find("\nendmodule", start.end())
    if end < 0:
        sys.exit(f"grow_netlist: module {args.module} has no end")
    added = "".join(f"\n  {args.cell} outline_test_{index} ();" for index in range(args.count))
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(text[:end] + added + text[end:])
    print(f"grow_netlist: {args.count} x {args.cell} added to {args.module} in {args.out}")


if __name__ == "__main__":
    main()
