#!/usr/bin/env python3
"""Closest approach of a top's own wires to its partitions' outlines, by metal layer, for the fill notes."""

import argparse
import sys

import klayout.db as db

LAYERS = {"Metal1": (8, 0), "Metal2": (10, 0), "Metal3": (30, 0), "Metal4": (50, 0), "Metal5": (67, 0),
          "TopMetal1": (126, 0), "TopMetal2": (134, 0)}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--partition", required=True, help="the partition's cell name")
    parser.add_argument("--within", type=float, default=5.0, help="search distance in um")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    outlines = db.Region()
    for inst in top.each_inst():
        if inst.cell.name == args.partition:
            outlines.insert(inst.bbox())
    if outlines.is_empty():
        sys.exit(f"fill_edge_gap: no instance of {args.partition} in {args.gds}")
    print(f"{outlines.count()} instances of {args.partition}")
    print(f"{'layer':10s} {'wires':>7s} {'closest_um':>10s}")
    for name, (number, datatype) in LAYERS.items():
        index = layout.find_layer(number, datatype)
        # the top cell's own shapes: its wires and straps, not its cells'
        wires = db.Region(top.shapes(index)) if index is not None else db.Region()
        pairs = (wires - outlines).separation_check(outlines, int(args.within / layout.dbu))
        closest = min((pair.distance() for pair in pairs.each()), default=None)
        text = f"{closest * layout.dbu:.2f}" if closest is not None else f">{args.within:.1f}"
        print(f"{name:10s} {wires.count():7d} {text:>10s}")


if __name__ == "__main__":
    main()
