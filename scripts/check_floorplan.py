#!/usr/bin/env python3
"""Holds a placed level and its layout settings to the floorplan and scan targets."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

# targets of the plan
UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.01
CONTEXT_BACK_GAP = 30.0
TOP_CHANNEL = 30.0
SCAN_ENABLE_FANOUT = 16
# chains hold at most about 1,000 flops, taken as 5% over at most
CHAIN_LIMIT = 1050
TOP_LAYER = {"eqam_part": "Metal5", "eqam_top": "TopMetal1", "eqam16_part": "Metal5", "eqam16_top": "TopMetal1"}
SUPPLY_LAYER = {"eqam_part": "TopMetal1", "eqam_top": "TopMetal2", "eqam16_part": "TopMetal1", "eqam16_top": "TopMetal2"}
CHAINS = {"eqam_part": {"core_clk": [0, 1, 2, 3]}, "eqam_top": {"core_clk": [16, 17, 18], "hclk": [19]},
          "eqam16_part": {"core_clk": [0, 1, 2, 3]}, "eqam16_top": {"core_clk": [16, 17, 18, 19], "hclk": [20]}}
# shapes: the partition about twice as wide as tall, the top about 1.7 times as tall as wide
PART_ASPECT = (2.0, 0.1)
TOP_ASPECT = (1.7, 0.05)
# the derivative's upright context SRAM faces east into a slot that holds its registers
CONTEXT_SLOT = 100.0
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
BANK = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
CONTEXT = "RM_IHPSG13_1P_512x32_c2_bm_bist"
PART_WEST = re.compile(r"^(in_valid|in_chan|in_data|in_ready|cfg_\w+|bist_\w+|perf_\w+|core_clk|rst_n|scan_\w+|test_mode)(\[\d+\])?$")
# spare cell groups of each level, and each group's cells by role
SPARE_GROUPS = {"eqam_part": 0, "eqam_top": 0, "eqam16_part": 16, "eqam16_top": 12}
SPARE_ROLES = {"flop": "sg13g2_sdfrbpq_1", "buf": "sg13g2_buf_8", "inv0": "sg13g2_inv_2", "inv1": "sg13g2_inv_2",
               "nand0": "sg13g2_nand2_2", "nand1": "sg13g2_nand2_2", "nor": "sg13g2_nor2_2", "andor": "sg13g2_a21o_2",
               "xor": "sg13g2_xor2_1", "mux": "sg13g2_mux2_2"}
SPARE_TIES = {"tiehi": "sg13g2_tiehi", "tielo0": "sg13g2_tielo", "tielo1": "sg13g2_tielo", "tielo2": "sg13g2_tielo"}
SPARE_NAME = re.compile(r"^spare_(\d\d)_(\w+)$")
# a group spans two rows of about 34 um
SPARE_GROUP_SIZE = (40.0, 2 * 3.78)
# first stages of synchronizer and reset_sync, and the stage each must feed
FIRST_STAGE = [(re.compile(r"\.first(\[\d+\])?\$"), ".first", ".second"),
               (re.compile(r"\.stages\[0\]\$"), ".stages[0]", ".stages[1]")]


class Lef:
    def __init__(self):
        self.size = {}
        self.kind = {}
        self.pins = defaultdict(dict)

    def read(self, path):
        macro = pin = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif macro and words[0] == "CLASS" and pin is None:
                self.kind[macro] = words[1]
            elif macro and words[0] == "SIZE":
                self.size[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "PIN":
                pin = words[1]
                self.pins[macro][pin] = {"direction": "INPUT", "box": None}
            elif pin and words[0] == "DIRECTION":
                self.pins[macro][pin]["direction"] = words[1]
            elif pin and words[0] == "RECT" and self.pins[macro][pin]["box"] is None:
                self.pins[macro][pin]["box"] = tuple(float(word) for word in words[1:5])
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None


class Def:
    def __init__(self, path):
        text = Path(path).read_text()
        self.unit = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
        die = [float(v) / self.unit for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
        self.die = tuple(die)
        self.rows = []
        for match in re.finditer(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY (\d+) STEP (\S+) (\S+)", text, re.M):
            x, y, count_x, count_y, step_x, step_y = (float(v) for v in match.groups())
            self.rows.append((x / self.unit, y / self.unit, count_x, count_y, step_x / self.unit, step_y / self.unit))
        self.components = {}
        self.fixed = set()
        for statement in self.section(text, "COMPONENTS"):
            words = statement.split()
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \) (\S+)", statement)
            location = (float(place[2]) / self.unit, float(place[3]) / self.unit, place[4]) if place else None
            self.components[words[1].replace("\\", "")] = (words[2], location)
            if place and place[1] == "FIXED":
                self.fixed.add(words[1].replace("\\", ""))
        self.pins = {}
        for statement in self.section(text, "PINS"):
            name = statement.split()[1]
            ports = []
            for part in statement.split("+ PORT")[1:] or [statement]:
                layer = re.search(r"\+ LAYER (\S+) \( (\S+) (\S+) \) \( (\S+) (\S+) \)", part)
                place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \)", part)
                if layer and place:
                    ports.append((layer[1], float(place[2]) / self.unit, float(place[3]) / self.unit))
            use = re.search(r"\+ USE (\S+)", statement)
            direction = re.search(r"\+ DIRECTION (\S+)", statement)
            self.pins[name] = {"ports": ports, "use": use[1] if use else "SIGNAL",
                               "direction": direction[1] if direction else "INPUT"}
        self.blockages = []
        for statement in self.section(text, "BLOCKAGES"):
            box = re.search(r"- PLACEMENT.*RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)", statement)
            if box:
                self.blockages.append(tuple(float(v) / self.unit for v in box.groups()))
        self.nets = {}
        for statement in self.section(text, "NETS"):
            name = statement.split()[1]
            head = statement.split(" + ")[0]
            self.nets[name] = [(a.replace("\\", ""), b) for a, b in re.findall(r"\( (\S+) (\S+) \)", head)]

    @staticmethod
    def section(text, name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        if not match:
            return []
        return [s.strip() for s in match[1].split(";") if s.strip().startswith("-")]


def box_of(lef, master, location):
    """Placed box of a component; DEF places the lower left corner of the turned outline."""
    width, height = lef.size[master]
    x, y, orient = location
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlap(a, b):
    return max(0.0, min(a[2], b[2]) - max(a[0], b[0])) * max(0.0, min(a[3], b[3]) - max(a[1], b[1]))


def pin_edge(lef, master, orient):
    """Side of the placed macro where its signal pins are, from the side they take in the LEF."""
    width, height = lef.size[master]
    boxes = [p["box"] for p in lef.pins[master].values() if p["box"]]
    bottom = sum(1 for b in boxes if b[1] < 1.0)
    top = sum(1 for b in boxes if b[3] > height - 1.0)
    side = "south" if bottom >= top else "north"
    turned = {"N": {"south": "south", "north": "north"}, "FS": {"south": "north", "north": "south"},
              "W": {"south": "east", "north": "west"}, "E": {"south": "west", "north": "east"},
              "S": {"south": "north", "north": "south"}, "FN": {"south": "south", "north": "north"}}
    return turned[orient][side]


def settings(path):
    values = {}
    if path.is_file():
        for line in path.read_text().splitlines():
            if line.strip():
                key, _, value = line.partition(" ")
                values[key] = value.strip()
    return values


def bit_index(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match[1]) if match else 0


class Check:
    def __init__(self):
        self.faults = 0

    def __call__(self, ok, text):
        print(f"{'pass' if ok else 'FAIL'}  {text}")
        if not ok:
            self.faults += 1


def utilization(lef, design):
    row_area = 0.0
    rows = []
    for x, y, count_x, count_y, step_x, step_y in design.rows:
        box = (x, y, x + count_x * step_x, y + max(count_y * step_y, 3.78))
        rows.append(box)
        row_area += (box[2] - box[0]) * (box[3] - box[1])
    for blockage in design.blockages:
        row_area -= sum(overlap(blockage, row) for row in rows)
    cells = sum(lef.size[m][0] * lef.size[m][1] for m, _ in design.components.values() if lef.kind.get(m) == "CORE")
    return cells / row_area


def trace_chains(lef, design):
    """Scan chains read from the placed netlist, through the buffers that repair put on them."""
    loads = defaultdict(list)
    driver = {}
    pin_net = {}
    for net, pins in design.nets.items():
        for instance, pin in pins:
            pin_net[(instance, pin)] = net
            if instance == "PIN":
                if design.pins[pin]["direction"] == "INPUT":
                    driver[net] = ("PIN", pin)
                else:
                    loads[net].append(("PIN", pin))
                continue
            master = design.components[instance][0]
            if lef.pins[master].get(pin, {}).get("direction") == "OUTPUT":
                driver[net] = (instance, pin)
            else:
                loads[net].append((instance, pin))

    def is_scan(instance):
        return instance != "PIN" and design.components[instance][0].startswith("sg13g2_sdf")

    def next_links(net, seen):
        found = []
        for instance, pin in loads[net]:
            if instance == "PIN":
                found.append(("PIN", pin))
            elif is_scan(instance) and pin == "SCD":
                found.append((instance, pin))
            elif re.match(r"sg13g2_(buf|inv)_", design.components[instance][0]) and instance not in seen:
                seen.add(instance)
                master = design.components[instance][0]
                outputs = [p for p, v in lef.pins[master].items() if v["direction"] == "OUTPUT"]
                out_net = pin_net.get((instance, outputs[0]))
                if out_net:
                    found += next_links(out_net, seen)
        return found

    def clock_of(instance):
        inverted = 0
        net = pin_net.get((instance, "CLK"))
        for _ in range(64):
            if net is None or net not in driver:
                return None
            source, pin = driver[net]
            if source == "PIN":
                return pin + ("" if inverted % 2 == 0 else " (falling)")
            master = design.components[source][0]
            inputs = [p for p, v in lef.pins[master].items() if v["direction"] == "INPUT"]
            step = "CLK" if "CLK" in inputs else (inputs[0] if len(inputs) == 1 else None)
            if step is None:
                return None
            if "inv" in master:
                inverted += 1
            net = pin_net.get((source, step))
        return None

    chains = {}
    for port in design.pins:
        if not port.startswith("scan_in["):
            continue
        index = bit_index(port)
        net = next((n for n, pins in design.nets.items() if ("PIN", port) in pins), None)
        flops, end, seen = [], None, set()
        while net is not None:
            links = [link for link in next_links(net, seen)
                     if (link[0] == "PIN" and link[1].startswith("scan_out[")) or link[1] == "SCD"]
            scan_links = [link for link in links if link[1] == "SCD"]
            outs = [link for link in links if link[0] == "PIN"]
            if len(scan_links) == 1 and not outs:
                flop = scan_links[0][0]
                if flop in flops:
                    break
                flops.append(flop)
                net = pin_net.get((flop, "Q"))
            else:
                end = outs[0][1] if len(outs) == 1 and not scan_links else None
                break
        if flops:
            chains[index] = {"flops": flops, "end": end, "clocks": {clock_of(f) for f in flops}}
    scan_flops = {i for i, (m, _) in design.components.items() if m.startswith("sg13g2_sdf") and not SPARE_NAME.match(i)}
    return chains, scan_flops


def check_scan(check, lef, design, level):
    chains, scan_flops = trace_chains(lef, design)
    on_chains = [f for chain in chains.values() for f in chain["flops"]]
    check(len(on_chains) == len(set(on_chains)) == len(scan_flops) and set(on_chains) == scan_flops,
          f"every one of {len(scan_flops)} scan flops but the spares is on exactly one chain ({len(on_chains)} on chains)")
    spares_on = sorted(f for f in on_chains if SPARE_NAME.match(f))
    check(not spares_on, f"no spare flop is on a chain ({', '.join(spares_on[:3]) or 'none'})")
    for clock, indices in CHAINS[level].items():
        for index in indices:
            chain = chains.get(index)
            if not chain:
                check(False, f"chain {index} ({clock}) starts at scan_in[{index}]")
                continue
            check(chain["end"] == f"scan_out[{index}]", f"chain {index} ends at scan_out[{index}] (ends at {chain['end']})")
            check(chain["clocks"] == {clock}, f"chain {index} is on {clock} alone ({', '.join(sorted(map(str, chain['clocks'])))})")
            check(len(chain["flops"]) <= CHAIN_LIMIT, f"chain {index} holds {len(chain['flops'])} flops, at most about 1,000 ({CHAIN_LIMIT})")
            last = chain["flops"][-1]
            check(not any(pattern.search(last) for pattern, _, _ in FIRST_STAGE),
                  f"chain {index} does not end on a synchronizer's first stage ({last})")
            for position, flop in enumerate(chain["flops"][:-1]):
                for pattern, first, second in FIRST_STAGE:
                    if pattern.search(flop):
                        following = chain["flops"][position + 1]
                        expected = flop[:flop.rindex(first)] + second
                        check(following.startswith(expected),
                              f"chain {index}: {flop} is followed by its own second stage ({following})")
    loads = [len(pins) - 1 for pins in design.nets.values() if any(pin == "SCE" for _, pin in pins)]
    check(max(loads) <= SCAN_ENABLE_FANOUT,
          f"scan_en reaches the flops through a buffer tree ({len(loads)} nets, at most {max(loads)} loads, limit {SCAN_ENABLE_FANOUT})")
    extra = sorted(set(chains) - {i for indices in CHAINS[level].values() for i in indices})
    check(not extra, f"no chains beyond the planned ones ({extra})")


def check_spares(check, lef, design, plan, level, keep_out, used):
    """Spare cells: count, names, masters and places, inputs on their group's ties, outputs on nothing."""
    groups = defaultdict(dict)
    for name, (master, location) in design.components.items():
        match = SPARE_NAME.match(name)
        if match:
            groups[int(match[1])][match[2]] = (master, location)
    wanted = SPARE_GROUPS[level]
    roles = SPARE_ROLES | SPARE_TIES
    complete = [g for g, cells in groups.items() if {r: m for r, (m, _) in cells.items()} == roles]
    check(sorted(groups) == list(range(wanted)) and len(complete) == wanted,
          f"{wanted} spare groups of {len(SPARE_ROLES)} cells and {len(SPARE_TIES)} ties, named spare_NN_role "
          f"({len(groups)} groups, {len(complete)} complete, {sum(len(c) for c in groups.values())} cells)")
    if not wanted:
        return
    print(f"note  {wanted * len(SPARE_ROLES)} spare cells and {wanted * len(SPARE_TIES)} ties")

    # places: fixed, at the floorplan's points, off every macro and partition with its keep-out
    points = [tuple(float(v) for v in p.split(",")) for p in plan.get("spare_points", "").split()]
    check(len(points) == wanted, f"the floorplan lists {wanted} spare points ({len(points)})")
    unfixed, misplaced, blocked = [], [], []
    for group, cells in sorted(groups.items()):
        if group < len(points):
            x, y = points[group]
            # the group starts on the first site and row at or above its point
            area = (x, y, x + 0.48 + SPARE_GROUP_SIZE[0], y + 3.78 + SPARE_GROUP_SIZE[1])
            outside = [r for r, (m, loc) in cells.items() if loc is None or overlap(box_of(lef, m, loc), area)
                       < lef.size[m][0] * lef.size[m][1] - 1e-6]
            if outside:
                misplaced.append(f"spare_{group:02d}_{outside[0]}")
        for role, (master, location) in cells.items():
            if location is None or f"spare_{group:02d}_{role}" not in design.fixed:
                unfixed.append(f"spare_{group:02d}_{role}")
                continue
            box = box_of(lef, master, location)
            if any(overlap(box, zone) > 0 for zone in keep_out):
                blocked.append(f"spare_{group:02d}_{role}")
    check(not unfixed, f"every spare cell is fixed ({len(unfixed)} not, such as {unfixed[:1]})")
    check(not misplaced, f"every spare group at its floorplan point ({', '.join(misplaced[:3]) or 'all'})")
    check(not blocked, f"no spare cell on a macro, a partition or their keep-outs ({', '.join(blocked[:3]) or 'none'})")

    # connections
    output_pins = {(m, p) for m in set(roles.values()) for p, v in lef.pins[m].items() if v["direction"] == "OUTPUT"}
    input_pins = {(m, p) for m in set(roles.values()) for p, v in lef.pins[m].items()
                  if v["direction"] == "INPUT" and p not in ("VDD", "VSS")}
    net_of = {}
    for net, pins in design.nets.items():
        for pin in pins:
            net_of[pin] = net
    untied, driving, flop_faults = [], [], []
    for group, cells in sorted(groups.items()):
        prefix = f"spare_{group:02d}_"
        ties = {net_of.get((prefix + role, "L_HI" if role == "tiehi" else "L_LO")): role for role in SPARE_TIES}
        for role, (master, _) in cells.items():
            name = prefix + role
            for cell_master, pin in input_pins:
                if cell_master == master and (name, pin) not in used:
                    net = net_of.get((name, pin))
                    if net not in ties or net is None:
                        untied.append(f"{name}/{pin}")
            if role in SPARE_TIES:
                continue
            for cell_master, pin in output_pins:
                if cell_master == master and (name, pin) not in used and (name, pin) in net_of \
                        and len(design.nets[net_of[(name, pin)]]) > 1:
                    driving.append(f"{name}/{pin}")
        for net, role in ties.items():
            if net is not None and any(not instance.startswith(prefix) for instance, _ in design.nets[net]):
                untied.append(f"{net} leaves the group")
        flop = prefix + "flop"
        if ties.get(net_of.get((flop, "CLK"))) not in ("tielo0", "tielo1", "tielo2") or ties.get(net_of.get((flop, "RESET_B"))) != "tiehi":
            flop_faults.append(flop)
    check(not untied, f"every spare input on a tie of its own group ({', '.join(untied[:3]) or 'all'})")
    check(not driving, f"no spare cell drives a net ({', '.join(driving[:3]) or 'none'})")
    check(not flop_faults, f"every spare flop has its clock tied low and its reset tied high ({', '.join(flop_faults[:3]) or 'all'})")

    # An ECO's connection table names the spare pins that it wired, each of which must be on its net.
    if used:
        wrong = [f"{name}/{pin}" for (name, pin), net in sorted(used.items())
                 if net_of.get((name, pin), "").replace("\\", "") != net]
        check(not wrong, f"every pin of the ECO's connection table on its net ({', '.join(wrong[:3]) or 'all'})")
        print(f"note  {len({name for name, _ in used if SPARE_NAME.match(name)})} spare cells wired by the ECO")


def check_pins(check, design, level, part_pins=()):
    x0, y0, x1, y1 = design.die
    top_index = LAYERS.index(TOP_LAYER[level])
    for name, pin in design.pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            layers = {layer for layer, _, _ in pin["ports"]}
            check(layers == {SUPPLY_LAYER[level]}, f"supply pin {name} on {SUPPLY_LAYER[level]} ({', '.join(sorted(layers))})")
    signal = {n: p["ports"][0] for n, p in design.pins.items() if p["use"] not in ("POWER", "GROUND") and p["ports"]}
    check(len(signal) == sum(1 for p in design.pins.values() if p["use"] not in ("POWER", "GROUND")), "every signal pin is placed")
    high = [n for n, (layer, _, _) in signal.items() if LAYERS.index(layer) > top_index]
    check(not high, f"signal pins on {TOP_LAYER[level]} or below ({len(high)} above)")
    west = {n for n, (_, x, _) in signal.items() if abs(x - x0) < 1.0}
    east = {n for n, (_, x, _) in signal.items() if abs(x - x1) < 1.0}
    symbols = {n for n in signal if n.startswith("sym_")}
    check(symbols and symbols <= east, f"sym_data and sym_stb on the east edge ({len(symbols - east)} elsewhere)")
    channel = {n: bit_index(n) // (8 if n.startswith("sym_data") else 1) for n in symbols}
    ordered = all(signal[a][2] > signal[b][2] for a in symbols for b in symbols if channel[a] < channel[b])
    check(ordered, "symbol pins in channel order from north")
    height = y1 - y0
    if level.endswith("_part"):
        western = {n for n in signal if PART_WEST.match(n)}
        check(western <= west, f"inputs, configuration, BIST, test, clock and reset pins on the west edge ({len(western - west)} elsewhere)")
        check(set(signal) == western | symbols, "no pin beyond the planned ones")
    else:
        stream = {n for n in signal if n.startswith("st_")} | {"core_clk"}
        ahb = {n for n in signal if n.startswith("ahb_")}
        check(stream <= west and all(abs(signal[n][2] - height / 2) < 0.15 * height for n in stream),
              "stream pins and core_clk at the middle of the west edge")
        check(ahb <= west and all(signal[n][2] < 0.25 * height for n in ahb), "AHB pins at the south of the west edge")
        expected = 4 * sum(1 for pin in part_pins if pin.startswith("sym_"))
        check(len(symbols) == expected, f"{expected} symbol outputs ({len(symbols)})")


def check_partition(check, lef, design, plan):
    x0, y0, x1, y1 = design.die
    channels = sum(1 for name in design.pins if name.startswith("sym_stb["))
    macros = {n: (m, loc) for n, (m, loc) in design.components.items() if lef.kind.get(m) == "BLOCK"}
    banks = {int(re.search(r"bank\[(\d+)\]", n)[1]): (n, loc) for n, (m, loc) in macros.items() if m == BANK and "u_bank" in n}
    contexts = [(n, loc) for n, (m, loc) in macros.items() if m == CONTEXT and "u_ctx" in n]
    found = sorted(banks) == list(range(channels)) and len(contexts) == 1 and len(macros) == channels + 1
    check(found, f"{channels} banks and one context SRAM, found by master and name")
    if not found:
        return
    boxes = {n: box_of(lef, macros[n][0], loc) for n, (m, loc) in macros.items()}
    for index, (name, (x, y, orient)) in banks.items():
        box = boxes[name]
        north = index < 2
        check(orient == ("N" if north else "FS"), f"bank {index} is {'R0' if north else 'MX'} ({orient})")
        check(abs((box[3] - y1) if north else (box[1] - y0)) < 0.01, f"bank {index} touches the {'north' if north else 'south'} edge")
        check(abs((box[0] - x0) if index % 2 == 0 else (box[2] - x1)) < 0.5, f"bank {index} touches the {'west' if index % 2 == 0 else 'east'} edge")
        check(pin_edge(lef, BANK, orient) == ("south" if north else "north"), f"bank {index} faces the channel")
    name, (x, y, orient) = contexts[0]
    box = boxes[name]
    bank2 = boxes[banks[2][0]]
    check(box[0] - bank2[2] >= CONTEXT_BACK_GAP - 0.01, f"context SRAM keeps {box[0] - bank2[2]:.1f} um from bank 2, at least {CONTEXT_BACK_GAP}")
    if channels == 4:
        bank3 = boxes[banks[3][0]]
        check(orient in ("W", "E") and abs(box[1] - y0) < 0.01, f"context SRAM upright (R90 or R270) on the south edge ({orient})")
        facing = pin_edge(lef, CONTEXT, orient)
        check(facing == "east", f"context SRAM faces east into its slot ({facing})")
        check(bank3[0] - box[2] >= CONTEXT_SLOT - 0.01, f"slot of {bank3[0] - box[2]:.1f} um east of the context SRAM, at least {CONTEXT_SLOT}")
        check(box[2] <= bank3[0], "context SRAM between banks 2 and 3")
    else:
        check(orient == "FS" and abs(box[1] - y0) < 0.01, f"context SRAM is MX in the south row ({orient})")
        check(pin_edge(lef, CONTEXT, orient) == "north", "context SRAM faces the channel")
    halo = float(plan.get("halo_um", "0"))
    check(halo > 0, f"SRAM keep-out set ({halo} um)")
    check(float(plan.get("context_back_gap_um", "0")) >= CONTEXT_BACK_GAP, "context back gap setting")
    for instance, (master, location) in design.components.items():
        if lef.kind.get(master) != "CORE" or location is None:
            continue
        cell = box_of(lef, master, location)
        inside = [n for n, b in boxes.items() if overlap(cell, (b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo)) > 0]
        if inside:
            check(False, f"{instance} lies in the keep-out of {inside[0]}")
            break
    else:
        check(True, f"no cell within {halo} um of an SRAM")
    aspect, tolerance = PART_ASPECT
    ratio = (x1 - x0) / (y1 - y0)
    check(abs(ratio - aspect) <= tolerance,
          f"outline {x1 - x0:.2f} x {y1 - y0:.2f} um, {ratio:.2f} times as wide as tall, {aspect} +- {tolerance}")


def check_top(check, lef, design, plan, part_master):
    x0, y0, x1, y1 = design.die
    parts = {int(re.search(r"u_part(\d+)", n)[1]): (m, loc) for n, (m, loc) in design.components.items() if m == part_master}
    check(sorted(parts) == [0, 1, 2, 3], "partitions u_part0 to u_part3")
    if sorted(parts) != [0, 1, 2, 3]:
        return
    boxes = [box_of(lef, m, loc) for _, (m, loc) in sorted(parts.items())]
    check(all(loc[2] == "N" for _, (m, loc) in parts.items()), "partitions in R0")
    check(len({round(b[0], 2) for b in boxes}) == 1, "partitions in one column")
    gaps = [boxes[i][1] - boxes[i + 1][3] for i in range(3)]
    check(all(0 <= g <= TOP_CHANNEL + 0.01 for g in gaps), f"u_part0 north to u_part3 south, channels {', '.join(f'{g:.1f}' for g in gaps)} um, at most {TOP_CHANNEL}")
    west = boxes[0][0] - x0
    east = x1 - boxes[0][2]
    check(west >= float(plan.get("west_strip_um", 0)) - 0.01 and east >= float(plan.get("east_strip_um", 0)) - 0.5,
          f"west strip {west:.1f} um and east strip {east:.1f} um as set")
    # the partitions' chains pass straight to the top's ports, bit 4p+i to u_partp bit i
    pins_of = defaultdict(list)
    for net, pins in design.nets.items():
        for pin in pins:
            pins_of[pin].append(net)
    buffers = {n for n, (m, _) in design.components.items() if re.match(r"sg13g2_buf_", m)}

    def reaches(start, goal):
        pending, seen = list(pins_of[start]), set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in design.nets[net]:
                if (instance, pin) == goal:
                    return True
                if instance in buffers:
                    pending += pins_of[(instance, "X")] + pins_of[(instance, "A")]
        return False

    passed = [bit for bit in range(16)
              if reaches(("PIN", f"scan_in[{bit}]"), (f"u_part{bit // 4}", f"scan_in[{bit % 4}]"))
              and reaches(("PIN", f"scan_out[{bit}]"), (f"u_part{bit // 4}", f"scan_out[{bit % 4}]"))]
    check(len(passed) == 16, f"scan bits 0 to 15 pass to the partitions' chains ({len(passed)} of 16)")
    aspect, tolerance = TOP_ASPECT
    ratio = (y1 - y0) / (x1 - x0)
    check(abs(ratio - aspect) <= tolerance,
          f"outline {x1 - x0:.2f} x {y1 - y0:.2f} um, {ratio:.2f} times as tall as wide, {aspect} +- {tolerance}")
    for side, (left, right) in (("west", (x0, boxes[0][0])), ("east", (boxes[0][2], x1))):
        strip = (left, y0, right, y1)
        cells = sum(overlap(strip, box_of(lef, m, loc)) for m, loc in design.components.values()
                    if lef.kind.get(m) == "CORE" and loc is not None)
        print(f"note  {side} strip {right - left:.2f} um wide, {100 * cells / ((right - left) * (y1 - y0)):.1f}% of it under placed cells")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=sorted(TOP_LAYER))
    parser.add_argument("layout", type=Path, help="the level's layout folder")
    parser.add_argument("--lefs", type=Path, help="file that lists the library set's LEF files")
    parser.add_argument("--lef", type=Path, action="append", default=[], help="a further LEF, such as a partition's abstract")
    parser.add_argument("--def", dest="placed", type=Path, help="placed DEF to check instead of 2_place.def")
    parser.add_argument("--spares-only", action="store_true",
                        help="check the spare cells alone, as on a routed DEF whose chains have hold buffers")
    parser.add_argument("--used", type=Path, help="an ECO's connection table: the spare pins that it wired, and their nets")
    args = parser.parse_args()

    lef = Lef()
    paths = [Path(p) for p in args.lefs.read_text().split()] if args.lefs else []
    for path in paths + args.lef:
        lef.read(path)
    floorplan_def = args.layout / "1_floorplan.def"
    placed_def = args.placed or args.layout / "2_place.def"
    for path in [floorplan_def, placed_def, *paths, *args.lef]:
        if not Path(path).is_file():
            sys.exit(f"check_floorplan: {path} is missing")
    floorplan = Def(floorplan_def)
    placed = Def(placed_def)
    plan = settings(args.layout / "1_floorplan.settings") | settings(args.layout / "2_place.settings")
    unknown = sorted({m for m, _ in placed.components.values()} - set(lef.size))
    if unknown:
        sys.exit(f"check_floorplan: no LEF for {', '.join(unknown[:5])}")

    check = Check()
    print(f"{args.level}: {placed_def}")
    keep_out = [box_of(lef, m, loc) for m, loc in placed.components.values() if lef.kind.get(m) == "BLOCK" and loc]
    halo = float(plan.get("halo_um", 0))
    keep_out = [(b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo) for b in keep_out]
    used = {}
    if args.used:
        for row in args.used.read_text().splitlines():
            if row.strip() and not row.lstrip().startswith("#"):
                instance, pin, net, _ = row.split()
                used[(instance, pin)] = net
    if args.spares_only:
        check_spares(check, lef, placed, plan, args.level, keep_out, used)
        print(f"{args.level}: {'FAIL, ' + str(check.faults) + ' faults' if check.faults else 'pass'}")
        sys.exit(1 if check.faults else 0)
    start = utilization(lef, floorplan)
    end = utilization(lef, placed)
    part_master = args.level.replace("_top", "_part")
    if args.level.endswith("_part"):
        check(abs(start - UTILIZATION) <= UTILIZATION_TOLERANCE,
              f"utilization at the floorplan {100 * start:.1f}%, target {100 * UTILIZATION:.0f}% +- {100 * UTILIZATION_TOLERANCE:.0f}")
        check_partition(check, lef, placed, plan)
    else:
        check_top(check, lef, placed, plan, part_master)
    print(f"note  utilization {100 * start:.1f}% at the floorplan, {100 * end:.1f}% placed")
    layers = plan.get("signal_layers", "")
    check(layers.split("-")[-1] in LAYERS and LAYERS.index(layers.split("-")[-1]) <= LAYERS.index(TOP_LAYER[args.level]),
          f"signal routing layers {layers}, up to {TOP_LAYER[args.level]}")
    check_pins(check, placed, args.level, lef.pins.get(part_master, {}))
    check_scan(check, lef, placed, args.level)
    check_spares(check, lef, placed, plan, args.level, keep_out, used)
    print(f"{args.level}: {'FAIL, ' + str(check.faults) + ' faults' if check.faults else 'pass'}")
    sys.exit(1 if check.faults else 0)


if __name__ == "__main__":
    main()
