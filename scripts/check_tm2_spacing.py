#!/usr/bin/env python3
"""TopMetal2 spacing of wide lines with a long parallel run (IHP SG13G2 rule TM2.bR)."""

import argparse
import sys
from pathlib import Path

import klayout.db as db

# TopMetal2 drawing, GDS layer 134 datatype 0
TM2_LAYER = (134, 0)

WIDE_UM = 5.0
RUN_UM = 50.0
SPACE_UM = 5.0


def normalised(pair):
    edges = []
    for edge in (pair.first, pair.second):
        a, b = sorted([(edge.p1.x, edge.p1.y), (edge.p2.x, edge.p2.y)])
        edges.append((a, b))
    return tuple(sorted(edges))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--top", help="top cell, when the file has more than one")
    parser.add_argument("--expect-shapes", action="store_true", help="fail when the layer is empty")
    args = parser.parse_args()

    path = Path(args.gds)
    if not path.is_file():
        print(f"check_tm2_spacing: {path}: no such file")
        return 1

    layout = db.Layout()
    layout.read(str(path))
    if args.top:
        cell = layout.cell(args.top)
        if cell is None:
            print(f"check_tm2_spacing: {path}: no cell {args.top}")
            return 1
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            print(f"check_tm2_spacing: {path}: {len(tops)} top cells, name one with --top")
            return 1
        cell = tops[0]

    dbu = layout.dbu
    layer = layout.find_layer(*TM2_LAYER)
    raw = db.Region(cell.begin_shapes_rec(layer)) if layer is not None else db.Region()
    shapes = raw.count()
    print(f"{path}: cell {cell.name}, TopMetal2 {TM2_LAYER[0]}/{TM2_LAYER[1]}: {shapes} shapes")
    if shapes == 0:
        if args.expect_shapes:
            print("check_tm2_spacing: FAIL, no TopMetal2 shapes where some are expected")
            return 1
        print("check_tm2_spacing: PASS, no TopMetal2 shapes")
        return 0

    # wide parts
    # A line is wide where its narrower dimension exceeds 5 um. Shrinking by half of that and growing
    # back keeps exactly those parts, so a long line 5 um wide or less drops out however long it is.
    merged = raw.merged()
    half = round(WIDE_UM / 2 / dbu)
    wide = merged.sized(-half).sized(half) & merged
    print(f"merged polygons {merged.count()}, wide polygons {wide.count()}")

    # wide against every line, parallel run over 50 um
    # Shielding stays off, because each wide part lies on its own line and would hide every neighbour.
    # Both sides of a pair then come back, so pairs are kept once.
    run = round(RUN_UM / dbu) + 1
    space = round(SPACE_UM / dbu)
    found = merged.separation_check(wide, space, False, db.Region.Projection, None, run, None, False)
    violations = {}
    for pair in found.each():
        violations.setdefault(normalised(pair), pair)

    # closest neighbour of a wide line over such a run, for the record
    reach = round(100.0 / dbu)
    nearby = merged.separation_check(wide, reach, False, db.Region.Projection, None, run, None, False)
    gaps = [pair.distance() for pair in nearby.each()]

    for index, key in enumerate(sorted(violations), 1):
        pair = violations[key]
        box = pair.bbox()
        edges = " | ".join(f"({a[0] * dbu:g},{a[1] * dbu:g};{b[0] * dbu:g},{b[1] * dbu:g})" for a, b in key)
        print(f"violation {index}: space {pair.distance() * dbu:.3f} um between "
              f"({box.left * dbu:.3f}, {box.bottom * dbu:.3f}) and ({box.right * dbu:.3f}, {box.top * dbu:.3f}), edges {edges}")

    if gaps:
        print(f"minimum space beside a wide line over a run above {RUN_UM:g} um: {min(gaps) * dbu:.3f} um")
    else:
        print(f"no line within 100 um beside a wide line over a run above {RUN_UM:g} um")
    if violations:
        print(f"check_tm2_spacing: FAIL, {len(violations)} violations of TM2.bR")
        return 1
    print("check_tm2_spacing: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
