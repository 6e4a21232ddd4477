#!/usr/bin/env python3
"""Supply feed points of one partition copy, taken from the routed top, as a sign-off [power] fragment."""

import argparse
import re
import sys
from pathlib import Path

NETS = ("VDD", "VSS")
LOWER = "TopMetal1"
UPPER = "TopMetal2"


def read_def(path):
    text = Path(path).read_text()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    return text, units


def section(text, name):
    match = re.search(rf"^{name}\b.*?^END {name}\b", text, re.M | re.S)
    if not match:
        raise SystemExit(f"supply_points: no {name} section")
    return match.group(0)


def statements(block):
    return [s.strip() for s in block.split(";")]


def via_layers(text):
    layers = {}
    for statement in statements(section(text, "VIAS")):
        match = re.match(r"- (\S+)", statement)
        found = re.search(r"\+ LAYERS (\S+) \S+ (\S+)", statement)
        if match and found:
            layers[match.group(1)] = {found.group(1), found.group(2)}
    return layers


# special net routes
# Each NEW segment is "LAYER WIDTH [+ SHAPE X] ( x y ) [( x y ) ...] [VIA]". A '*' repeats the
# previous coordinate. Returns wires as (layer, width, points) and vias as (name, point).
def special_routes(text, net):
    block = section(text, "SPECIALNETS")
    match = re.search(rf"^\s*- {net} .*?;", block, re.M | re.S)
    if not match:
        raise SystemExit(f"supply_points: no special net {net}")
    body = match.group(0)
    wires, vias = [], []
    for segment in re.split(r"\+ (?:ROUTED|FIXED|COVER|SHIELD \S+)|\bNEW\b", body)[1:]:
        tokens = re.sub(r"\+ SHAPE \S+|\+ STYLE \S+|\+ MASK \S+", " ", segment).replace(";", " ").split()
        if len(tokens) < 2:
            continue
        layer, width = tokens[0], int(tokens[1])
        points, last, index = [], None, 2
        while index < len(tokens):
            if tokens[index] == "(":
                x, y = tokens[index + 1], tokens[index + 2]
                extension = tokens[index + 3] != ")"
                x = last[0] if x == "*" else int(x)
                y = last[1] if y == "*" else int(y)
                last = (x, y)
                points.append(last)
                index += 5 if extension else 4
            elif tokens[index] == "+":
                break
            else:
                vias.append((tokens[index], last))
                index += 1
        if len(points) > 1:
            wires.append((layer, width, points))
    return wires, vias


def wire_rectangles(wires, layer):
    rectangles = []
    for wire_layer, width, points in wires:
        if wire_layer != layer:
            continue
        half = width // 2
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            rectangles.append((min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half))
    return rectangles


def pin_rectangles(text, net, layer):
    rectangles = []
    for statement in statements(section(text, "PINS")):
        if not re.search(rf"\+ NET {net}\b", statement):
            continue
        for port in re.split(r"\+ PORT", statement):
            shape = re.search(rf"\+ LAYER {layer} \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", port)
            if not shape or not place:
                continue
            if place.group(3) != "N":
                raise SystemExit("supply_points: pin shapes other than N are not handled")
            x, y = int(place.group(1)), int(place.group(2))
            x0, y0, x1, y1 = (int(v) for v in shape.groups())
            rectangles.append((x + x0, y + y0, x + x1, y + y1))
    return rectangles


def inside(point, rectangles):
    x, y = point
    return any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in rectangles)


# placement transform
# DEF places a cell by the lower left corner of its turned outline, so the shift depends on the
# orientation and on the outline's width and height.
def transform(orient, origin, width, height):
    ox, oy = origin
    forms = {
        "N": lambda x, y: (ox + x, oy + y),
        "S": lambda x, y: (ox + width - x, oy + height - y),
        "FN": lambda x, y: (ox + width - x, oy + y),
        "FS": lambda x, y: (ox + x, oy + height - y),
        "W": lambda x, y: (ox + height - y, oy + x),
        "E": lambda x, y: (ox + y, oy + width - x),
        "FW": lambda x, y: (ox + y, oy + x),
        "FE": lambda x, y: (ox + height - y, oy + width - x),
    }
    return forms[orient]


def inverse(orient, origin, width, height):
    ox, oy = origin
    forms = {
        "N": lambda x, y: (x - ox, y - oy),
        "S": lambda x, y: (ox + width - x, oy + height - y),
        "FN": lambda x, y: (ox + width - x, y - oy),
        "FS": lambda x, y: (x - ox, oy + height - y),
        "W": lambda x, y: (y - oy, ox + height - x),
        "E": lambda x, y: (oy + width - y, x - ox),
        "FW": lambda x, y: (y - oy, x - ox),
        "FE": lambda x, y: (oy + width - y, ox + height - x),
    }
    return forms[orient]


def instances(text, master):
    found = {}
    for match in re.finditer(rf"^\s*- (\S+) {master} .*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", section(text, "COMPONENTS"), re.M):
        found[match.group(1)] = ((int(match.group(2)), int(match.group(3))), match.group(4))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", default="build/eqam_top/layout/6_final.def")
    parser.add_argument("--part", default="build/eqam_part/layout/6_final.def")
    parser.add_argument("--master", default="eqam_part")
    parser.add_argument("--instance", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--command", default="make supply-points")
    args = parser.parse_args()

    top_text, top_units = read_def(args.top)
    part_text, part_units = read_def(args.part)
    die = [int(v) for v in re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", part_text, re.M).groups()]
    if die[:2] != [0, 0]:
        raise SystemExit("supply_points: the partition's outline must start at the origin")
    scale = top_units / part_units
    width, height = round(die[2] * scale), round(die[3] * scale)

    placed = instances(top_text, args.master)
    if args.instance not in placed:
        raise SystemExit(f"supply_points: no instance {args.instance} of {args.master}; found {sorted(placed)}")
    joining = {name for name, layers in via_layers(top_text).items() if layers == {LOWER, UPPER}}

    sources = {}
    for net in NETS:
        part_wires, _ = special_routes(part_text, net)
        part_shapes = [tuple(round(v * scale) for v in r) for r in wire_rectangles(part_wires, LOWER)]
        pin_shapes = [tuple(round(v * scale) for v in r) for r in pin_rectangles(part_text, net, LOWER)]
        if not part_shapes or not pin_shapes:
            raise SystemExit(f"supply_points: the partition has no {LOWER} wires or pins on {net}")
        top_wires, top_vias = special_routes(top_text, net)
        straps = wire_rectangles(top_wires, UPPER)

        # vias onto this copy's pins
        for name, (origin, orient) in sorted(placed.items()):
            to_top = transform(orient, origin, width, height)
            to_part = inverse(orient, origin, width, height)
            corners = [to_top(x, y) for x, y in ((0, 0), (width, height))]
            box = (min(c[0] for c in corners), min(c[1] for c in corners), max(c[0] for c in corners), max(c[1] for c in corners))
            points = []
            for via, point in top_vias:
                if via not in joining or not inside(point, [box]):
                    continue
                local = to_part(*point)
                if not inside(local, pin_shapes):
                    continue
                if not inside(point, straps):
                    raise SystemExit(f"supply_points: {net} via at {point} is on no {UPPER} strap")
                if not inside(local, part_shapes):
                    raise SystemExit(f"supply_points: {net} point {local} of {name} is on none of the partition's {LOWER} wires")
                points.append(local)
            points = sorted(set(points))

            # every crossing of a strap with a pin must carry a via
            # A strap that only grazes the end of a pin has no room for a via and is no feed, so a
            # crossing counts where the strap's centre line lies on the pin.
            crossings = grazing = 0
            for x0, y0, x1, y1 in pin_shapes:
                corners = [to_top(x, y) for x, y in ((x0, y0), (x1, y1))]
                pin = (min(c[0] for c in corners), min(c[1] for c in corners), max(c[0] for c in corners), max(c[1] for c in corners))
                for strap in straps:
                    if not (strap[0] < pin[2] and pin[0] < strap[2] and strap[1] < pin[3] and pin[1] < strap[3]):
                        continue
                    centre = ((strap[0] + strap[2]) / 2, (strap[1] + strap[3]) / 2)
                    if (strap[2] - strap[0] > strap[3] - strap[1] and pin[1] <= centre[1] <= pin[3]) or (
                        strap[2] - strap[0] <= strap[3] - strap[1] and pin[0] <= centre[0] <= pin[2]
                    ):
                        crossings += 1
                    else:
                        grazing += 1
            if grazing:
                print(f"{name} {net}: {grazing} strap ends graze a pin without a via")
            if crossings != len(points):
                raise SystemExit(f"supply_points: {name} {net} has {crossings} strap crossings but {len(points)} vias")
            print(f"{name} {orient} at ({origin[0] / top_units:.3f}, {origin[1] / top_units:.3f}): {net} {len(points)} points")
            if name == args.instance:
                if not points:
                    raise SystemExit(f"supply_points: {name} has no {net} feed points")
                sources[net] = points

    lines = [
        f"# generated by scripts/supply_points.py ({args.command}) from {args.top}, do not edit",
        f"# {args.instance}: where the top's {UPPER} straps land on the partition's {LOWER} pins",
        "[power]",
    ]
    for net in NETS:
        lines.append(f"sources.{net} = [")
        for x, y in sources[net]:
            lines.append(f'  ["{LOWER}", {x / top_units:.3f}, {y / top_units:.3f}],')
        lines.append("]")
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"{args.out}: {args.instance}, " + ", ".join(f"{net} {len(sources[net])}" for net in NETS))


if __name__ == "__main__":
    sys.exit(main())
