#!/usr/bin/env python3
"""Scan shift check of a stitched netlist, from the chain trace to the verdict."""

import argparse
import json
import re
import shutil
import sys
from pathlib import Path

SCAN_IN = "scan_in"
SCAN_OUT = "scan_out"
SPARE_FLOP = re.compile(r"^spare_\d+_flop$")
# Flop outputs change 0.1 ns after the edge. Flops behind a clock gate or a clock buffer see the edge
# a few delta cycles late in a zero-delay netlist, and would otherwise take their neighbour's new value.
Q_DELAY_NS = 0.1
PERIOD_NS = 10
FLUSH_MARGIN = 16
ID_BITS = 8


def fail(text):
    sys.exit(f"scan_shift: {text}")


# Liberty reading

LIBERTY_TOKEN = re.compile(r'\s+|\\\r?\n|/\*.*?\*/|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(text):
    if len(text) >= 2 and text[0] == '"' and text[-1] == '"':
        return re.sub(r"\\\r?\n", "", text[1:-1])
    return text


def read_liberty(path):
    tokens = [token for token in LIBERTY_TOKEN.findall(Path(path).read_text(errors="replace"))
              if not token.isspace() and not token.startswith("/*") and not token.startswith("\\")]
    root = Group("root", [])
    stack = [root]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            stack.pop()
            position += 1
            continue
        following = tokens[position + 1] if position + 1 < len(tokens) else ";"
        if following == ":":
            # The SRAM views leave out some semicolons, and a value is therefore taken as one token.
            stack[-1].attrs[token] = unquote(tokens[position + 2])
            position += 3
            if position < len(tokens) and tokens[position] == ";":
                position += 1
        elif following == "(":
            end = position + 2
            args = []
            while tokens[end] != ")":
                if tokens[end] != ",":
                    args.append(unquote(tokens[end]))
                end += 1
            end += 1
            if end < len(tokens) and tokens[end] == "{":
                group = Group(token, args)
                stack[-1].groups.append(group)
                stack.append(group)
                end += 1
            elif end < len(tokens) and tokens[end] == ";":
                end += 1
            position = end
        else:
            position += 1
    libraries = root.children("library")
    if not libraries:
        fail(f"{path} holds no library group")
    return libraries[0]


# Liberty functions to Verilog expressions

FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[01]|[!'()*&+|^])")


def parse_function(text):
    """Returns an expression tree: ('var', name), ('const', bit), ('not', e), (op, a, b)."""
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            raise ValueError(f"cannot read function {text!r}")
        tokens.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1
    tokens.append(None)
    index = 0

    def peek():
        return tokens[index]

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def primary():
        token = take()
        if token == "!":
            node = ("not", primary())
        elif token == "(":
            node = or_level()
            if take() != ")":
                raise ValueError(f"unbalanced function {text!r}")
        elif token in ("0", "1"):
            node = ("const", token)
        elif token and re.match(r"[A-Za-z_]", token):
            node = ("var", token)
        else:
            raise ValueError(f"cannot read function {text!r}")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def xor_level():
        node = primary()
        while peek() == "^":
            take()
            node = ("xor", node, primary())
        return node

    def and_level():
        node = xor_level()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")", "^", "'")):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, xor_level())
        return node

    def or_level():
        node = and_level()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, and_level())
        return node

    tree = or_level()
    if peek() is not None:
        raise ValueError(f"cannot read function {text!r}")
    return tree


def verilog_expression(tree):
    kind = tree[0]
    if kind == "var":
        return tree[1]
    if kind == "const":
        return f"1'b{tree[1]}"
    if kind == "not":
        return f"~{verilog_expression(tree[1])}"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({verilog_expression(tree[1])} {operator} {verilog_expression(tree[2])})"


# Cells of the kit

class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = []          # (name, direction, msb, lsb), msb is None for a single bit
        self.functions = {}     # output pin -> expression tree
        self.three_state = {}   # output pin -> expression tree
        self.ff = None
        self.latch = None
        self.gate_kind = None
        self.gate_pins = {}
        self.memory = False
        self.scan_data = None

    def direction(self, pin):
        for name, direction, _, _ in self.pins:
            if name == pin:
                return direction
        return None

    def width(self, pin):
        for name, _, msb, lsb in self.pins:
            if name == pin:
                return None if msb is None else (msb, lsb)
        return None

    def inputs(self):
        return [pin[0] for pin in self.pins if pin[1] == "input"]

    def outputs(self):
        return [pin[0] for pin in self.pins if pin[1] in ("output", "inout")]

    def buffer_polarity(self):
        """0 or 1 for a buffer or an inverter, None for any other cell."""
        if self.ff or self.latch or self.gate_kind or self.memory or self.three_state:
            return None
        if len(self.inputs()) != 1 or len(self.outputs()) != 1:
            return None
        tree = self.functions.get(self.outputs()[0])
        source = ("var", self.inputs()[0])
        if tree == source:
            return 0
        if tree == ("not", source):
            return 1
        return None

    def output_state(self, pin):
        """Polarity of an output that shows the flop's state: 0 for IQ, 1 for IQN."""
        if not self.ff:
            return None
        tree = self.functions.get(pin)
        if tree == ("var", self.ff["state"]):
            return 0
        if tree == ("var", self.ff["inverse"]) or tree == ("not", ("var", self.ff["state"])):
            return 1
        return None

    def clock_input(self):
        """Clock pin of a flop and 1 if it takes the falling edge."""
        tree = self.ff["clocked_on"]
        polarity = 0
        while tree[0] == "not":
            tree = tree[1]
            polarity ^= 1
        if tree[0] != "var":
            return None, 0
        return tree[1], polarity


def read_cells(paths):
    cells = {}
    for path in paths:
        library = read_liberty(path)
        bus_types = {}
        for group in library.children("type"):
            bus_types[group.args[0]] = (int(group.attrs["bit_from"]), int(group.attrs["bit_to"]))
        for group in library.children("cell"):
            cell = Cell(group.args[0])
            cell.memory = bool(group.children("memory"))
            for pin in group.children("pin") + group.children("bus"):
                direction = pin.attrs.get("direction", "").strip('"')
                if direction not in ("input", "output", "inout"):
                    continue
                name = pin.args[0]
                if pin.kind == "bus":
                    msb, lsb = bus_types[pin.attrs["bus_type"]]
                    cell.pins.append((name, direction, msb, lsb))
                else:
                    cell.pins.append((name, direction, None, None))
                if pin.attrs.get("clock_gate_clock_pin") in ("true", '"true"'):
                    cell.gate_pins["clock"] = name
                if pin.attrs.get("clock_gate_enable_pin") in ("true", '"true"'):
                    cell.gate_pins["enable"] = name
                if pin.attrs.get("clock_gate_test_pin") in ("true", '"true"'):
                    cell.gate_pins["test"] = name
                if pin.attrs.get("clock_gate_out_pin") in ("true", '"true"'):
                    cell.gate_pins["out"] = name
                if "function" in pin.attrs and direction != "input":
                    cell.functions[name] = parse_function(pin.attrs["function"])
                if "three_state" in pin.attrs:
                    cell.three_state[name] = parse_function(pin.attrs["three_state"])
            for ff in group.children("ff"):
                cell.ff = {
                    "state": ff.args[0], "inverse": ff.args[1],
                    "clocked_on": parse_function(ff.attrs["clocked_on"]),
                    "next_state": parse_function(ff.attrs["next_state"]),
                    "clear": parse_function(ff.attrs["clear"]) if "clear" in ff.attrs else None,
                    "preset": parse_function(ff.attrs["preset"]) if "preset" in ff.attrs else None,
                }
            for latch in group.children("latch"):
                cell.latch = {
                    "state": latch.args[0], "inverse": latch.args[1],
                    "enable": parse_function(latch.attrs["enable"]),
                    "data_in": parse_function(latch.attrs["data_in"]),
                    "clear": parse_function(latch.attrs["clear"]) if "clear" in latch.attrs else None,
                    "preset": parse_function(latch.attrs["preset"]) if "preset" in latch.attrs else None,
                }
            if "clock_gating_integrated_cell" in group.attrs:
                cell.gate_kind = group.attrs["clock_gating_integrated_cell"]
            for test_cell in group.children("test_cell"):
                for pin in test_cell.children("pin"):
                    if pin.attrs.get("signal_type") == "test_scan_in":
                        cell.scan_data = pin.args[0]
            cells[cell.name] = cell
    return cells


# Models written from the cells

def declare_ports(lines, cell):
    for name, direction, msb, lsb in cell.pins:
        width = "" if msb is None else f" [{msb}:{lsb}]"
        lines.append(f"  {direction}{width} {name};")


def state_block(lines, variable, event, clear, preset, value):
    """Flop or latch body with four-state handling of clear and preset."""
    lines.append(f"  always @({event}) begin")
    branch = "if"
    if clear:
        lines.append(f"    if (clear === 1'b1) {variable} <= #{Q_DELAY_NS} 1'b0;")
        lines.append(f"    else if (clear !== 1'b0) {variable} <= #{Q_DELAY_NS} 1'bx;")
        branch = "else if"
    if preset:
        lines.append(f"    {branch} (preset === 1'b1) {variable} <= #{Q_DELAY_NS} 1'b1;")
        lines.append(f"    else if (preset !== 1'b0) {variable} <= #{Q_DELAY_NS} 1'bx;")
        branch = "else if"
    lines.append(f"    {'else ' if branch != 'if' else ''}{value}")
    lines.append("  end")


def cell_model(cell):
    lines = [f"module {cell.name} ({', '.join(pin[0] for pin in cell.pins)});"]
    declare_ports(lines, cell)

    if cell.memory:
        lines.append("endmodule")
        return "\n".join(lines)

    if cell.ff:
        ff = cell.ff
        lines.append(f"  reg {ff['state']};")
        lines.append(f"  wire {ff['inverse']} = ~{ff['state']};")
        lines.append(f"  wire clock = {verilog_expression(ff['clocked_on'])};")
        lines.append(f"  wire next_state = {verilog_expression(ff['next_state'])};")
        events = ["posedge clock"]
        for name in ("clear", "preset"):
            if ff[name]:
                lines.append(f"  wire {name} = {verilog_expression(ff[name])};")
                events.append(f"posedge {name}")
        state_block(lines, ff["state"], " or ".join(events), ff["clear"], ff["preset"],
                    f"{ff['state']} <= #{Q_DELAY_NS} next_state;")

    if cell.latch:
        latch = cell.latch
        lines.append(f"  reg {latch['state']};")
        lines.append(f"  wire {latch['inverse']} = ~{latch['state']};")
        lines.append(f"  wire enable = {verilog_expression(latch['enable'])};")
        lines.append(f"  wire data_in = {verilog_expression(latch['data_in'])};")
        events = ["enable", "data_in"]
        for name in ("clear", "preset"):
            if latch[name]:
                lines.append(f"  wire {name} = {verilog_expression(latch[name])};")
                events.append(name)
        state = latch["state"]
        state_block(lines, state, " or ".join(events), latch["clear"], latch["preset"],
                    f"if (enable === 1'b1) {state} <= #{Q_DELAY_NS} data_in;\n"
                    f"    else if (enable !== 1'b0 && {state} !== data_in) {state} <= #{Q_DELAY_NS} 1'bx;")

    if cell.gate_kind:
        if cell.gate_kind not in ("latch_posedge", "latch_posedge_precontrol"):
            raise ValueError(f"{cell.name}: no model for a {cell.gate_kind} clock gate")
        pins = cell.gate_pins
        clock = pins["clock"]
        enable = pins["enable"] if "test" not in pins else f"({pins['enable']} | {pins['test']})"
        lines.append("  reg enabled;")
        lines.append(f"  always @({clock} or {pins['enable']}{' or ' + pins['test'] if 'test' in pins else ''})")
        lines.append(f"    if ({clock} === 1'b0) enabled = {enable};")
        lines.append(f"    else if ({clock} !== 1'b1 && enabled !== {enable}) enabled = 1'bx;")
        lines.append(f"  assign {pins['out']} = {clock} & enabled;")
    else:
        for pin in cell.outputs():
            tree = cell.functions.get(pin)
            if tree is None:
                raise ValueError(f"{cell.name}: output {pin} has no function")
            value = verilog_expression(tree)
            if pin in cell.three_state:
                value = f"{verilog_expression(cell.three_state[pin])} ? 1'bz : {value}"
            lines.append(f"  assign {pin} = {value};")

    lines.append("endmodule")
    return "\n".join(lines)


# Structural Verilog reading

NETLIST_TOKEN = re.compile(
    r"\s*(//[^\n]*|/\*.*?\*/|\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S)", re.S)
KEYWORDS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1", "wand", "wor", "reg"}


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.directions = {}
        self.ranges = {}
        self.instances = []     # (type, name, {pin: [bits]})
        self.assigns = []       # ([bits], [bits])

    def width(self, pin):
        return self.ranges.get(pin)

    def direction(self, pin):
        return self.directions.get(pin)

    def port_bits(self, name):
        span = self.ranges.get(name)
        if span is None:
            return [(name, None)]
        msb, lsb = span
        step = -1 if msb >= lsb else 1
        return [(name, index) for index in range(msb, lsb + step, step)]


def constant_bits(token):
    size, _, rest = token.partition("'")
    rest = rest.lstrip("sS")
    base, digits = rest[0].lower(), rest[1:].replace("_", "").lower()
    bits = []
    if base == "b":
        bits = list(digits)
    elif base == "h":
        for digit in digits:
            bits += list(digit * 4) if digit in "xz?" else list(format(int(digit, 16), "04b"))
    elif base == "o":
        for digit in digits:
            bits += list(digit * 3) if digit in "xz?" else list(format(int(digit, 8), "03b"))
    else:
        bits = list(format(int(digits), "b"))
    width = int(size) if size else len(bits)
    bits = (["0"] * width + bits)[-width:]
    return [(f"<{bit.replace('?', 'z')}>", None) for bit in bits]


def read_netlists(paths):
    modules = {}
    for path in paths:
        tokens = [token for token in NETLIST_TOKEN.findall(Path(path).read_text())
                  if not token.startswith("//") and not token.startswith("/*")]
        position = 0

        def take():
            nonlocal position
            position += 1
            return tokens[position - 1]

        def expect(text):
            token = take()
            if token != text:
                fail(f"{path}: expected {text!r}, found {token!r} near token {position}")

        def name_of(token):
            return token[1:] if token.startswith("\\") else token

        def read_range():
            expect("[")
            msb = int(take())
            expect(":")
            lsb = int(take())
            expect("]")
            return msb, lsb

        def expression(module):
            token = take()
            if token == "{":
                if tokens[position + 1] == "{":
                    count = int(take())
                    expect("{")
                    inner = expression_list(module, "}")
                    expect("}")
                    return inner * count
                bits = expression_list(module, "}")
                expect("}")
                return bits
            if "'" in token:
                return constant_bits(token)
            if token.isdigit():
                return constant_bits(f"32'd{token}")
            name = name_of(token)
            if tokens[position] == "[":
                take()
                high = int(take())
                if tokens[position] == ":":
                    take()
                    low = int(take())
                    expect("]")
                    step = -1 if high >= low else 1
                    return [(name, index) for index in range(high, low + step, step)]
                expect("]")
                return [(name, high)]
            return module.port_bits(name)

        def expression_list(module, closing):
            bits = []
            while tokens[position] != closing:
                bits += expression(module)
                if tokens[position] == ",":
                    take()
            return bits

        while position < len(tokens):
            if take() != "module":
                continue
            module = Module(name_of(take()))
            if tokens[position] == "(":
                take()
                while tokens[position] != ")":
                    token = take()
                    if token in ("input", "output", "inout"):
                        fail(f"{path}: module {module.name} has ANSI ports, which this reader does not take")
                    if token != ",":
                        module.port_order.append(name_of(token))
                take()
            expect(";")
            while True:
                token = take()
                if token == "endmodule":
                    break
                if token in KEYWORDS:
                    span = read_range() if tokens[position] == "[" else None
                    while True:
                        name = name_of(take())
                        if token in ("input", "output", "inout"):
                            module.directions[name] = token
                        if span:
                            module.ranges[name] = span
                        separator = take()
                        if separator == ";":
                            break
                elif token == "assign":
                    left = expression(module)
                    expect("=")
                    right = expression(module)
                    expect(";")
                    module.assigns.append((left, right))
                else:
                    cell_type = name_of(token)
                    if tokens[position] == "#":
                        take()
                        depth = 0
                        while True:
                            token = take()
                            depth += {"(": 1, ")": -1}.get(token, 0)
                            if depth == 0:
                                break
                    instance = name_of(take())
                    expect("(")
                    connections = {}
                    while tokens[position] != ")":
                        token = take()
                        if token == ",":
                            continue
                        if token != ".":
                            fail(f"{path}: {instance} connects its pins by position, which this reader does not take")
                        pin = name_of(take())
                        expect("(")
                        connections[pin] = expression_list(module, ")")
                        expect(")")
                    take()
                    expect(";")
                    module.instances.append((cell_type, instance, connections))
            modules[module.name] = module
    return modules


# Chain tracing

class Disjoint:
    def __init__(self):
        self.parent = {}

    def find(self, item):
        parent = self.parent.setdefault(item, item)
        if parent != item:
            parent = self.find(parent)
            self.parent[item] = parent
        return parent

    def join(self, first, second):
        self.parent[self.find(first)] = self.find(second)


def bit_text(bit):
    name, index = bit
    return name if index is None else f"{name}[{index}]"


class Level:
    """One module's nets with the drivers and loads of each."""

    def __init__(self, module, cells, traced):
        self.module = module
        self.cells = cells
        nets = Disjoint()
        for left, right in module.assigns:
            if len(left) != len(right):
                fail(f"{module.name}: an assign joins {len(right)} bits to {len(left)}")
            for target, source in zip(left, right):
                nets.join(target, source)
        self.nets = nets
        self.loads = {}
        self.drivers = {}
        self.pins = {}
        for cell_type, instance, connections in module.instances:
            master = cells.get(cell_type) or traced.get(cell_type)
            if master is None:
                fail(f"{module.name}: {instance} is a {cell_type}, which no Liberty file or netlist defines")
            for pin, bits in connections.items():
                span = master.width(pin)
                if span is None:
                    pin_bits = [None]
                else:
                    step = -1 if span[0] >= span[1] else 1
                    pin_bits = list(range(span[0], span[1] + step, step))
                if len(bits) != len(pin_bits):
                    if not bits:
                        continue
                    fail(f"{module.name}: {instance}.{pin} takes {len(pin_bits)} bits and is given {len(bits)}")
                direction = master.direction(pin)
                for bit, index in zip(bits, pin_bits):
                    net = nets.find(bit)
                    self.pins[(instance, pin, index)] = net
                    entry = (instance, cell_type, pin, index)
                    if direction == "output":
                        self.drivers.setdefault(net, []).append(entry)
                    else:
                        self.loads.setdefault(net, []).append(entry)
        self.out_ports = {}
        self.in_ports = {}
        for port in module.port_order:
            for bit in module.port_bits(port):
                if module.direction(port) == "output":
                    self.out_ports.setdefault(nets.find(bit), []).append(bit)
                elif module.direction(port) == "input":
                    self.in_ports.setdefault(nets.find(bit), bit)

    def net(self, bit):
        return self.nets.find(bit)

    def scan_sinks(self, net, polarity, seen=None):
        """Scan inputs that a net reaches through buffers and inverters, each with its polarity."""
        seen = seen if seen is not None else set()
        if net in seen:
            return []
        seen.add(net)
        sinks = [("port", bit, polarity) for bit in self.out_ports.get(net, []) if bit[0] == SCAN_OUT]
        for instance, cell_type, pin, index in self.loads.get(net, []):
            cell = self.cells.get(cell_type)
            if cell is not None:
                if cell.ff and pin == cell.scan_data:
                    sinks.append(("flop", instance, polarity))
                    continue
                inverting = cell.buffer_polarity()
                if inverting is not None:
                    output = self.pins.get((instance, cell.outputs()[0], None))
                    if output is not None:
                        sinks += self.scan_sinks(output, polarity ^ inverting, seen)
            elif pin == SCAN_IN:
                sinks.append(("block", (instance, cell_type, index), polarity))
        return sinks

    def clock_root(self, net, memo):
        """Port bit that a clock net comes from, through buffers, inverters and clock gates, and 1
        if the net is inverted from it."""
        walked = []
        polarity = 0
        root = None
        while net is not None and len(walked) < 256:
            if net in memo:
                root = memo[net] and (memo[net][0], memo[net][1] ^ polarity)
                break
            walked.append((net, polarity))
            if net in self.in_ports:
                root = (bit_text(self.in_ports[net]), polarity)
                break
            drivers = self.drivers.get(net, [])
            cell = self.cells.get(drivers[0][1]) if len(drivers) == 1 else None
            if cell is None:
                break
            instance = drivers[0][0]
            if cell.gate_kind:
                net = self.pins.get((instance, cell.gate_pins["clock"], None))
                continue
            inverting = cell.buffer_polarity()
            if inverting is None:
                break
            polarity ^= inverting
            net = self.pins.get((instance, cell.inputs()[0], None))
        for step, offset in walked:
            memo[step] = root and (root[0], root[1] ^ offset)
        return root


def sink_text(sink):
    kind, target, _ = sink
    if kind == "port":
        return bit_text(target)
    if kind == "block":
        return f"{target[0]}.{SCAN_IN}[{target[2]}]"
    return target


class TracedModule:
    """A module's chains, usable as a segment of the level above."""

    def __init__(self, module, chains, problems, flops):
        self.module = module
        self.chains = chains
        self.problems = problems
        self.flops = flops

    def width(self, pin):
        return self.module.width(pin)

    def direction(self, pin):
        return self.module.direction(pin)


def trace_module(module, cells, traced):
    level = Level(module, cells, traced)
    problems = []
    clock_memo = {}

    scan_flops = {}
    spares = []
    loose = []
    for cell_type, instance, connections in module.instances:
        cell = cells.get(cell_type)
        if cell is None or not cell.ff:
            continue
        # a spare flop has its clock tied and is kept off the chains
        if SPARE_FLOP.match(instance):
            spares.append(instance)
            continue
        if cell.scan_data is None:
            loose.append(instance)
            continue
        scan_flops[instance] = cell_type
    if loose:
        problems.append(f"{module.name}: {len(loose)} flops have no scan input, such as {loose[0]}")

    if SCAN_IN not in module.ranges or SCAN_OUT not in module.ranges:
        fail(f"{module.name} has no {SCAN_IN} and {SCAN_OUT} buses")
    width = len(module.port_bits(SCAN_IN))

    visited = {}
    used_blocks = set()
    chains = {}
    for index in range(width):
        chain = {"index": index, "length": 0, "polarity": 0, "flops": 0, "first": None, "last": None,
                 "clocks": set(), "segments": [], "problem": None}
        chains[index] = chain
        where = f"{SCAN_IN}[{index}]"
        sinks = level.scan_sinks(level.net((SCAN_IN, index)), 0)
        while True:
            if not sinks:
                chain["problem"] = f"breaks after {chain['length']} flops: {where} reaches no scan input"
                break
            if len(sinks) > 1:
                names = ", ".join(sink_text(sink) for sink in sinks[:4])
                chain["problem"] = f"forks after {chain['length']} flops at {where}: {names}"
                break
            kind, target, polarity = sinks[0]
            chain["polarity"] = polarity

            if kind == "port":
                if target != (SCAN_OUT, index):
                    chain["problem"] = f"ends on {bit_text(target)} after {chain['length']} flops"
                break

            if kind == "flop" and target in spares:
                chain["problem"] = f"runs into the spare flop {target} after {chain['length']} flops"
                break

            if kind == "flop":
                if target in visited:
                    chain["problem"] = f"meets {target} again after {chain['length']} flops (chain {visited[target]})"
                    break
                visited[target] = index
                cell = cells[scan_flops[target]]
                chain["length"] += 1
                chain["flops"] += 1
                chain["first"] = chain["first"] or target
                chain["last"] = target
                clock_pin, edge = cell.clock_input()
                clock_net = level.pins.get((target, clock_pin, None))
                root = clock_net and level.clock_root(clock_net, clock_memo)
                chain["clocks"].add(root and (root[0], root[1] ^ edge))
                where = target
                sinks = []
                for pin in cell.outputs():
                    inverting = cell.output_state(pin)
                    if inverting is not None and (target, pin, None) in level.pins:
                        sinks += level.scan_sinks(level.pins[(target, pin, None)], polarity ^ inverting)
                continue

            instance, cell_type, sub_index = target
            key = (instance, sub_index)
            if key in used_blocks:
                chain["problem"] = f"meets {instance} chain {sub_index} again"
                break
            used_blocks.add(key)
            segment = traced[cell_type].chains[sub_index]
            chain["segments"].append({"instance": instance, "module": cell_type, "chain": sub_index,
                                      "length": segment["length"]})
            if segment["problem"]:
                chain["problem"] = f"runs into {instance} chain {sub_index}, which {segment['problem']}"
                break
            chain["length"] += segment["length"]
            for clock in segment["clocks"]:
                port, edge = clock
                name, _, bit = port.partition("[")
                clock_net = level.pins.get((instance, name, int(bit[:-1]) if bit else None))
                root = clock_net and level.clock_root(clock_net, clock_memo)
                chain["clocks"].add(root and (root[0], root[1] ^ edge))
            where = f"{instance}.{SCAN_OUT}[{sub_index}]"
            out_net = level.pins.get((instance, SCAN_OUT, sub_index))
            sinks = level.scan_sinks(out_net, polarity ^ segment["polarity"]) if out_net else []

        if not chain["problem"]:
            if None in chain["clocks"]:
                chain["problem"] = "has a flop whose clock cannot be traced to a port"
            elif len(chain["clocks"]) > 1:
                chain["problem"] = "mixes clocks " + ", ".join(
                    f"{port}{' falling' if edge else ''}" for port, edge in sorted(chain["clocks"]))

    if spares:
        print(f"scan_shift: {module.name}: {len(spares)} spare flops kept off the chains, such as {spares[0]}")
    missed = [name for name in scan_flops if name not in visited]
    if missed:
        problems.append(f"{module.name}: {len(missed)} scan flops are on no chain, such as {missed[0]}")
    blocks = set()
    for cell_type, instance, _ in module.instances:
        if cell_type not in traced:
            continue
        blocks.add(cell_type)
        for sub_index in traced[cell_type].chains:
            if (instance, sub_index) not in used_blocks:
                problems.append(f"{module.name}: chain {sub_index} of {instance} is on no chain of this level")
    for cell_type in sorted(blocks):
        problems += traced[cell_type].problems
    return TracedModule(module, chains, problems, len(scan_flops))


def read_reports(entries):
    reports = {}
    for entry in entries:
        module, _, path = entry.partition("=")
        if not Path(path).is_file():
            fail(f"no scan report {path} for {module}")
        chains = {}
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 6 and words[0] == "chain":
                fields = dict(zip(words[2::2], words[3::2]))
                chains[int(words[1])] = {
                    "clock": fields.get("clock"), "flops": int(fields["flops"]),
                    "first": fields.get("first", "").replace("\\", ""),
                    "last": fields.get("last", "").replace("\\", ""),
                }
        if not chains:
            fail(f"{path} lists no chain")
        reports[module] = chains
    return reports


# Stimulus

def stimulus_columns(width, flush):
    """Each chain gets a walking one, zeros to flush it, 0011 over its whole length and then its own
    number, which tells a crossed chain from its neighbour."""
    columns = []
    fill = "0011" * ((flush + 3) // 4)
    for index in range(width):
        code = format(index % (1 << ID_BITS), f"0{ID_BITS}b")
        inverse = "".join("1" if bit == "0" else "0" for bit in code)
        body = "1" + "0" * flush + fill + code + inverse
        columns.append(body + "0" * flush)
    return columns


# Commands

def prepare(options):
    work = Path(options.work)
    work.mkdir(parents=True, exist_ok=True)
    for stale in ("response.txt", "chains.json", "scan_shift.rpt"):
        (work / stale).unlink(missing_ok=True)

    # The trace and the simulation read copies, because the layout may be rewritten while we run.
    netlists = []
    for number, source in enumerate(options.netlist):
        if not Path(source).is_file():
            fail(f"no netlist {source}")
        copy = work / f"netlist_{number}.v"
        shutil.copyfile(source, copy)
        netlists.append(copy)

    cells = read_cells(options.liberty)
    modules = read_netlists(netlists)
    if options.top not in modules:
        fail(f"no module {options.top} in {', '.join(options.netlist)}")
    reports = read_reports(options.report or [])

    # modules from the bottom up
    traced = {}
    order = []

    def visit(name, path):
        if name in path:
            fail(f"{name} instantiates itself")
        for cell_type, _, _ in modules[name].instances:
            if cell_type in modules and cell_type not in traced and cell_type not in order:
                visit(cell_type, path + [name])
        order.append(name)

    visit(options.top, [])
    for name in order:
        traced[name] = trace_module(modules[name], cells, traced)
    top = traced[options.top]

    # expected lengths: the layout's reports where given, else the trace
    problems = list(top.problems)
    records = []
    for index, chain in sorted(top.chains.items()):
        own = reports.get(options.top, {}).get(index)
        expected = None
        source = "trace"
        if reports:
            source = "report"
            expected = own["flops"] if own else 0
            for segment in chain["segments"]:
                listed = reports.get(segment["module"], {}).get(segment["chain"])
                if listed is None:
                    expected = None
                    break
                expected += listed["flops"]
            if own is None and chain["flops"] > 0:
                expected = None
        elif not chain["problem"]:
            expected = chain["length"]
        notes = []
        if chain["problem"]:
            notes.append(f"trace: {chain['problem']}")
        if own and not chain["problem"]:
            if own["first"] != chain["first"] or own["last"] != chain["last"]:
                notes.append(f"trace runs {chain['first']} to {chain['last']}, "
                             f"the report {own['first']} to {own['last']}")
            clocks = {port for port, _ in chain["clocks"] if port}
            if own["clock"] and clocks != {own["clock"]}:
                notes.append(f"clocked by {', '.join(sorted(clocks))}, the report says {own['clock']}")
        if reports and expected is None:
            notes.append("no report lists this chain")
        clock = ", ".join(sorted(f"{port}{' falling' if edge else ''}" for port, edge in chain["clocks"] if port))
        through = ", ".join(f"{segment['instance']}.{segment['chain']}" for segment in chain["segments"])
        records.append({
            "index": index, "clock": clock or "-", "through": through,
            "own_flops": chain["flops"], "traced": None if chain["problem"] else chain["length"],
            "polarity": chain["polarity"], "expected": expected, "source": source, "notes": notes,
        })

    known = [value for record in records for value in (record["expected"], record["traced"]) if value is not None]
    flush = (max(known) if known else sum(traced[name].flops for name in order)) + FLUSH_MARGIN
    width = len(records)
    columns = stimulus_columns(width, flush)
    cycles = len(columns[0])
    with open(work / "stimulus.mem", "w") as stimulus:
        for cycle in range(cycles):
            stimulus.write("".join(columns[index][cycle] for index in reversed(range(width))) + "\n")

    # models of the cells in use
    used = sorted({cell_type for name in order for cell_type, _, _ in modules[name].instances
                   if cell_type not in modules})
    models = [f"`timescale 1ns/1ps\n// written by scan_shift.py from {', '.join(options.liberty)}\n"]
    stubs = []
    for name in used:
        if name not in cells:
            fail(f"{name} is in the netlist and in no Liberty file")
        try:
            models.append(cell_model(cells[name]))
        except ValueError as error:
            fail(str(error))
        if cells[name].memory:
            stubs.append(name)
    (work / "cells.v").write_text("\n\n".join(models) + "\n")

    # the design's instance in the bench
    module = modules[options.top]
    holds = {}
    for entry in options.hold:
        port, _, value = entry.partition("=")
        if port not in module.directions:
            fail(f"{options.top} has no port {port} to hold")
        holds[port] = value
    for clock in options.clock:
        if module.direction(clock) != "input":
            fail(f"{options.top} has no input {clock}")
    bench_clocks = set(options.clock)
    for record in records:
        for port in record["clock"].split(", "):
            name = port.split(" ")[0]
            if name != "-" and name not in bench_clocks:
                record["notes"].append(f"clocked by {name}, which the bench does not drive")

    connections = []
    for port in module.port_order:
        direction = module.direction(port)
        bits = len(module.port_bits(port))
        escaped = port if re.fullmatch(r"[A-Za-z_]\w*", port) else f"\\{port} "
        if port == SCAN_IN:
            value = "scan_in"
        elif port == SCAN_OUT:
            value = "scan_out"
        elif port in bench_clocks:
            value = "clock"
        elif port in holds:
            value = f"{{{bits}{{1'b{holds[port]}}}}}"
        elif direction == "input":
            value = f"{{{bits}{{1'bx}}}}"
        else:
            value = ""
        connections.append(f"    .{escaped}({value})")
    instance = f"  {options.top} dut (\n" + ",\n".join(connections) + "\n  );\n"
    (work / "scan_dut.svh").write_text(instance)
    (work / "scan_setup.svh").write_text(
        f"  localparam int WIDTH = {width};\n"
        f"  localparam int CYCLES = {cycles};\n"
        f"  localparam realtime PERIOD = {PERIOD_NS}ns;\n"
        f"  localparam string STIMULUS = \"{(work / 'stimulus.mem').resolve()}\";\n"
        f"  localparam string RESPONSE = \"{(work / 'response.txt').resolve()}\";\n")

    sources = [str((work / "cells.v").resolve())] + [str(path.resolve()) for path in netlists]
    sources.append(str(Path(options.bench).resolve()))
    (work / "files.f").write_text(f"+incdir+{work.resolve()}\n" + "\n".join(sources) + "\n")

    state = {"top": options.top, "netlists": options.netlist, "width": width, "cycles": cycles, "flush": flush,
             "problems": problems, "chains": records, "stubs": stubs}
    (work / "chains.json").write_text(json.dumps(state, indent=1) + "\n")

    print(f"scan_shift: {options.top}, {width} chains, {top.flops} scan flops of its own, "
          f"{cycles} shift cycles; stubs for {', '.join(stubs) or 'nothing'}")
    for record in records:
        through = f" through {record['through']}" if record["through"] else ""
        print(f"scan_shift: chain {record['index']} on {record['clock']}{through}: "
              f"traced {record['traced'] if record['traced'] is not None else '-'}, "
              f"expected {record['expected'] if record['expected'] is not None else '-'} ({record['source']})")
    for text in problems + [f"chain {record['index']} {note}" for record in records for note in record["notes"]]:
        print(f"scan_shift: {text}")


def measured_lag(observed, sent, limit):
    for lag in range(min(limit, len(observed) - 1) + 1):
        if observed[lag:] == sent[:len(sent) - lag]:
            return lag
    return None


def check(options):
    work = Path(options.work)
    if not (work / "chains.json").is_file():
        fail(f"{work / 'chains.json'} is missing: run the prepare step first")
    state = json.loads((work / "chains.json").read_text())
    response_path = work / "response.txt"
    if not response_path.is_file():
        fail(f"{response_path} is missing: the simulation did not run to its end")
    lines = response_path.read_text().split()
    width, cycles, flush = state["width"], state["cycles"], state["flush"]
    if len(lines) != cycles or any(len(line) != width for line in lines):
        fail(f"{response_path} holds {len(lines)} samples of the {cycles} expected")

    columns = stimulus_columns(width, flush)
    invert = str.maketrans("01", "10")
    failures = list(state["problems"])
    rows = []
    for record in state["chains"]:
        index = record["index"]
        observed = "".join(line[width - 1 - index] for line in lines).lower()
        sent = columns[index] if not record["polarity"] else columns[index].translate(invert)
        lag = measured_lag(observed, sent, flush)
        expected = record["expected"]
        verdict = "ok"
        notes = list(record["notes"])
        if lag is None:
            verdict = "FAIL"
            start = expected if expected is not None else 0
            unknown = [cycle for cycle in range(start, cycles) if observed[cycle] not in "01"]
            if unknown:
                notes.append(f"scan_out[{index}] is {observed[unknown[0]]} at cycle {unknown[0]} "
                             f"and unknown for {len(unknown)} of the last {cycles - start} cycles")
            elif expected is not None:
                wrong = next(cycle for cycle in range(expected, cycles)
                             if observed[cycle] != sent[cycle - expected])
                notes.append(f"scan_out[{index}] does not show its own pattern, and at {expected} clocks "
                             f"the first wrong bit is at cycle {wrong} ({observed[wrong]}, "
                             f"{sent[wrong - expected]} expected)")
            else:
                notes.append(f"scan_out[{index}] does not show its own pattern")
            for other in range(width):
                other_lag = measured_lag(observed, columns[other], flush)
                if other != index and other_lag is not None:
                    notes.append(f"scan_out[{index}] carries the pattern of scan_in[{other}] after {other_lag} clocks")
        elif expected is None or lag != expected:
            verdict = "FAIL"
        if notes and verdict == "ok":
            verdict = "FAIL"
        rows.append((index, record["clock"], record["through"], expected, record["traced"], lag, verdict))
        failures += [f"chain {index}: {note}" for note in notes]
        if lag is not None and expected is not None and lag != expected:
            failures.append(f"chain {index}: {lag} clocks from scan_in to scan_out, {expected} flops expected")

    header = ("chain", "clock", "through", "expected", "traced", "measured", "result")
    table = [header] + [tuple("-" if value in (None, "") else str(value) for value in row) for row in rows]
    widths = [max(len(row[column]) for row in table) for column in range(len(header))]
    report = "\n".join("  ".join(cell.ljust(size) for cell, size in zip(row, widths)).rstrip() for row in table)
    total = sum(row[5] for row in rows if row[5] is not None)
    summary = (f"{state['top']}: {sum(row[6] == 'ok' for row in rows)} of {len(rows)} chains shift, "
               f"{total} flops measured in {cycles} cycles")
    (work / "scan_shift.rpt").write_text(report + "\n\n" + "\n".join(failures + [summary]) + "\n")
    print(report)
    for text in failures:
        print(f"scan_shift: {text}")
    print(f"scan_shift: {summary}")
    if failures or any(row[6] != "ok" for row in rows):
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    setup = commands.add_parser("prepare", help="trace the chains and write the bench's inputs")
    setup.add_argument("--work", required=True, help="folder for models, stimulus and results")
    setup.add_argument("--top", required=True, help="module whose scan ports are shifted")
    setup.add_argument("--netlist", nargs="+", required=True, help="netlists of the top and its blocks")
    setup.add_argument("--liberty", nargs="+", required=True, help="Liberty files of the cells and macros")
    setup.add_argument("--report", nargs="*", help="MODULE=FILE, the chain report of the stitch step")
    setup.add_argument("--clock", nargs="+", required=True, help="clock ports, all driven by the shift clock")
    setup.add_argument("--hold", nargs="*", default=[], help="PORT=0 or PORT=1 for the whole run")
    setup.add_argument("--bench", required=True, help="the testbench source")

    verdict = commands.add_parser("check", help="compare what left the chains with what went in")
    verdict.add_argument("--work", required=True)

    options = parser.parse_args()
    if options.command == "prepare":
        prepare(options)
    else:
        check(options)


if __name__ == "__main__":
    main()
