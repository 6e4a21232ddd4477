#!/usr/bin/env python3
"""Checks and listings of the hand-off folders: views, netlists, parasitics, constraints, read-back and manifest."""

import argparse
import hashlib
import re
import shutil
import statistics
import sys
from pathlib import Path

SUPPLY_NETS = ("VDD", "VSS")


def fail(text, status=1):
    print(f"handoff: {text}", file=sys.stderr)
    sys.exit(status)


def read_text(path):
    try:
        return Path(path).read_text(errors="replace")
    except OSError as error:
        fail(f"cannot read {path}: {error}", 2)


# DEF of a routed level
def def_facts(path):
    text = read_text(path)
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    die = [int(value) for value in re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M).groups()]
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    masters = {}
    for master in re.findall(r"^\s*- \S+ (\S+)", components, re.M):
        masters[master] = masters.get(master, 0) + 1
    pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    signal_pins = set()
    for name, use in re.findall(r"^\s*- (\S+) \+ NET \S+(.*?);", pins, re.M | re.S):
        if not re.search(r"\+ USE (POWER|GROUND)", use):
            signal_pins.add(name)
    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S).group(1)
    grid_layers = {}
    for net in SUPPLY_NETS:
        body = re.search(rf"^\s*- {net} .*?;\s*$", special, re.M | re.S)
        if not body:
            fail(f"{path} has no special net {net}")
        grid_layers[net] = set(re.findall(r"(?:\+ ROUTED|\+ FIXED|\bNEW) (\S+)", body.group(0)))
    size = ((die[2] - die[0]) / units, (die[3] - die[1]) / units)
    return {"size": size, "masters": masters, "pins": signal_pins, "grid_layers": grid_layers}


def routing_layers(tech_lef):
    """Routing layers of a technology LEF, bottom up."""
    layers = []
    for name, body in re.findall(r"^LAYER (\S+)\s*$(.*?)^END \1", read_text(tech_lef), re.M | re.S):
        if re.search(r"^\s*TYPE\s+ROUTING\s*;", body, re.M):
            layers.append(name)
    return layers


# GDS
def content_hash(layout, cell, known):
    """Hash of a cell's shapes and placed children, blind to cell names and repeated shapes."""
    index = cell.cell_index()
    if index not in known:
        digest = hashlib.sha256()
        for layer in sorted(layout.layer_indexes(), key=lambda layer: str(layout.get_info(layer))):
            shapes = sorted({str(shape) for shape in cell.shapes(layer).each()})
            if shapes:
                digest.update(f"{layout.get_info(layer)}\n".encode())
                digest.update("\n".join(shapes).encode())
        children = sorted({f"{content_hash(layout, child.cell, known)} {child.dcplx_trans} {child.a} {child.b} {child.na} {child.nb}"
                           for child in cell.each_inst()})
        digest.update("\n".join(children).encode())
        known[index] = digest.hexdigest()
    return known[index]


def check_gds(path, design, facts, allow_empty, blocks):
    import klayout.db as db

    layout = db.Layout()
    layout.read(str(path))
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [design]:
        fail(f"{path}: top cells {tops}, expected only {design}")
    top = layout.cell(design)
    used = {layout.cell(index).name for index in top.called_cells()}
    for master in facts["masters"]:
        if master not in used:
            fail(f"{path}: the DEF places {master}, which the GDS does not hold")
    empty = []
    for name in sorted(used):
        cell = layout.cell(name)
        if cell.is_ghost_cell() or (cell.is_leaf() and all(cell.shapes(layer).is_empty() for layer in layout.layer_indexes())):
            if not re.fullmatch(allow_empty, name):
                empty.append(name)
    if empty:
        fail(f"{path}: cells without layout: {', '.join(empty[:10])}")
    placed = {}
    for instance in top.each_inst():
        name = instance.cell.name
        placed[name] = placed.get(name, 0) + instance.size()

    # A block must be the same layout as in its own GDS, with as many copies as the DEF places. The
    # merge renames some of its cells and repeats the shapes of kit cells that both layouts hold.
    for name, block_gds in blocks:
        if placed.get(name, 0) != facts["masters"].get(name, 0):
            fail(f"{path}: {placed.get(name, 0)} copies of {name}, the DEF places {facts['masters'].get(name, 0)}")
        own = db.Layout()
        own.read(str(block_gds))
        if content_hash(layout, layout.cell(name), {}) != content_hash(own, own.cell(name), {}):
            fail(f"{path}: {name} differs from {block_gds}")
        print(f"handoff: {path.name} holds {placed[name]} copies of {name}, the same cells and shapes as {block_gds}")
    macros = sorted(name for name in used if name in facts["macros"])
    print(f"handoff: {path.name}: top cell {design}, {len(used)} cells below it, macros {', '.join(macros) or 'none'}")


# LEF abstract
def check_lef(path, design, facts, tech_lef):
    text = read_text(path)
    macro = re.search(rf"^MACRO {re.escape(design)}\s*$(.*?)^END {re.escape(design)}\s*$", text, re.M | re.S)
    if not macro:
        fail(f"{path}: no MACRO {design}")
    body = macro.group(1)
    if not re.search(r"^\s*CLASS BLOCK\s*;", body, re.M):
        fail(f"{path}: {design} is not CLASS BLOCK")
    size = re.search(r"^\s*SIZE (\S+) BY (\S+)\s*;", body, re.M)
    if not size or any(abs(float(size.group(axis + 1)) - facts["size"][axis]) > 0.001 for axis in (0, 1)):
        fail(f"{path}: SIZE {size.group(1) if size else '?'} BY {size.group(2) if size else '?'}, the die is "
             f"{facts['size'][0]:g} by {facts['size'][1]:g}")
    pins = {name: pin for name, pin in re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.M | re.S)}

    # The supply pins must be on the grid's top layer, where the level above connects.
    order = routing_layers(tech_lef)
    grid_top = max((layer for layers in facts["grid_layers"].values() for layer in layers), key=order.index)
    for net, use in zip(SUPPLY_NETS, ("POWER", "GROUND")):
        pin = pins.get(net)
        if pin is None:
            fail(f"{path}: no pin {net}")
        if not re.search(rf"^\s*USE {use}\s*;", pin, re.M):
            fail(f"{path}: pin {net} is not USE {use}")
        shapes = re.findall(rf"^\s*LAYER {grid_top}\s*;\s*$((?:\s*(?:RECT|POLYGON)[^;]*;)+)", pin, re.M)
        if not shapes:
            fail(f"{path}: pin {net} has no shape on {grid_top}, the grid's top layer")

    missing = sorted(facts["pins"] - set(pins))
    if missing:
        fail(f"{path}: {len(missing)} signal pins of the DEF are missing, such as {missing[0]}")
    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.M | re.S)
    layers = re.findall(r"^\s*LAYER (\S+)\s*;", obstruction.group(1), re.M) if obstruction else []
    if not layers:
        fail(f"{path}: no obstruction")
    print(f"handoff: {path.name}: {len(pins)} pins, VDD and VSS on {grid_top}, obstructions on {', '.join(layers)}")


# Liberty views, one a corner
def corner_supply(corner):
    voltage, temperature = corner.split("_")[1:]
    return float(voltage[:-1].replace("p", ".")), float(temperature[:-1].replace("m", "-"))


def check_liberty(path, design, corner):
    """Returns the mean of the view's delay tables."""
    text = read_text(path)
    library = re.search(r"^library \((\S+)\)", text, re.M)
    if not library or library.group(1) != f"{design}_{corner}":
        fail(f"{path}: library {library.group(1) if library else '?'}, expected {design}_{corner}")
    if not re.search(rf"^\s*cell \(\"?{design}\"?\)", text, re.M):
        fail(f"{path}: no cell {design}")
    expected = corner_supply(corner)
    stated = []
    for key in ("voltage", "temperature"):
        found = re.search(rf"nom_{key}\s*:\s*(\S+)\s*;", text)
        stated.append(float(found.group(1)) if found else None)
    if tuple(stated) != expected:
        fail(f"{path}: characterized at {stated[0]} V and {stated[1]} C, the corner is {expected[0]} V and {expected[1]} C")
    delays = []
    for table in re.findall(r"cell_(?:rise|fall)\s*\([^)]*\)\s*\{(.*?)\}", text, re.S):
        for values in re.findall(r"values\s*\((.*?)\);", table, re.S):
            delays += [float(value) for value in re.findall(r"-?\d+(?:\.\d*)?(?:[eE]-?\d+)?", values)]
    if not delays:
        fail(f"{path}: no delay tables")
    return statistics.mean(delays)


def command_views(args):
    layout = Path(args.layout)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    design = args.design
    facts = def_facts(layout / "6_final.def")
    facts["macros"] = set(args.macros)
    gds = layout / "6_final.gds"
    blocks = [block.split("=", 1) for block in args.block]
    check_gds(gds, design, facts, args.allow_empty, blocks)
    check_lef(layout / f"{design}.lef", design, facts, args.tech_lef)
    # Each view must be faster than the one at the next lower supply, which a view timed with
    # another corner's libraries need not be.
    delays = {corner: check_liberty(layout / f"{design}_{corner}.lib", design, corner) for corner in args.corners}
    by_supply = sorted(args.corners, key=corner_supply)
    for slower, faster in zip(by_supply, by_supply[1:]):
        if delays[faster] >= delays[slower]:
            fail(f"{design}_{faster}.lib has delays of {delays[faster]:.3f} ns on average, no less than the "
                 f"{delays[slower]:.3f} ns of {design}_{slower}.lib")
    print(f"handoff: {design} Liberty views, mean delay " + ", ".join(f"{corner} {delays[corner]:.3f} ns" for corner in by_supply))

    copies = [(gds, out / f"{design}.gds"), (layout / f"{design}.lef", out / f"{design}.lef")]
    copies += [(layout / f"{design}_{corner}.lib", out / f"{design}_{corner}.lib") for corner in args.corners]
    for source, target in copies:
        shutil.copyfile(source, target)
        print(f"handoff: {source} -> {target}")


# netlists
INSTANCE = re.compile(r"^\s+([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "supply0", "supply1"}
SUPPLY_CONNECTION = re.compile(r"\.\\?(?:VDD|VSS)\S*\s*\(\s*(?:VDD|VSS)\s*\)")


def instances(path):
    """{instance: (master, connections)} of a flat netlist."""
    text = read_text(path)
    found = {}
    matches = [match for match in INSTANCE.finditer(text) if match.group(1) not in KEYWORDS]
    for match, following in zip(matches, matches[1:] + [None]):
        end = following.start() if following else len(text)
        found[match.group(2)] = (match.group(1), text[match.end():end])
    return found, text


def command_netlists(args):
    flow, _ = instances(args.flow)
    logical, logical_text = instances(args.logical)
    supplied, supplied_text = instances(args.supplies)
    physical = set(read_text(args.physical).split())
    problems = []

    expected = {name: master for name, (master, _) in flow.items() if master not in physical}
    got = {name: master for name, (master, _) in logical.items()}
    if got != expected:
        extra = sorted(set(got) - set(expected))
        missing = sorted(set(expected) - set(got))
        problems.append(f"{args.logical} differs from {args.flow} less physical cells: "
                        f"{len(extra)} extra, {len(missing)} missing, {sum(got[name] != expected.get(name, got[name]) for name in got)} other masters")
    if {name: master for name, (master, _) in supplied.items()} != {name: master for name, (master, _) in flow.items()}:
        problems.append(f"{args.supplies} does not hold the same instances as {args.flow}")
    if re.search(r"^\s*inout\s+(VDD|VSS)\b", logical_text, re.M) or SUPPLY_CONNECTION.search(logical_text):
        problems.append(f"{args.logical} names a supply")
    for net in SUPPLY_NETS:
        if not re.search(rf"^\s*inout\s+{net}\s*;", supplied_text, re.M):
            problems.append(f"{args.supplies} has no supply port {net}")
    unsupplied = sorted(name for name, (_, connections) in supplied.items() if not SUPPLY_CONNECTION.search(connections))
    if unsupplied:
        problems.append(f"{len(unsupplied)} instances of {args.supplies} have no supply connection, such as {unsupplied[0]}")

    counts = {}
    for master, _ in supplied.values():
        if master in physical:
            counts[master] = counts.get(master, 0) + 1
    flow_physical = sum(master in physical for master, _ in flow.values())
    print(f"handoff: {Path(args.flow).name}: {len(flow)} instances, {flow_physical} of them physical only")
    print(f"handoff: {Path(args.logical).name}: {len(logical)} instances")
    print(f"handoff: {Path(args.supplies).name}: {len(supplied)} instances, "
          + ", ".join(f"{master} {count}" for master, count in sorted(counts.items())))
    for problem in problems:
        print(f"handoff: {problem}", file=sys.stderr)
    if problems:
        sys.exit(1)


# parasitics
def spef_nets(path):
    """Capacitance unit in pF and {net: [capacitance in pF, resistance in ohms, instance pins]} of a SPEF file."""
    names, nets = {}, {}
    scale, net, section = None, None, None
    try:
        stream = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}", 2)
    with stream:
        for line in stream:
            if line.startswith("*C_UNIT"):
                words = line.split()
                scale = float(words[1]) * {"PF": 1.0, "FF": 1e-3}[words[2].upper()]
            elif line.startswith("*NAME_MAP"):
                section = "names"
            elif line.startswith("*D_NET"):
                words = line.split()
                net = names.get(words[1], words[1])
                nets[net] = [float(words[2]) * scale, 0.0, 0]
                section = None
            elif line.startswith("*RES"):
                section = "resistors"
            elif line.startswith("*CONN"):
                section = "connections"
            elif line.startswith("*CAP") or line.startswith("*END"):
                section = None
            elif section == "names":
                words = line.split()
                if len(words) == 2:
                    names[words[0]] = words[1]
                elif line.startswith("*") and not line.startswith("*NAME_MAP"):
                    section = None
            elif section == "resistors":
                words = line.split()
                if len(words) == 4:
                    nets[net][1] += float(words[3])
            elif section == "connections" and line.startswith("*I"):
                nets[net][2] += 1
    if scale is None or not nets:
        fail(f"{path} is no SPEF with nets", 2)
    return scale, nets


def command_parasitics(args):
    lines, problems = [], []
    sample, first = None, None
    for corner in args.corners:
        ours_path = Path(args.ours) / f"{args.design}_{corner}.spef"
        theirs_path = Path(args.signoff) / f"{corner}.spef"
        if not theirs_path.is_file():
            fail(f"{theirs_path} is missing: run sign-off on this layout first", 2)
        ours_unit, ours = spef_nets(ours_path)
        theirs_unit, theirs = spef_nets(theirs_path)
        if abs(ours_unit - theirs_unit) > 1e-9:
            problems.append(f"{corner}: {ours_path.name} counts capacitance in {ours_unit:g} pF, sign-off in {theirs_unit:g} pF")
        only_theirs = sorted(set(theirs) - set(ours))
        only_ours = sorted(name for name in set(ours) - set(theirs) if ours[name][2])
        if only_theirs or only_ours:
            problems.append(f"{corner}: nets differ ({len(only_ours)} only here, {len(only_theirs)} only at sign-off), "
                            "so sign-off's parasitics are of another layout")
            continue
        common = sorted(set(ours) & set(theirs))
        capacitance = sum(ours[name][0] for name in common) / sum(theirs[name][0] for name in common)
        resistance = sum(ours[name][1] for name in common) / sum(theirs[name][1] for name in common)
        median = statistics.median(ours[name][0] / theirs[name][0] for name in common if theirs[name][0] > 0)
        lines.append(f"{corner:<16} {ours_unit:>7g} {theirs_unit:>7g} {sum(ours[name][0] for name in common):10.3f} "
                     f"{sum(theirs[name][0] for name in common):10.3f} {capacitance:8.4f} {median:8.4f} {resistance:8.4f}")
        for name, ratio in (("capacitance", capacitance), ("resistance", resistance)):
            if abs(ratio - 1) > args.limit_pct / 100:
                problems.append(f"{corner}: total {name} {100 * (ratio - 1):+.1f}% from sign-off's, more than {args.limit_pct}%")
        if sample is None:
            by_size = sorted(common, key=lambda name: -theirs[name][0])
            clocks = [name for name in by_size if "clk" in name]
            sample = list(dict.fromkeys(by_size[:3] + clocks[:1] + [by_size[len(by_size) // 2]]))
            sample_rows = {name: [] for name in sample}
        for name in sample:
            sample_rows[name].append(f"{1000 * ours[name][0]:8.2f} {1000 * theirs[name][0]:8.2f}")
        if first is None:
            first = (corner, capacitance)
        elif abs(capacitance - first[1]) > 0.001:
            problems.append(f"{corner}: the ratio to sign-off {capacitance:.4f} is not that of {first[0]} ({first[1]:.4f})")

    report = [f"# {args.design}: hand-off SPEF against sign-off's own, by corner",
              f"{'corner':<16} {'unit':>7} {'signoff':>7} {'C_pF':>10} {'signoff':>10} {'C_ratio':>8} {'median':>8} {'R_ratio':>8}"]
    report += lines
    if sample:
        report += ["", f"# a few nets, capacitance in fF here and at sign-off, corners {' '.join(args.corners)}"]
        report += [f"{name:<40} " + "   ".join(rows) for name, rows in sample_rows.items()]
    report += [f"problem: {problem}" for problem in problems]
    Path(args.out).write_text("\n".join(report) + "\n")
    print("\n".join(report))
    if problems:
        sys.exit(1)


# constraints
SDC_COMMANDS = {
    "current_design", "create_clock", "create_generated_clock", "set_clock_uncertainty", "set_clock_latency",
    "set_clock_transition", "set_propagated_clock", "set_clock_groups", "set_clock_sense", "set_sense",
    "set_input_delay", "set_output_delay", "set_max_delay", "set_min_delay", "set_false_path",
    "set_multicycle_path", "set_case_analysis", "set_logic_zero", "set_logic_one", "set_disable_timing",
    "set_timing_derate", "set_max_fanout", "set_max_transition", "set_max_capacitance", "set_load",
    "set_driving_cell", "set_input_transition", "set_units", "set_operating_conditions", "set_wire_load_model",
    "set_max_area", "set_ideal_network", "group_path",
}
SDC_QUERIES = {"get_ports", "get_pins", "get_cells", "get_nets", "get_clocks", "get_lib_cells", "get_lib_pins",
               "all_inputs", "all_outputs", "all_clocks", "all_registers", "current_design"}


def sdc_commands(path):
    """(line number, text) of each command, with continued lines joined."""
    commands, pending, start = [], "", 0
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if not pending:
            start = number
            if not line.strip() or line.lstrip().startswith("#"):
                continue
        if line.endswith("\\"):
            pending += line[:-1] + " "
            continue
        commands.append((start, pending + line))
        pending = ""
    if pending:
        commands.append((start, pending))
    return commands


def sdc_faults(text):
    """What keeps a command from being plain SDC: variables, scripts, or queries other than object lists."""
    faults, depth, index = [], 0, 0
    while index < len(text):
        char = text[index]
        if char == "\\":
            index += 2
            continue
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        elif depth == 0 and char == "$":
            faults.append("a variable")
        elif depth == 0 and char == ";":
            faults.append("two commands on a line")
        elif depth == 0 and char == "[":
            query = re.match(r"\[\s*([^\s\]]+)", text[index:])
            if not query or query.group(1) not in SDC_QUERIES:
                faults.append(f"the command [{query.group(1) if query else ''}...]")
        index += 1
    if depth != 0:
        faults.append("unbalanced braces")
    return faults


def command_sdc(args):
    problems = []
    for path in args.files:
        commands = sdc_commands(path)
        delays = references = 0
        for number, text in commands:
            name = text.split()[0]
            if name not in SDC_COMMANDS:
                problems.append(f"{path}:{number}: {name} is no SDC command")
            for fault in sdc_faults(text):
                problems.append(f"{path}:{number}: {fault}")
            if name in ("set_input_delay", "set_output_delay"):
                delays += 1
                references += "-reference_pin" in text.split()
        if not commands:
            problems.append(f"{path}: no commands")
        print(f"handoff: {Path(path).name}: {len(commands)} commands, {delays} port delays, {references} with a reference pin")
    for problem in problems:
        print(f"handoff: {problem}", file=sys.stderr)
    if problems:
        sys.exit(1)


# read-back
# the period and these counts must be equal; every other figure is a slack in ns
EXACT = ("period_ns", "unannotated_drivers", "partial_drivers", "unconstrained_endpoints")
LABELS = ("design", "mode", "corner", "sdc")


def figures(path):
    """{key: value} of a read-back's figures; None where the file is missing or unfinished."""
    try:
        lines = Path(path).read_text().splitlines()
    except OSError:
        return None
    if not lines or lines[-1] != "end":
        return None
    found = {}
    for line in lines[:-1]:
        words = line.split()
        if len(words) != 2:
            return None
        found[words[0]] = words[1]
    return found


def gap(ours, theirs):
    """Distance of two slacks in ns, rounded to the reports' 0.1 ps."""
    return round(abs(float(ours) - float(theirs)), 4)


def differences(project, written, tolerance):
    """(key, written, project) of every figure that differs by more than the tolerance."""
    found = []
    for key in sorted(set(project) | set(written)):
        if key in LABELS:
            continue
        ours, theirs = written.get(key, "none"), project.get(key, "none")
        if key in EXACT:
            if ours == "none" or theirs == "none" or float(ours) != float(theirs):
                found.append((key, ours, theirs))
        elif (ours == "none") != (theirs == "none"):
            found.append((key, ours, theirs))
        elif ours != "none" and gap(ours, theirs) > tolerance:
            found.append((key, ours, theirs))
    return found


def compare_pair(project_path, written_path, tolerance):
    """Returns (project, written, differences); exits 2 where a report can't be read."""
    project, written = figures(project_path), figures(written_path)
    for path, found in ((project_path, project), (written_path, written)):
        if found is None:
            fail(f"{path} is missing or unfinished, so the read-back can't be compared", 2)
    for key in LABELS[:3]:
        if project.get(key) != written.get(key):
            fail(f"{project_path} and {written_path} are of different runs ({key})", 2)
    try:
        found = differences(project, written, tolerance)
    except ValueError as error:
        fail(f"{project_path} or {written_path} holds no number where one is expected: {error}", 2)
    return project, written, found


def describe(project, found, tolerance):
    label = f"{project['design']} {project['mode']} {project['corner']}"
    lines = []
    for key, ours, theirs in found:
        if key in EXACT:
            reason = "must be equal"
        elif "none" in (ours, theirs):
            reason = "only one session has such paths"
        else:
            reason = f"{gap(ours, theirs):.4f} ns apart, more than {tolerance:.4f}"
        lines.append(f"{label}: {key} written {ours}, project {theirs} ({reason})")
    return lines


def command_compare(args):
    project, written, found = compare_pair(args.project, args.written, args.tolerance_ns)
    for line in describe(project, found, args.tolerance_ns):
        print(f"handoff: {line}")
    if found:
        sys.exit(1)
    print(f"handoff: {project['design']} {project['mode']} {project['corner']}: the written SDC times as the project's")


def command_readback(args):
    rows, messages = [], []
    for run in args.runs:
        project, written, found = compare_pair(f"{run}/project.txt", f"{run}/written.txt", args.tolerance_ns)
        gaps = [gap(written[key], project[key]) for key in project
                if key.endswith("_ns") and key not in EXACT and "none" not in (written.get(key, "none"), project[key])]
        rows.append((project["design"], project["mode"], project["corner"],
                     written["setup_ns"], project["setup_ns"], written["hold_ns"], project["hold_ns"],
                     f"{max(gaps):.4f}" if gaps else "-", "FAIL" if found else "pass"))
        messages += describe(project, found, args.tolerance_ns)
    header = ("level", "mode", "corner", "setup_sdc", "setup_proj", "hold_sdc", "hold_proj", "most_apart", "verdict")
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    table = [" ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip() for row in [header] + rows]
    notes = [
        "# worst setup and hold slack in ns, from fresh sessions at each corner on the logical netlist and that",
        "# corner's hand-off SPEF, under the corner's written SDC (_sdc) and under the project's own (_proj)",
        "# A pair passes when the worst setup and hold, each path group's worst setup and hold, and the worst",
        f"# slack from inputs and to outputs agree within {args.tolerance_ns * 1000:g} ps ({args.tolerance_ns:g} ns), and the period,",
        "# the unannotated drivers and the unconstrained endpoints are equal. most_apart is the largest slack gap.",
    ]
    Path(args.table).write_text("\n".join(notes + table + messages) + "\n")
    print("\n".join(table))
    for message in messages:
        print(f"handoff: {message}", file=sys.stderr)
    if messages:
        sys.exit(1)


# manifest
def command_manifest(args):
    sys.path.insert(0, str(Path(__file__).parent))
    from check_withdrawn import SUFFIXES, kind_of

    out = Path(args.out)
    files = []
    for folder in args.folders:
        found = sorted(path for path in Path(folder).rglob("*") if path.is_file())
        if not found:
            fail(f"{folder} holds no file", 2)
        files += found
    expected = {Path(name) for name in args.expect}
    stale = [path for path in files if path not in expected]
    if stale:
        fail(f"{stale[0]} is not of this hand-off" + (f", nor are {len(stale) - 1} more files" if len(stale) > 1 else ""))
    uncovered = sorted({kind_of(path) for path in files} - SUFFIXES)
    if uncovered:
        fail(f"the withdrawn-macro check reads no {', '.join(uncovered)} file, so add the kind to scripts/check_withdrawn.py")
    entries = []
    for path in files:
        digest = hashlib.sha256()
        with open(path, "rb") as stream:
            while chunk := stream.read(1 << 22):
                digest.update(chunk)
        entries.append((path.relative_to(out.parent).as_posix(), path.stat().st_size, digest.hexdigest()))
    width = max(len(str(size)) for _, size, _ in entries)
    lines = [f"# written by scripts/handoff.py; check with: cd {out.parent} && sha256sum -c {out.name}", "# bytes, file"]
    lines += [f"# {size:>{width}}  {name}" for name, size, _ in entries]
    lines += [f"{digest}  {name}" for name, _, digest in entries]
    out.write_text("\n".join(lines) + "\n")
    print(f"handoff: {out}: {len(entries)} files, {sum(size for _, size, _ in entries) / 1e6:.1f} MB")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    views = commands.add_parser("views", help="check the layout's GDS, LEF and Liberty views, then copy them")
    views.add_argument("--design", required=True)
    views.add_argument("--layout", required=True, help="the level's layout folder")
    views.add_argument("--out", required=True)
    views.add_argument("--corners", nargs="+", required=True)
    views.add_argument("--tech-lef", required=True)
    views.add_argument("--macros", nargs="*", default=[])
    views.add_argument("--allow-empty", default="", help="cells that may hold no layout (regular expression)")
    views.add_argument("--block", action="append", default=[], help="NAME=GDS of a block placed in this level")

    netlists = commands.add_parser("netlists", help="compare the written netlists with the flow's")
    netlists.add_argument("--flow", required=True)
    netlists.add_argument("--logical", required=True)
    netlists.add_argument("--supplies", required=True)
    netlists.add_argument("--physical", required=True, help="file with the physical-only masters")

    parasitics = commands.add_parser("parasitics", help="compare the SPEF of every corner with sign-off's")
    parasitics.add_argument("--design", required=True)
    parasitics.add_argument("--ours", required=True)
    parasitics.add_argument("--signoff", required=True)
    parasitics.add_argument("--corners", nargs="+", required=True)
    parasitics.add_argument("--limit-pct", type=float, default=5.0)
    parasitics.add_argument("--out", required=True)

    sdc = commands.add_parser("sdc", help="fail on anything but plain SDC commands")
    sdc.add_argument("files", nargs="+")

    compare = commands.add_parser("compare", help="compare one read-back of a written SDC with the project's")
    compare.add_argument("--project", required=True)
    compare.add_argument("--written", required=True)
    compare.add_argument("--tolerance-ns", type=float, default=0.005, help="largest slack gap that passes")

    readback = commands.add_parser("readback", help="compare every read-back and write the table")
    readback.add_argument("--table", required=True)
    readback.add_argument("--tolerance-ns", type=float, default=0.005, help="largest slack gap that passes")
    readback.add_argument("runs", nargs="+", help="folders with project.txt and written.txt")

    manifest = commands.add_parser("manifest", help="sizes and SHA-256 of every file in the folders")
    manifest.add_argument("--out", required=True)
    manifest.add_argument("--expect", nargs="+", required=True, help="every file that the folders may hold")
    manifest.add_argument("folders", nargs="+")

    args = parser.parse_args()
    globals()[f"command_{args.command}"](args)


if __name__ == "__main__":
    main()
