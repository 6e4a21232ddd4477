#!/usr/bin/env python3
"""Text report and table of one stage's power, from the files that stage_power.tcl writes."""

import argparse
import csv
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

GROUPS = ["clock", "sequential", "combinational", "macro", "pad"]
REGISTER_GROUPS = 15


def load_json(path):
    text = path.read_text()
    starts = [index for index in (text.find("{"), text.find("[")) if index >= 0]
    if not starts:
        sys.exit(f"stage-power: {path} holds no JSON")
    # names keep the timer's escaped brackets, which JSON does not allow
    text = re.sub(r'\\(?!["\\/bfnrtu])', r"\\\\", text[min(starts):])
    return json.loads(text)


def group_power(data):
    """Internal, switching, leakage and total power of each group, in watts."""
    rows = {}
    for name, values in data.items():
        if isinstance(values, dict) and "total" in values:
            rows[name.lower()] = {key: float(values[key]) for key in ("internal", "switching", "leakage", "total")}
    if "total" not in rows:
        sys.exit(f"stage-power: no total in the group report ({', '.join(data)})")
    return rows


def instance_power(data):
    rows = data.get("instances", []) if isinstance(data, dict) else data
    power = {}
    for row in rows:
        power[row["name"].replace("\\", "")] = {key: float(row[key]) for key in ("internal", "switching", "leakage", "total")}
    return power


def unit_of(name, depth, hints):
    """The first DEPTH levels of an instance's hierarchy, with generate indices folded."""
    parts = re.split(r"\.(?![^\[]*\])", name)
    if len(parts) == 1:
        if name.startswith("clk"):
            return "(clock tree)"
        if hints.get(name):
            return unit_of(hints[name], depth, {})
        return "(top level)"
    return ".".join(re.sub(r"\[\d+\]$", "", part) for part in parts[:-1][:depth])


def register_base(name):
    """A register's name without its cell suffix and bit indices."""
    base = re.sub(r"\$_.*$", "", name)
    base = re.sub(r"_reg$", "", base)
    return re.sub(r"\[\d+\]", "[*]", base)


def annotated_share(path):
    """Pins read from the SAIF against all pins, from report_activity_annotation."""
    counts = {}
    for line in path.read_text().splitlines():
        match = re.match(r"^\s*([A-Za-z][A-Za-z ]*?)\s+(\d+)\s*$", line)
        if match:
            counts[match.group(1).strip().lower()] = int(match.group(2))
    annotated = sum(value for key, value in counts.items() if "saif" in key or key == "annotated")
    total = counts.get("total") or counts.get("pins")
    if not total:
        total = sum(value for key, value in counts.items() if key not in ("total", "pins"))
    return annotated, total, counts


def read_table(path):
    with path.open() as stream:
        return list(csv.DictReader(stream, delimiter="\t"))


def milliwatts(watts):
    return f"{watts * 1e3:9.3f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--stage", required=True)
    parser.add_argument("--min-annotated", type=float, default=0.9)
    parser.add_argument("--depth", type=int, default=2)
    parser.add_argument("--block", help="the partition, whose instances are read from its view")
    parser.add_argument("--block-table", type=Path, help="the partition's table of the same stage")
    parser.add_argument("--text", type=Path, required=True)
    parser.add_argument("--table", type=Path, required=True)
    args = parser.parse_args()

    groups = group_power(load_json(args.work / "groups.json"))
    instances = instance_power(load_json(args.work / "instances.json"))
    gates = read_table(args.work / "clock_gates.tsv")
    registers = read_table(args.work / "registers.tsv")
    hints = {row["instance"]: row["hint"] for row in read_table(args.work / "cell_units.tsv")}
    annotated, pins, counts = annotated_share(args.work / "annotation.txt")
    share = annotated / pins if pins else 0.0

    # partitions at a top are left out of its own figures
    blocks = {}
    if args.block:
        blocks = {name: power for name, power in instances.items() if re.fullmatch(r"u_part\d+", name)}
    own = {name: power for name, power in instances.items() if name not in blocks}
    own_total = sum(power["total"] for power in own.values())
    block_total = sum(power["total"] for power in blocks.values())

    units = defaultdict(lambda: [0, 0.0])
    for name, power in own.items():
        unit = units[unit_of(name, args.depth, hints)]
        unit[0] += 1
        unit[1] += power["total"]

    table = [("figure", "name", "value", "unit")]
    lines = [f"Power of {args.level} at {args.stage}, sustained workload, typical corner (1.20 V, 25 C)", ""]
    lines.append(f"Pins with toggles from the run: {annotated} of {pins} ({share:.1%})")
    lines.append("")

    lines.append("Group          internal_mW switching_mW leakage_mW  total_mW")
    for name in GROUPS + ["total"]:
        if name not in groups:
            continue
        row = groups[name]
        lines.append(f"{name:<14} {milliwatts(row['internal'])}    {milliwatts(row['switching'])} "
                     f"{milliwatts(row['leakage'])} {milliwatts(row['total'])}")
        table.append(("group", name, f"{row['total'] * 1e3:.4f}", "mW"))
    leakage = groups["total"]["leakage"]
    table.append(("group", "leakage", f"{leakage * 1e3:.4f}", "mW"))
    lines.append("")

    if blocks:
        lines.append(f"Own cells of {args.level}: {own_total * 1e3:.3f} mW")
        lines.append(f"{len(blocks)} copies of {args.block} through its typical view: {block_total * 1e3:.3f} mW")
        table.append(("own", args.level, f"{own_total * 1e3:.4f}", "mW"))
        table.append(("view", args.block, f"{block_total * 1e3:.4f}", "mW"))
        if args.block_table and args.block_table.exists():
            part_total = next((float(row["value"]) for row in read_table(args.block_table)
                               if row["figure"] == "group" and row["name"] == "total"), None)
            if part_total is not None:
                whole = own_total * 1e3 + len(blocks) * part_total
                lines.append(f"Block with each copy at the partition's figure of this stage ({part_total:.3f} mW): {whole:.3f} mW")
                table.append(("block", args.level, f"{whole:.4f}", "mW"))
        lines.append("")

    lines.append("Unit                                        cells  total_mW")
    for name, (count, total) in sorted(units.items(), key=lambda item: -item[1][1]):
        lines.append(f"{name:<42} {count:7d} {milliwatts(total)}")
        table.append(("unit", name, f"{total * 1e3:.4f}", "mW"))
    lines.append("")

    lines.append("Clock gate                                                      enabled")
    for row in sorted(gates, key=lambda row: row["instance"]):
        clock = float(row["clock_density"] or 0)
        gated = float(row["gated_density"] or 0)
        enabled = gated / clock if clock else 0.0
        lines.append(f"{row['instance']:<62} {enabled:7.1%}")
        table.append(("clock_gate", row["instance"], f"{enabled:.4f}", "fraction"))
    if not gates:
        lines.append("(none)")
    lines.append("")

    grouped = defaultdict(list)
    for row in registers:
        if row["clock_source"] == "tree":
            grouped[register_base(row["instance"])].append(row)
    lines.append("Ungated register group                                  flops  toggles/cycle  total_mW")
    largest = sorted(grouped.items(), key=lambda item: (-len(item[1]), item[0]))[:REGISTER_GROUPS]
    for name, rows in largest:
        rates = [2 * float(row["output_density"]) / float(row["clock_density"])
                 for row in rows if float(row["clock_density"] or 0) > 0]
        rate = sum(rates) / len(rates) if rates else 0.0
        total = sum(instances.get(row["instance"], {"total": 0.0})["total"] for row in rows)
        lines.append(f"{name:<54} {len(rows):6d} {rate:14.4f} {milliwatts(total)}")
        table.append(("register_group", name, f"{rate:.5f}", "toggles/cycle"))
    ungated = sum(len(rows) for rows in grouped.values())
    lines.append(f"{ungated} of {len(registers)} registers are clocked straight from the tree")
    lines.append("")

    verdict = "PASS" if share >= args.min_annotated else "FAIL"
    lines.append(f"stage-power {args.level} {args.stage}: {verdict}, {share:.1%} of pins annotated "
                 f"(at least {args.min_annotated:.0%}), total {groups['total']['total'] * 1e3:.3f} mW")
    table.append(("annotated", "pins", f"{share:.4f}", "fraction"))

    args.text.parent.mkdir(parents=True, exist_ok=True)
    args.text.write_text("\n".join(lines) + "\n")
    with args.table.open("w") as stream:
        for row in table:
            stream.write("\t".join(row) + "\n")
    if verdict == "FAIL":
        print(lines[-1], file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
