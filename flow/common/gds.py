#!/usr/bin/env python3
"""Streams a routed level to GDS: its DEF, with the layouts of its cells, SRAMs and partitions."""

import argparse
import re
import sys
import tempfile
from pathlib import Path

import klayout.db as db


def fail(text):
    sys.exit(f"gds: {text}")


def def_vias(path):
    """Via placements in the DEF's wiring, counted by name, and the names that its VIAS section defines."""
    defined, placed = set(), {}
    section = None
    via_name = re.compile(r"^\s*-\s+(\S+)")
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] in ("VIAS", "NETS", "SPECIALNETS") and section is None:
            section = words[0]
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue
        if section == "VIAS" and (match := via_name.match(line)):
            defined.add(match[1])
        elif section in ("NETS", "SPECIALNETS"):
            # a via follows a point: ( x y ) NAME, with an optional DO n BY m STEP for arrays
            for match in re.finditer(r"\)\s+([A-Za-z_][\w\[\]$.]*)(\s+DO\s+(\d+)\s+BY\s+(\d+))?", line):
                name = match[1]
                if name in ("NEW", "RECT", "VIRTUAL", "MASK"):
                    continue
                count = int(match[3]) * int(match[4]) if match[2] else 1
                placed[name] = placed.get(name, 0) + count
    return defined, placed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, type=Path)
    parser.add_argument("--top", required=True, help="the design's name, which is the GDS's top cell")
    parser.add_argument("--lyt", required=True, type=Path, help="KLayout technology of the kit")
    parser.add_argument("--map", required=True, type=Path, help="layer map for LEF and DEF")
    parser.add_argument("--lef", nargs="+", default=[], type=Path, help="technology, cell, SRAM and partition LEFs")
    parser.add_argument("--gds", nargs="+", default=[], type=Path, help="layouts of the kit's cells and SRAMs")
    parser.add_argument("--block-gds", nargs="*", default=[], type=Path, help="layouts of partitions streamed by this script")
    parser.add_argument("--allow-empty", default="", help="regular expression for cells that may have no layout")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    for path in [args.def_file, args.lyt, args.map, *args.lef, *args.gds, *args.block_gds]:
        if not path.is_file():
            fail(f"{path} is missing")

    # The .lyt names its LEFs relative to the DEF's folder, and a DEF read from elsewhere loses its
    # vias with only a warning. Every path is given here in full instead.
    technology = db.Technology()
    technology.load(str(args.lyt.resolve()))
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [str(path.resolve()) for path in args.lef]
    config.map_file = str(args.map.resolve())
    config.read_lef_with_def = False
    options.lefdef_config = config

    merged = db.Layout()
    merged.read(str(args.def_file), options)
    top = merged.cell(args.top)
    if top is None:
        fail(f"{args.def_file} holds no cell {args.top}")

    # The LEF views of the cells are cleared and their GDS layouts read in their place.
    for cell in merged.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in args.gds:
        merged.read(str(path))

    # A partition's via cells come from its own DEF and may share a name with other vias here, so
    # they are renamed after the partition before they join. Its copies of the kit's cells and SRAMs
    # are emptied first, because reading adds a cell's shapes to the one of its name already here.
    drawn_here = {cell.name for cell in merged.each_cell()
                  if not cell.is_empty() and not cell.name.startswith("VIA_") and cell.cell_index() != top.cell_index()}
    with tempfile.TemporaryDirectory() as scratch:
        for path in args.block_gds:
            block = db.Layout()
            block.read(str(path))
            name = block.top_cell().name
            for cell_name in sorted(drawn_here):
                if block.has_cell(cell_name):
                    cell = block.cell(cell_name)
                    cell.prune_subcells()
                    cell.clear()
            for cell in block.each_cell():
                if cell.name.startswith("VIA_"):
                    cell.name = f"{name}_{cell.name}"
            renamed = Path(scratch) / path.name
            block.write(str(renamed))
            merged.read(str(renamed))

    out = db.Layout()
    out.dbu = merged.dbu
    out.create_cell(args.top).copy_tree(top)
    faults = []
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    for cell in out.each_cell():
        if cell.is_empty() and not (allowed and allowed.fullmatch(cell.name)):
            faults.append(f"cell {cell.name} has no layout")
    for cell in out.top_cells():
        if cell.name != args.top:
            faults.append(f"cell {cell.name} is not placed under {args.top}")

    # Every via of the DEF must be a placed, drawn cell of the GDS.
    defined, placed = def_vias(args.def_file)
    for path in args.lef:
        defined |= set(re.findall(r"^VIA\s+(\S+)", path.read_text(errors="replace"), re.MULTILINE))
    drawn = {}
    out_top = out.cell(args.top)
    for instance in out_top.each_inst():
        name = instance.cell.name
        if name.startswith("VIA_"):
            drawn[name[4:]] = drawn.get(name[4:], 0) + instance.size()
    via_names = {name for name in placed if name in defined}
    wanted = sum(placed[name] for name in via_names)
    found = sum(drawn.values())
    for name in sorted(via_names):
        if drawn.get(name, 0) != placed[name]:
            faults.append(f"via {name}: {placed[name]} in the DEF, {drawn.get(name, 0)} in the GDS")
    if wanted == 0:
        faults.append("the DEF places no via that the GDS could carry")

    if faults:
        for fault in faults[:20]:
            print(f"gds: {fault}")
        fail(f"{len(faults)} faults, nothing written")
    # Without timestamps the same layout gives the same file, which sign-off's record of a block's
    # GDS depends on.
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.gds2_write_timestamps = False
    out.write(str(args.out), save)
    print(f"gds: {args.out}: {sum(1 for _ in out.each_cell())} cells, {found} vias of {len(via_names)} kinds, as in the DEF")


if __name__ == "__main__":
    main()
