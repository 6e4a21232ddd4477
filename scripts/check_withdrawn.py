#!/usr/bin/env python3
"""Fails if a netlist, DEF, LEF, library list, GDS, SDC or SPEF of the build names a withdrawn SRAM macro."""

import argparse
import gzip
import sys
from pathlib import Path

WITHDRAWN = [b"RM_IHPSG13_1P_2048x64"]

# netlists, layouts, abstracts, libraries, the lists that name them, constraints and parasitics
SUFFIXES = {
    ".v", ".sv", ".vg", ".def", ".lef", ".tlef", ".gds", ".gds2", ".gdsii", ".oas", ".odb",
    ".lib", ".libs", ".list", ".f", ".mk", ".tcl", ".cdl", ".spice", ".json", ".sdc", ".spef",
}
CHUNK = 1 << 22


def kind_of(path):
    suffixes = path.suffixes
    if suffixes and suffixes[-1] == ".gz":
        suffixes = suffixes[:-1]
    return suffixes[-1] if suffixes else ""


def names_in(path):
    """The withdrawn names that the file holds, read in chunks so that a large GDS costs little memory."""
    opener = gzip.open if path.suffix == ".gz" else open
    longest = max(map(len, WITHDRAWN))
    found, tail = set(), b""
    with opener(path, "rb") as stream:
        while chunk := stream.read(CHUNK):
            window = tail + chunk
            found |= {name for name in WITHDRAWN if name in window}
            tail = window[-longest:]
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", nargs="?", default="build", help="the build folder (default: build)")
    args = parser.parse_args()

    root = Path(args.folder)
    if not root.is_dir():
        print(f"check_withdrawn: {root} does not exist, so nothing was checked", file=sys.stderr)
        return 2

    checked, offenders = 0, []
    for path in sorted(root.resolve().rglob("*")):
        if not path.is_file() or kind_of(path) not in SUFFIXES:
            continue
        try:
            found = names_in(path)
        except OSError as error:
            print(f"check_withdrawn: cannot read {path}: {error}", file=sys.stderr)
            return 2
        checked += 1
        if found:
            offenders.append((path, sorted(name.decode() for name in found)))

    if not checked:
        print(f"check_withdrawn: {root} holds no netlist, layout, LEF, library list, SDC or SPEF, so nothing was checked", file=sys.stderr)
        return 2
    for path, names in offenders:
        print(f"check_withdrawn: {path} names {', '.join(names)}")
    if offenders:
        print(f"check_withdrawn: FAIL, {len(offenders)} of {checked} files name a withdrawn macro")
        return 1
    print(f"check_withdrawn: pass, none of {checked} files names a withdrawn macro")
    return 0


if __name__ == "__main__":
    sys.exit(main())
