#!/usr/bin/env python3
"""Reads a failed eqcheck job: the points that differ and the nets where one change mends them all."""

import argparse
import json
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("work", help="the job's folder, as tools/equiv.py --work gave it")
    parser.add_argument("--expect", required=True, help="the net that the ECO changes, which must be one that mends all")
    args = parser.parse_args()

    out = Path(args.work) / "out"
    report = json.loads((out / "report.json").read_text())
    if report.get("verdict") != "NOT-EQUIVALENT":
        print(f"cones: the job's verdict is {report.get('verdict')}, not NOT-EQUIVALENT", file=sys.stderr)
        return 1
    log = (out / "eqcheck.log").read_text()
    differ = re.search(r"points that differ, [^(]*\((\d+)\)", log)
    suspects = re.findall(r"suspect: (\S+) \((\S+)\) net (\S+), (.*?); a change here can mend all", log)
    if not differ or not suspects:
        print("cones: the job's log gives no count of differing points or no net that mends all", file=sys.stderr)
        return 1

    print(f"cones: {differ[1]} points of release 1.3's netlist differ from the patched RTL")
    print(f"cones: first difference: {report.get('why')}")
    for cell, kind, net, what in suspects:
        print(f"cones: one change mends all at net {net}, driven by {cell} ({kind}): {what}")
    if args.expect not in [net for _, _, net, _ in suspects]:
        print(f"cones: the ECO changes {args.expect}, which is not a net where one change mends all", file=sys.stderr)
        return 1
    print(f"cones: the ECO changes {args.expect}, one of those nets")
    return 0


if __name__ == "__main__":
    sys.exit(main())
