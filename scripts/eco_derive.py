#!/usr/bin/env python3
# ============================================================================
# eco_derive.py -- functional ECO cells from the patched synthesis
# ============================================================================

import argparse
import collections
import fnmatch
import gzip
import os
import random
import re
import sys
import time

WIDTH = 4096
MASK = (1 << WIDTH) - 1
HELD_PORTS = {"scan_en": 0}

# Layout joins the scan chains to these outputs, which the routed netlist
# therefore does not share with synthesis
REWIRED_OUTPUTS = ("scan_out*",)
INVERTER = "INVx1_ASAP7_75t_L"


class DeriveError(Exception):
    pass


# ============================================================================
# Liberty
# ============================================================================

CELL_HEADER = re.compile(r'\bcell\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{')
TYPE_GROUP = re.compile(r'\btype\s*\(\s*"?(\w+)"?\s*\)\s*\{([^}]*)\}')
BULKY_ATTRIBUTE = re.compile(r'\b(?:values|index_\d)\s*\([^)]*\)\s*;?')
LIBERTY_TOKEN = re.compile(
    r'(\{)|(\})'
    r'|(\w+)\s*\(\s*([^)]*?)\s*\)\s*(?=\{)'
    r'|(\w+)\s*:\s*("[^"]*"|[^;"\n]*?)\s*;'
)


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return re.sub(r"/\*.*?\*/", " ", handle.read(), flags=re.S)


def parse_groups(text):
    root = {"type": "", "args": "", "attrs": {}, "children": []}
    stack = [root]
    pending = None
    for match in LIBERTY_TOKEN.finditer(text):
        opening, closing, group, args, name, value = match.groups()
        if opening:
            node = {"type": pending[0] if pending else "", "args": pending[1] if pending else "",
                    "attrs": {}, "children": []}
            stack[-1]["children"].append(node)
            stack.append(node)
            pending = None
        elif closing:
            # The last cell of a file is followed by the library's own brace
            if len(stack) == 1:
                break
            stack.pop()
        elif group:
            pending = (group, args.strip().strip('"'))
        elif name:
            stack[-1]["attrs"][name] = value.strip().strip('"')
    return root


# Boolean functions
FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()])")


def parse_function(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            raise DeriveError(f"cannot read function '{text}'")
        tokens.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1
    tokens.append(None)
    index = [0]

    def peek():
        return tokens[index[0]]

    def take():
        token = tokens[index[0]]
        index[0] += 1
        return token

    def operand():
        token = take()
        if token == "!":
            node = ("not", operand())
        elif token == "(":
            node = expression_or()
            if take() != ")":
                raise DeriveError(f"unbalanced parentheses in '{text}'")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token and (token[0].isalpha() or token[0] == "_"):
            node = ("var", token)
        else:
            raise DeriveError(f"cannot read function '{text}'")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def expression_xor():
        node = operand()
        while peek() == "^":
            take()
            node = ("xor", node, operand())
        return node

    def expression_and():
        node = expression_xor()
        while True:
            token = peek()
            if token in ("*", "&"):
                take()
            elif token is None or token in (")", "+", "|"):
                return node
            node = ("and", node, expression_xor())

    def expression_or():
        node = expression_and()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, expression_and())
        return node

    tree = expression_or()
    if peek() is not None:
        raise DeriveError(f"cannot read function '{text}'")
    return tree


def compile_function(tree, variables):
    def source(node):
        kind = node[0]
        if kind == "var":
            if node[1] not in variables:
                raise DeriveError(f"function uses an unknown pin {node[1]}")
            return f"v[{variables.index(node[1])}]"
        if kind == "const":
            return "M" if node[1] else "0"
        if kind == "not":
            return f"(M ^ {source(node[1])})"
        operator = {"and": "&", "or": "|", "xor": "^"}[kind]
        return f"({source(node[1])} {operator} {source(node[2])})"
    return eval(f"lambda v, M: {source(tree)}")


class CellModel:
    def __init__(self, name):
        self.name = name
        self.kind = "logic"
        self.inputs = []
        self.outputs = []
        self.functions = {}
        self.clock_pins = set()
        self.buses = {}
        self.state = None


def bus_bits(name, first, last):
    step = -1 if first >= last else 1
    return [f"{name}[{index}]" for index in range(first, last + step, step)]


def build_cell(name, node, types):
    model = CellModel(name)
    pins = {}
    ff_groups = []
    table = None
    for child in node["children"]:
        kind = child["type"]
        if kind == "pin":
            pins[child["args"]] = child["attrs"]
        elif kind == "bus":
            bus_type = types.get(child["attrs"].get("bus_type"))
            if bus_type is None:
                raise DeriveError(f"{name}: bus {child['args']} has an unknown bus_type")
            bits = bus_bits(child["args"], *bus_type)
            model.buses[child["args"]] = bits
            for bit in bits:
                pins[bit] = child["attrs"]
        elif kind in ("ff", "latch", "ff_bank", "latch_bank"):
            ff_groups.append(child)
        elif kind == "statetable":
            table = child
    for pin, attrs in pins.items():
        direction = attrs.get("direction")
        if direction == "input":
            model.inputs.append(pin)
            if attrs.get("clock") == "true" or attrs.get("clock_gate_clock_pin") == "true":
                model.clock_pins.add(pin)
        elif direction == "output":
            model.outputs.append(pin)
        elif direction != "internal":
            raise DeriveError(f"{name}: pin {pin} has direction {direction}")

    if node["attrs"].get("clock_gating_integrated_cell"):
        build_gate(model, pins, table)
    elif ff_groups:
        build_flop(model, pins, ff_groups)
    elif table is not None:
        raise DeriveError(f"{name}: a state table outside a clock gate is not handled")
    elif all("function" in pins[pin] for pin in model.outputs) and model.outputs:
        for pin in model.outputs:
            tree = parse_function(pins[pin]["function"])
            model.functions[pin] = compile_function(tree, model.inputs)
    else:
        model.kind = "macro"
    return model


def build_flop(model, pins, groups):
    if len(groups) != 1 or groups[0]["type"] not in ("ff", "latch"):
        raise DeriveError(f"{model.name}: only single-bit flip-flops and latches are handled")
    group = groups[0]
    variables = [part.strip() for part in group["args"].split(",")]
    attrs = group["attrs"]

    # Latches are the scan chains' lock-up latches, whose outputs are free values
    if group["type"] == "latch":
        model.kind = "latch"
        for pin in model.outputs:
            if "function" not in pins[pin]:
                raise DeriveError(f"{model.name}: output {pin} has no function")
            model.functions[pin] = compile_function(parse_function(pins[pin]["function"]), variables)
        return

    next_state = parse_function(attrs.get("next_state", ""))
    inverted = next_state[0] == "not"
    data = next_state[1] if inverted else next_state
    if data[0] == "var" and data[1] in model.inputs:
        data_pin = data[1]
    else:
        data_pin, inverted = scan_data_pin(model, next_state, attrs.get("next_state"))
    sense = ("not", next_state) if inverted else next_state
    clocked_on = parse_function(attrs.get("clocked_on", ""))
    clock_inverted = clocked_on[0] == "not"
    clock = clocked_on[1] if clock_inverted else clocked_on
    if clock[0] != "var" or clock[1] not in model.inputs:
        raise DeriveError(f"{model.name}: clocked_on '{attrs.get('clocked_on')}' is not one pin")
    model.kind = "flop"
    model.clock_pins = {clock[1]}
    model.state = {
        "data": data_pin,
        "next": compile_function(sense, model.inputs),
        "inverted": inverted,
        "clock": clock[1],
        "clock_inverted": clock_inverted,
        "async": {},
    }

    # Asynchronous clear and preset as forced stored values
    for attribute, state_value in (("clear", 0), ("preset", 1)):
        if attribute in attrs:
            tree = parse_function(attrs[attribute])
            stored = state_value ^ int(inverted)
            model.state["async"][stored] = compile_function(tree, model.inputs)

    for pin in model.outputs:
        if "function" not in pins[pin]:
            raise DeriveError(f"{model.name}: output {pin} has no function")
        tree = parse_function(pins[pin]["function"])
        model.functions[pin] = compile_function(tree, variables)


def scan_data_pin(model, tree, text):
    """Data pin of a scan flop: the one input that the next state follows
    while every other data input is low (scan enable off)."""
    function = compile_function(tree, model.inputs)
    found = []
    for pin in model.inputs:
        rows = []
        for value in (0, 1):
            inputs = [value if other == pin else 0 for other in model.inputs]
            rows.append(function(inputs, 1))
        if rows in ([0, 1], [1, 0]):
            found.append((pin, rows == [1, 0]))
    if len(found) != 1:
        raise DeriveError(f"{model.name}: next_state '{text}' has no single data pin")
    return found[0]


def build_gate(model, pins, table):
    clock = [pin for pin in model.inputs if pins[pin].get("clock_gate_clock_pin") == "true"]
    output = [pin for pin in model.outputs if pins[pin].get("clock_gate_out_pin") == "true"]
    if len(clock) != 1 or len(output) != 1 or table is None:
        raise DeriveError(f"{model.name}: clock gate without one clock pin, one gated output and a state table")
    header = [part.strip().strip('"').split() for part in table["args"].split(",")]
    if len(header) != 2 or len(header[1]) != 1:
        raise DeriveError(f"{model.name}: state table header '{table['args']}' is not handled")
    columns, internal = header[0], header[1][0]
    enables = [pin for pin in columns if pin != clock[0]]
    if set(columns) != set(model.inputs) or clock[0] not in columns:
        raise DeriveError(f"{model.name}: state table columns differ from the input pins")

    # Enable from the rows with the clock low
    rows = table["attrs"].get("table", "").replace("\\", " ").split(",")
    enable_terms = {}
    for row in rows:
        fields = [part.split() for part in row.split(":")]
        if len(fields) != 3 or len(fields[0]) != len(columns):
            raise DeriveError(f"{model.name}: cannot read state table row '{row.strip()}'")
        values = dict(zip(columns, fields[0]))
        if values[clock[0]] != "L":
            continue
        result = fields[2][0]
        if result not in ("L", "H"):
            raise DeriveError(f"{model.name}: state table row '{row.strip()}' has no fixed value")
        for combination in range(1 << len(enables)):
            bits = [(combination >> index) & 1 for index in range(len(enables))]
            if all(values[pin] in ("-", "LH"[bit]) for pin, bit in zip(enables, bits)):
                if enable_terms.setdefault(combination, result) != result:
                    raise DeriveError(f"{model.name}: state table rows disagree")
    if len(enable_terms) != 1 << len(enables):
        raise DeriveError(f"{model.name}: state table does not cover every enable value")

    terms = []
    for combination, result in sorted(enable_terms.items()):
        if result == "H":
            literals = [("var", pin) if (combination >> index) & 1 else ("not", ("var", pin))
                        for index, pin in enumerate(enables)]
            term = literals[0] if literals else ("const", 1)
            for literal in literals[1:]:
                term = ("and", term, literal)
            terms.append(term)
    tree = terms[0] if terms else ("const", 0)
    for term in terms[1:]:
        tree = ("or", tree, term)
    enable = compile_function(tree, enables)

    # The gated output must be the clock while enabled and low otherwise
    function = pins[output[0]].get("state_function") or pins[output[0]].get("function")
    if not function:
        raise DeriveError(f"{model.name}: gated output has no function")
    gated = compile_function(parse_function(function), [clock[0], internal])
    if [gated([c, e], 1) for c in (0, 1) for e in (0, 1)] != [0, 0, 0, 1]:
        raise DeriveError(f"{model.name}: gated output '{function}' is not clock and enable")

    model.kind = "gate"
    model.clock_pins = {clock[0]}
    model.state = {"clock": clock[0], "output": output[0], "enables": enables, "enable": enable}


def read_tech(path):
    with open(path) as handle:
        text = handle.read()
    libraries = []
    for variable in ("tech_slow_libs", "tech_macro_libs"):
        match = re.search(r"^\s*set\s+" + variable + r"\s+\{([^}]*)\}", text, re.M)
        if not match or not match.group(1).split():
            raise DeriveError(f"{path} sets no {variable}")
        libraries += match.group(1).split()
    return libraries


def read_liberty(paths, masters):
    models = {}
    for path in paths:
        text = read_text(path)
        types = {}
        for match in TYPE_GROUP.finditer(text):
            body = match.group(2)
            first = re.search(r"bit_from\s*:\s*(\d+)", body)
            last = re.search(r"bit_to\s*:\s*(\d+)", body)
            if first and last:
                types[match.group(1)] = (int(first.group(1)), int(last.group(1)))
        headers = list(CELL_HEADER.finditer(text))
        for number, match in enumerate(headers):
            name = match.group(1)
            if name not in masters or name in models:
                continue
            end = headers[number + 1].start() if number + 1 < len(headers) else len(text)
            body = BULKY_ATTRIBUTE.sub(" ", text[match.start():end])
            cells = [node for node in parse_groups(body)["children"] if node["type"] == "cell"]
            models[name] = build_cell(name, cells[0], types)
    missing = sorted(masters - set(models))
    if missing:
        raise DeriveError("no Liberty model for " + ", ".join(missing))
    return models


# ============================================================================
# Verilog netlist
# ============================================================================

VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|\S")


class Netlist:
    def __init__(self, path):
        self.path = path
        self.inputs = []
        self.outputs = []
        self.cells = {}
        self.widths = {}


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"(?m)(^|\s)//.*$", r"\1", text)
    tokens = VERILOG_TOKEN.findall(text)
    netlist = Netlist(path)
    position = 0
    modules = 0
    escaped = set()

    def fail(message):
        raise DeriveError(f"{path}: {message} (near token {position}: {' '.join(tokens[position:position + 8])})")

    def expect(token):
        nonlocal position
        if tokens[position] != token:
            fail(f"expected '{token}'")
        position += 1

    def name():
        nonlocal position
        token = tokens[position]
        position += 1
        if token.startswith("\\"):
            if token.endswith("]"):
                escaped.add(token[1:])
            return token[1:]
        return token

    def number():
        nonlocal position
        token = tokens[position]
        if not token.isdigit():
            fail("expected a number")
        position += 1
        return int(token)

    def bits():
        nonlocal position
        token = tokens[position]
        if token == "{":
            position += 1
            result = []
            while True:
                result += bits()
                if tokens[position] == "}":
                    position += 1
                    return result
                expect(",")
        if "'" in token:
            position += 1
            size, value = token.split("'")
            base = value.lstrip("sS")[0].lower()
            digits = value.lstrip("sS")[1:].replace("_", "")
            if re.search(r"[xXzZ]", digits):
                fail(f"constant {token} is not 0 or 1")
            value = int(digits, {"b": 2, "o": 8, "d": 10, "h": 16}[base])
            return [f"<{(value >> index) & 1}>" for index in reversed(range(int(size)))]
        signal = name()
        if tokens[position] == "[":
            position += 1
            first = number()
            last = first
            if tokens[position] == ":":
                position += 1
                last = number()
            expect("]")
            return bus_bits(signal, first, last)
        if signal in netlist.widths:
            return bus_bits(signal, *netlist.widths[signal])
        return [signal]

    def declaration():
        nonlocal position
        kind = tokens[position]
        position += 1
        width = None
        if tokens[position] == "[":
            position += 1
            first = number()
            expect(":")
            last = number()
            expect("]")
            width = (first, last)
        while True:
            signal = name()
            if width:
                netlist.widths[signal] = width
            expanded = bus_bits(signal, *width) if width else [signal]
            if kind == "input":
                netlist.inputs += expanded
            elif kind == "output":
                netlist.outputs += expanded
            elif kind == "inout":
                fail(f"inout port {signal} is not handled")
            if tokens[position] == ";":
                position += 1
                return
            expect(",")

    def instance():
        nonlocal position
        master = name()
        if tokens[position] == "#":
            fail(f"parameters on {master} are not handled")
        cell = name()
        expect("(")
        pins = {}
        while tokens[position] != ")":
            expect(".")
            pin = name()
            expect("(")
            connected = [] if tokens[position] == ")" else bits()
            expect(")")
            pins[pin] = connected
            if tokens[position] == ",":
                position += 1
        position += 1
        expect(";")
        if cell in netlist.cells:
            fail(f"instance {cell} appears twice")
        netlist.cells[cell] = (master, pins)

    try:
        while position < len(tokens):
            if tokens[position] != "module":
                fail("expected a module")
            modules += 1
            if modules > 1:
                fail("more than one module; a flat netlist is expected")
            position += 1
            name()
            expect("(")
            while tokens[position] != ")":
                position += 1
            position += 1
            expect(";")
            while tokens[position] != "endmodule":
                token = tokens[position]
                if token in ("input", "output", "inout", "wire"):
                    declaration()
                elif token == "assign":
                    fail("assign statements are not handled")
                else:
                    instance()
            position += 1
    except IndexError:
        raise DeriveError(f"{path}: the file ends inside a module")

    # An escaped name such as \a[3] would be taken for a bit of vector a
    for signal in escaped:
        if re.sub(r"\[\d+\]$", "", signal) in netlist.widths:
            raise DeriveError(f"{path}: escaped name {signal} reads like a bit of a vector")
    return netlist


def bind_pins(netlist, models):
    """Map each cell's connections to single-bit pins of its Liberty model."""
    bound = {}
    for cell, (master, pins) in netlist.cells.items():
        model = models[master]
        connections = {}
        for pin, connected in pins.items():
            if not connected:
                continue
            if pin in model.buses:
                targets = model.buses[pin]
                if len(connected) != len(targets):
                    raise DeriveError(f"{cell}: {len(connected)} nets on {len(targets)}-bit pin {pin}")
                connections.update(zip(targets, connected))
            elif pin in model.inputs or pin in model.outputs:
                if len(connected) != 1:
                    raise DeriveError(f"{cell}: {len(connected)} nets on pin {pin}")
                connections[pin] = connected[0]
            else:
                raise DeriveError(f"{cell}: {master} has no pin {pin}")
        bound[cell] = (master, connections)
    netlist.cells = bound


# ============================================================================
# Routed database as DEF
# ============================================================================

DEF_CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def def_name(name):
    return name.replace("\\", "")


def read_def(path):
    """Connectivity of a DEF: COMPONENTS, PINS and the pins of each net."""
    netlist = Netlist(path)
    netlist.def_nets = set()
    netlist.clock_nets = set()
    netlist.port_nets = {}
    masters = {}
    ports = {}
    declared = {}
    connections = collections.defaultdict(dict)
    section = None
    net = None
    collecting = False
    with open(path) as handle:
        for line in handle:
            if section is None:
                for name in ("COMPONENTS", "PINS", "NETS"):
                    if line.startswith(name + " "):
                        section = name
                        declared[name] = int(line.split()[1])
                continue
            if line.startswith("END "):
                if line.split()[1] != section:
                    raise DeriveError(f"{path}: {line.strip()} inside {section}")
                section = None
                continue
            stripped = line.strip()
            if section == "COMPONENTS":
                if stripped.startswith("- "):
                    fields = stripped.split()
                    masters[def_name(fields[1])] = fields[2]
            elif section == "PINS":
                if stripped.startswith("- "):
                    fields = stripped.split()
                    if "SPECIAL" in fields or any(f"USE {use}" in stripped for use in ("POWER", "GROUND")):
                        declared["PINS"] -= 1
                        continue
                    if "NET" not in fields or "DIRECTION" not in fields:
                        raise DeriveError(f"{path}: pin {fields[1]} has no NET or DIRECTION on its first line")
                    ports[def_name(fields[1])] = (def_name(fields[fields.index("NET") + 1]),
                                                  fields[fields.index("DIRECTION") + 1])
            elif section == "NETS":
                if stripped.startswith("- "):
                    net = def_name(stripped.split()[1])
                    if net in netlist.def_nets:
                        raise DeriveError(f"{path}: net {net} appears twice")
                    netlist.def_nets.add(net)
                    collecting = True
                    stripped = stripped.split(None, 2)[2] if len(stripped.split(None, 2)) > 2 else ""
                if "USE CLOCK" in stripped:
                    netlist.clock_nets.add(net)
                if not collecting:
                    continue
                end = len(stripped)
                for mark in ("+", ";"):
                    position = stripped.find(mark)
                    if position >= 0:
                        end = min(end, position)
                        collecting = False
                for instance, pin in DEF_CONNECTION.findall(stripped[:end]):
                    if instance == "PIN":
                        netlist.port_nets[def_name(pin)] = net
                        continue
                    instance, pin = def_name(instance), def_name(pin)
                    if pin in connections[instance]:
                        raise DeriveError(f"{path}: pin {instance}/{pin} is on two nets")
                    connections[instance][pin] = net
    if section is not None or len(declared) != 3:
        raise DeriveError(f"{path}: no complete COMPONENTS, PINS and NETS sections")
    for name, count in (("COMPONENTS", len(masters)), ("PINS", len(ports)), ("NETS", len(netlist.def_nets))):
        if count != declared[name]:
            raise DeriveError(f"{path}: {count} items read of the {declared[name]} that {name} declares")

    # Port nets carry the port's name, as in the synthesized netlist
    renamed = {}
    for port, (net, direction) in sorted(ports.items()):
        if netlist.port_nets.get(port) != net:
            raise DeriveError(f"{path}: port {port} is not on its net {net}")
        if direction not in ("INPUT", "OUTPUT"):
            raise DeriveError(f"{path}: port {port} has direction {direction}")
        (netlist.inputs if direction == "INPUT" else netlist.outputs).append(port)
        if net != port:
            if net in renamed:
                raise DeriveError(f"{path}: net {net} connects ports {renamed[net]} and {port}")
            renamed[net] = port
    for instance, pins in connections.items():
        if instance not in masters:
            raise DeriveError(f"{path}: net pin on unknown component {instance}")
        netlist.cells[instance] = (masters[instance], {pin: renamed.get(net, net) for pin, net in pins.items()})
    netlist.physical = len(masters) - len(netlist.cells)
    return netlist


def check_pins(netlist, models):
    for cell, (master, connections) in netlist.cells.items():
        model = models[master]
        for pin in connections:
            if pin not in model.inputs and pin not in model.outputs:
                raise DeriveError(f"{netlist.path}: {cell}: {master} has no pin {pin}")


# ============================================================================
# Design model and evaluation
# ============================================================================

class Design:
    def __init__(self, netlist, models, label):
        self.label = label
        self.netlist = netlist
        self.models = models
        self.cells = netlist.cells
        self.registers = {}
        self.gates = {}
        self.macros = {}
        self.latches = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.clock_cache = {}
        self.register_clocks = {}
        self.point_table = None
        self.reader_table = None
        self.rewired = set()
        for port in netlist.inputs:
            self.add_driver(port, ("port", port))
        for value in (0, 1):
            self.driver[f"<{value}>"] = ("const", value)
        logic = []
        for cell, (master, connections) in self.cells.items():
            model = models[master]
            for pin in model.outputs:
                if pin in connections:
                    self.add_driver(connections[pin], ("cell", cell, pin))
            for pin in model.inputs:
                if pin in connections:
                    self.loads[connections[pin]].append((cell, pin))
            if model.kind == "flop":
                self.registers[cell] = model
            elif model.kind == "gate":
                self.gates[cell] = model
            elif model.kind == "macro":
                self.macros[cell] = model
            elif model.kind == "latch":
                self.latches[cell] = model
            else:
                logic.append(cell)

        # Clock tree buffers after a clock gate carry no evaluated value
        self.gated_tree = set()
        stack = [self.cells[gate][1].get(model.state["output"]) for gate, model in self.gates.items()]
        while stack:
            for cell, pin in self.loads.get(stack.pop(), ()):
                if cell not in self.gated_tree and self.models[self.cells[cell][0]].kind == "logic":
                    output = self.models[self.cells[cell][0]].outputs
                    if len(output) == 1 and self.single_input(cell, output[0]):
                        self.gated_tree.add(cell)
                        stack.append(self.cells[cell][1].get(output[0]))
        self.order = self.levelize([cell for cell in logic if cell not in self.gated_tree])

    def add_driver(self, net, source):
        if net in self.driver:
            raise DeriveError(f"{self.label}: net {net} has more than one driver")
        self.driver[net] = source

    def source_of(self, net, reader):
        source = self.driver.get(net)
        if source is None:
            raise DeriveError(f"{self.label}: net {net} at {reader} has no driver")
        return source

    def levelize(self, logic):
        waiting = {}
        readers = collections.defaultdict(list)
        ready = []
        for cell in logic:
            master, connections = self.cells[cell]
            model = self.models[master]
            count = 0
            for pin in model.inputs:
                if pin not in connections:
                    raise DeriveError(f"{self.label}: input {pin} of {cell} is not connected")
                source = self.source_of(connections[pin], f"{cell}/{pin}")
                if source[0] == "cell" and source[1] in self.gated_tree:
                    raise DeriveError(f"{self.label}: gated clock from {source[1]} reaches logic input {cell}/{pin}")
                if source[0] == "cell" and self.models[self.cells[source[1]][0]].kind == "logic":
                    readers[source[1]].append(cell)
                    count += 1
                elif source[0] == "cell" and self.models[self.cells[source[1]][0]].kind == "gate":
                    raise DeriveError(f"{self.label}: gated clock of {source[1]} reaches logic input {cell}/{pin}")
            waiting[cell] = count
            if count == 0:
                ready.append(cell)
        order = []
        while ready:
            cell = ready.pop()
            order.append(cell)
            for reader in readers[cell]:
                waiting[reader] -= 1
                if waiting[reader] == 0:
                    ready.append(reader)
        if len(order) != len(logic):
            stuck = sorted(cell for cell, count in waiting.items() if count > 0)
            raise DeriveError(f"{self.label}: combinational loop through {len(stuck)} cells, such as {stuck[0]}")
        return order

    def single_input(self, cell, pin):
        model = self.models[self.cells[cell][0]]
        if model.kind != "logic" or len(model.inputs) != 1:
            return None
        function = model.functions[pin]
        return {(0, 1): "buffer", (1, 0): "inverter"}.get((function([0], 1), function([1], 1)))

    def through_buffers(self, net, skipped=None):
        while True:
            source = self.driver.get(net)
            if not source or source[0] != "cell" or self.single_input(source[1], source[2]) != "buffer":
                return net
            if skipped is not None:
                skipped.add(source[1])
            master, connections = self.cells[source[1]]
            net = connections[self.models[master].inputs[0]]

    # Clock paths
    def trace_clock(self, net, reader):
        if net in self.clock_cache:
            return self.clock_cache[net]
        inverted = False
        gates = []
        start = net
        for _ in range(len(self.cells) + 1):
            source = self.source_of(net, reader)
            if source[0] == "port":
                result = (source[1], inverted, tuple(gates))
                self.clock_cache[start] = result
                return result
            if source[0] == "cell":
                master, connections = self.cells[source[1]]
                model = self.models[master]
                if model.kind == "gate" and source[2] == model.state["output"]:
                    gates.append(source[1])
                    net = connections.get(model.state["clock"])
                    if net is None:
                        raise DeriveError(f"{self.label}: clock gate {source[1]} has no clock")
                    continue
                response = self.single_input(source[1], source[2])
                if response:
                    inverted ^= response == "inverter"
                    net = connections[model.inputs[0]]
                    continue
            raise DeriveError(f"{self.label}: clock of {reader} comes through {source}, "
                              "which is no buffer, inverter or clock gate")
        raise DeriveError(f"{self.label}: clock of {reader} runs in a loop")

    def register_clock(self, cell):
        if cell in self.register_clocks:
            return self.register_clocks[cell]
        model = self.registers[cell]
        net = self.cells[cell][1].get(model.state["clock"])
        if net is None:
            raise DeriveError(f"{self.label}: clock of {cell} is not connected")
        root, inverted, gates = self.trace_clock(net, cell)
        self.register_clocks[cell] = (root, inverted ^ model.state["clock_inverted"], gates)
        return self.register_clocks[cell]

    def gate_enable(self, gates, values):
        enable = MASK
        for gate in gates:
            model = self.gates[gate]
            connections = self.cells[gate][1]
            inputs = [values[connections[pin]] for pin in model.state["enables"]]
            enable &= model.state["enable"](inputs, MASK)
        return enable

    # Values of every net, or of one cone only
    def evaluate(self, anchors, cone=None):
        if cone is None:
            order, ports, registers, macros, latches = (self.order, self.netlist.inputs, self.registers,
                                                        self.macros, self.latches)
        else:
            order, ports, registers, macros, latches = cone
        values = {"<0>": 0, "<1>": MASK}
        for port in ports:
            values[port] = anchors.value(("port", port))
        for cell in registers:
            model = self.registers[cell]
            connections = self.cells[cell][1]
            stored = anchors.value(("register", cell))
            state = MASK ^ stored if model.state["inverted"] else stored
            for pin in model.outputs:
                if pin in connections:
                    values[connections[pin]] = model.functions[pin]([state, MASK ^ state], MASK)
        for cell in macros:
            model = self.macros[cell]
            connections = self.cells[cell][1]
            for pin in model.outputs:
                if pin in connections:
                    values[connections[pin]] = anchors.value(("macro", cell, pin))
        for cell in latches:
            model = self.latches[cell]
            connections = self.cells[cell][1]
            stored = anchors.value(("latch", cell))
            for pin in model.outputs:
                if pin in connections:
                    values[connections[pin]] = model.functions[pin]([stored, MASK ^ stored], MASK)
        for cell in order:
            master, connections = self.cells[cell]
            model = self.models[master]
            inputs = [values[connections[pin]] for pin in model.inputs]
            for pin, function in model.functions.items():
                if pin in connections:
                    values[connections[pin]] = function(inputs, MASK)
        return values

    # Compared points and the nets that each reads
    def point_inputs(self):
        if self.point_table is not None:
            return self.point_table
        table = {}
        for cell, model in self.registers.items():
            connections = self.cells[cell][1]
            missing = [pin for pin in model.inputs if pin not in connections]
            if missing:
                raise DeriveError(f"{self.label}: input {missing[0]} of {cell} is not connected")
            gates = self.register_clock(cell)[2]
            enables = self.enable_nets(gates)
            table[("next", cell)] = [connections[pin] for pin in model.inputs
                                     if pin not in model.clock_pins] + enables
            for stored_value in model.state["async"]:
                table[("async", cell, stored_value)] = [connections[pin] for pin in model.inputs
                                                        if pin not in model.clock_pins]
        for cell, model in self.macros.items():
            connections = self.cells[cell][1]
            for pin in model.inputs:
                if pin not in connections:
                    raise DeriveError(f"{self.label}: macro pin {cell}/{pin} is not connected")
                if pin in model.clock_pins:
                    gates = self.trace_clock(connections[pin], f"{cell}/{pin}")[2]
                    table[("macro enable", cell, pin)] = self.enable_nets(gates)
                else:
                    table[("macro", cell, pin)] = [connections[pin]]
        for port in self.netlist.outputs:
            if port not in self.rewired:
                table[("output", port)] = [port]
        self.point_table = table
        return table

    def enable_nets(self, gates):
        nets = []
        for gate in gates:
            connections = self.cells[gate][1]
            for pin in self.gates[gate].state["enables"]:
                if pin not in connections:
                    raise DeriveError(f"{self.label}: enable {pin} of clock gate {gate} is not connected")
                nets.append(connections[pin])
        return nets

    def points(self, values, anchors, keys=None):
        table = self.point_inputs()
        result = {}
        enables = {}
        for key in table if keys is None else keys:
            for net in table[key]:
                if net not in values:
                    self.source_of(net, describe(key))
                    raise DeriveError(f"{self.label}: {describe(key)} cannot be evaluated")
            kind, cell = key[0], key[1]
            if kind == "next":
                gates = self.register_clock(cell)[2]
                if gates not in enables:
                    enables[gates] = self.gate_enable(gates, values)
                enable = enables[gates]
                model = self.registers[cell]
                connections = self.cells[cell][1]
                data = model.state["next"]([0 if pin in model.clock_pins else values[connections[pin]]
                                            for pin in model.inputs], MASK)
                stored = anchors.value(("register", cell))
                result[key] = (enable & data) | (stored & (MASK ^ enable))
            elif kind == "async":
                model = self.registers[cell]
                connections = self.cells[cell][1]
                inputs = [values.get(connections[pin], 0) for pin in model.inputs]
                result[key] = model.state["async"][key[2]](inputs, MASK)
            elif kind == "macro enable":
                gates = self.trace_clock(self.cells[cell][1][key[2]], cell)[2]
                result[key] = self.gate_enable(gates, values)
            else:
                result[key] = values[table[key][0]]
        return result

    # Logic behind a set of points or nets in evaluation order, and its sources
    def fanin_cone(self, keys, nets=()):
        table = self.point_inputs()
        stack = [net for key in keys for net in table[key]] + list(nets)
        cells = set()
        sources = set()
        while stack:
            source = self.driver.get(stack.pop())
            if not source or source[0] == "const" or source[1] in cells or source[1] in sources:
                continue
            if source[0] == "port":
                sources.add(source[1])
                continue
            master, connections = self.cells[source[1]]
            if self.models[master].kind == "logic" and source[1] not in self.gated_tree:
                cells.add(source[1])
                stack += [connections[pin] for pin in self.models[master].inputs]
            else:
                sources.add(source[1])
        return ([cell for cell in self.order if cell in cells],
                [port for port in self.netlist.inputs if port in sources],
                [cell for cell in self.registers if cell in sources],
                [cell for cell in self.macros if cell in sources],
                [cell for cell in self.latches if cell in sources])

    # Points that a set of nets can reach
    def forward_points(self, nets):
        table = self.point_inputs()
        if self.reader_table is None:
            self.reader_table = collections.defaultdict(list)
            for key, inputs in table.items():
                for net in inputs:
                    self.reader_table[net].append(key)
            for cell in self.order:
                master, connections = self.cells[cell]
                for pin in self.models[master].inputs:
                    self.reader_table[connections[pin]].append(cell)
        reached = set()
        seen = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for reader in self.reader_table.get(net, ()):
                if isinstance(reader, tuple):
                    reached.add(reader)
                else:
                    master, connections = self.cells[reader]
                    stack += [connections[pin] for pin in self.models[master].outputs if pin in connections]
        return reached

    def output_nets(self, cells):
        nets = []
        for cell in cells:
            master, connections = self.cells[cell]
            nets += [connections[pin] for pin in self.models[master].outputs if pin in connections]
        return nets

    def clock_points(self):
        result = {}
        for cell in self.registers:
            root, inverted, _ = self.register_clock(cell)
            result[("register", cell)] = (root, inverted)
        for cell, model in self.macros.items():
            for pin in sorted(model.clock_pins):
                root, inverted, _ = self.trace_clock(self.cells[cell][1][pin], f"{cell}/{pin}")
                result[("macro", cell, pin)] = (root, inverted)
        return result


class Anchors:
    """Random values of the common ground, shared by every design of a round."""

    def __init__(self, seed, biased):
        self.random = random.Random(seed)
        self.biased = biased
        self.values = {}

    def value(self, key):
        if key not in self.values:
            if key[0] == "port" and key[1] in HELD_PORTS:
                self.values[key] = MASK if HELD_PORTS[key[1]] else 0
            else:
                self.values[key] = self.draw()
        return self.values[key]

    def draw(self):
        word = self.random.getrandbits(WIDTH)
        if not self.biased:
            return word

        # Rare conditions such as a counter at zero need skewed values
        depth = self.random.choice((0, 1, 2, 3))
        for _ in range(depth):
            if self.random.random() < 0.5:
                word &= self.random.getrandbits(WIDTH)
            else:
                word |= self.random.getrandbits(WIDTH)
        return word


def describe(point):
    kind = point[0]
    if kind == "next":
        return f"register {point[1]}"
    if kind == "async":
        return f"register {point[1]} asynchronous {'set' if point[2] else 'reset'}"
    if kind == "macro":
        return f"macro input {point[1]}/{point[2]}"
    if kind == "macro enable":
        return f"macro clock enable {point[1]}/{point[2]}"
    return f"output {point[1]}"


def compare(first, second, rounds, seed, note_round=None, focus=(), focus_rounds=0):
    """Points that differ between two designs on the same random anchors.

    The focus points, those that new or dropped registers can reach, get
    further rounds on their own cones, since their differences can hinge on
    conditions as rare as one APB address.
    """
    differing = collections.Counter()
    vectors = collections.Counter()
    focus = sorted(focus)
    cones = (first.fanin_cone(focus), second.fanin_cone(focus))
    for number in range(rounds + focus_rounds):
        anchors = Anchors(seed * 100000 + number, biased=number % 2 == 1)
        restricted = number >= rounds
        values_first = first.evaluate(anchors, cones[0] if restricted else None)
        values_second = second.evaluate(anchors, cones[1] if restricted else None)
        points_first = first.points(values_first, anchors, focus if restricted else None)
        points_second = second.points(values_second, anchors, focus if restricted else None)
        for point, value in points_second.items():
            if point in points_first:
                vectors[point] += WIDTH
                if points_first[point] != value:
                    differing[point] += bin(points_first[point] ^ value).count("1")
        if note_round and not restricted:
            note_round(anchors, values_first, values_second)
        if number == rounds - 1:
            compared = (set(points_first), set(points_second))
    return differing, vectors, compared


# ============================================================================
# Cones and clocks of the change
# ============================================================================

def base_name(cell):
    return re.sub(r"(\[\d+\])+$", "", cell.split("$")[0])


def unit_name(cell):
    return cell.split(".")[0]


class EcoList:
    def __init__(self):
        self.cells = {}
        self.pins = collections.defaultdict(dict)
        self.nets = {}
        self.clocks = {}
        self.notes = []
        self.skipped = set()

    def add_net(self, net, description):
        if self.nets.setdefault(net, description) != description:
            raise DeriveError(f"net {net} is listed as {self.nets[net]} and as {description}")


def collect_cone(patched, original, net, eco):
    """Copy the logic behind a net back to anchors, into the ECO list."""
    stack = [patched.through_buffers(net, eco.skipped)]
    while stack:
        net = stack.pop()
        if net in eco.nets:
            continue
        source = patched.source_of(net, "cone")
        if source[0] == "port":
            eco.add_net(net, ("port", source[1]))
            continue
        if source[0] == "const":
            eco.add_net(net, ("const", source[1]))
            continue
        cell, pin = source[1], source[2]
        master, connections = patched.cells[cell]
        model = patched.models[master]
        if model.kind == "flop":
            if cell in original.registers:
                original_model = original.registers[cell]
                if not same_output(original_model, model, pin):
                    raise DeriveError(f"output {pin} of {cell} differs between the netlists "
                                      f"({original.cells[cell][0]} against {master})")
                eco.add_net(net, ("register", cell, pin))
            else:
                eco.add_net(net, ("new",))
            continue
        if model.kind == "macro":
            if cell not in original.macros:
                raise DeriveError(f"macro {cell} exists only in the patched netlist")
            eco.add_net(net, ("macro", cell, pin))
            continue
        if model.kind == "gate":
            raise DeriveError(f"gated clock of {cell} reaches the logic of the change")
        if not model.inputs:
            eco.add_net(net, ("const", 1 if model.functions[pin]([], 1) else 0))
            continue
        eco.add_net(net, ("new",))
        if cell not in eco.cells:
            eco.cells[cell] = (master, "new")
            for input_pin in model.inputs:
                eco.pins[cell][input_pin] = patched.through_buffers(connections[input_pin], eco.skipped)
                stack.append(eco.pins[cell][input_pin])
        for output_pin in model.outputs:
            if output_pin in connections:
                eco.pins[cell][output_pin] = connections[output_pin]
                eco.add_net(connections[output_pin], ("new",))


def same_output(first, second, pin):
    if pin not in first.outputs or pin not in second.outputs:
        return False
    responses = []
    for model in (first, second):
        function = model.functions[pin]
        row = []
        for stored in (0, 1):
            state = 1 ^ stored if model.state["inverted"] else stored
            row.append(function([state, 1 ^ state], 1))
        responses.append(row)
    return responses[0] == responses[1]


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def rank_siblings(cell, candidates):
    base = base_name(cell)
    unit = unit_name(cell)
    return sorted(candidates, key=lambda name: (base_name(name) != base, unit_name(name) != unit, natural(name)))


def ungated_siblings(original, cell, root, inverted, clocks):
    candidates = [name for name, (other_root, other_inverted, gates) in clocks.items()
                  if not gates and other_root == root and other_inverted == inverted]
    base = base_name(cell)
    unit = unit_name(cell)
    for test in (lambda name: base_name(name) == base, lambda name: unit_name(name) == unit, lambda name: True):
        chosen = [name for name in candidates if test(name) and name != cell]
        if chosen:
            return sorted(chosen, key=natural)
    raise DeriveError(f"no register of the original netlist is clocked from {root} without a gate")


def derive(original, patched, rounds, focus_rounds, seed):
    eco = EcoList()
    both = sorted(set(original.registers) & set(patched.registers))
    new = sorted(set(patched.registers) - set(original.registers))
    removed = sorted(set(original.registers) - set(patched.registers))
    for cell in set(patched.macros) ^ set(original.macros):
        raise DeriveError(f"macro {cell} exists in one netlist only")
    if set(original.netlist.inputs) != set(patched.netlist.inputs) or \
            set(original.netlist.outputs) != set(patched.netlist.outputs):
        raise DeriveError("the netlists have different ports")

    # Clock roots and edges
    original_clocks = {cell: original.register_clock(cell) for cell in original.registers}
    patched_clocks = {cell: patched.register_clock(cell) for cell in patched.registers}
    clock_original = original.clock_points()
    clock_patched = patched.clock_points()
    clock_changes = [" ".join(key[1:]) for key in clock_patched
                     if key in clock_original and clock_original[key] != clock_patched[key]]
    if clock_changes:
        raise DeriveError("clock source or edge changes, not handled by a cell ECO: " + ", ".join(clock_changes[:5]))

    # Enable signatures of every gated register
    signatures = {"original": collections.defaultdict(int), "patched": collections.defaultdict(int)}

    def note_round(anchors, values_original, values_patched):
        for label, design, clocks, values in (("original", original, original_clocks, values_original),
                                              ("patched", patched, patched_clocks, values_patched)):
            cache = {}
            for cell, (_, _, gates) in clocks.items():
                if gates:
                    if gates not in cache:
                        cache[gates] = hash(design.gate_enable(gates, values))
                    signatures[label][cell] = hash((signatures[label][cell], cache[gates]))

    # Points that the new and the dropped registers reach
    focus = patched.forward_points(patched.output_nets(new))
    focus |= original.forward_points(original.output_nets(removed))
    focus = {point for point in focus if point in original.point_inputs() and point in patched.point_inputs()}

    differing, vectors, (points_original, points_patched) = compare(
        original, patched, rounds, seed, note_round, focus, focus_rounds)
    compared = sum(1 for point in points_patched if point in points_original)
    only_patched = sorted(describe(point) for point in points_patched
                          if point not in points_original and point[1] not in new)
    changed_points = sorted(differing)
    changed = sorted({point[1] for point in changed_points if point[0] in ("next", "async")})
    other_changes = [describe(point) for point in changed_points if point[0] not in ("next", "async")]

    print(f"registers: {len(original.registers)} original, {len(patched.registers)} patched, "
          f"{len(both)} in both, {len(new)} new, {len(removed)} only in the original")
    print(f"points compared: {compared} ({len(both)} next states, "
          f"{sum(1 for p in points_patched if p[0] == 'macro' and p in points_original)} macro inputs, "
          f"{sum(1 for p in points_patched if p[0] == 'output')} outputs, "
          f"{sum(1 for p in points_patched if p[0] in ('async', 'macro enable') and p in points_original)} "
          f"asynchronous and macro clock enables) on {rounds} x {WIDTH} random vectors")
    print(f"points that new or dropped registers reach: {len(focus)}, "
          f"{focus_rounds} x {WIDTH} more vectors on their cones")
    for cell in new:
        print(f"  new register {cell}")
    for cell in removed:
        print(f"  register only in the original {cell}")
    for point in changed_points:
        print(f"  changed: {describe(point)}, on {differing[point]} of {vectors[point]} vectors")
    if only_patched:
        raise DeriveError("points of the patched netlist with no counterpart: " + ", ".join(only_patched[:5]))
    if other_changes:
        raise DeriveError("changes outside registers are not handled: " + ", ".join(other_changes[:5]))

    # Changed registers: the data cone moves, the clock stays
    for cell in changed:
        if signatures["original"].get(cell) != signatures["patched"].get(cell):
            raise DeriveError(f"clock enable of changed register {cell} differs; the ECO would have to move its clock")
        connections = patched.cells[cell][1]
        model = patched.registers[cell]
        eco.cells[cell] = (original.cells[cell][0], "changed")
        pins = [model.state["data"]] if ("next", cell) in differing else []
        for stored_value in model.state["async"]:
            if ("async", cell, stored_value) in differing:
                pins += [pin for pin in model.inputs if pin not in model.clock_pins and pin != model.state["data"]]
        for pin in sorted(set(pins)):
            eco.pins[cell][pin] = patched.through_buffers(connections[pin], eco.skipped)
            collect_cone(patched, original, connections[pin], eco)

    # New registers: every pin but the clock, and the cones behind them
    for cell in new:
        master, connections = patched.cells[cell]
        model = patched.registers[cell]
        eco.cells[cell] = (master, "new")
        for pin in model.outputs:
            if pin in connections:
                eco.pins[cell][pin] = connections[pin]
                eco.add_net(connections[pin], ("new",))
        for pin in model.inputs:
            if pin in model.clock_pins:
                continue
            if pin not in connections:
                raise DeriveError(f"input {pin} of new register {cell} is not connected")
            eco.pins[cell][pin] = patched.through_buffers(connections[pin], eco.skipped)
            collect_cone(patched, original, connections[pin], eco)

    # Clocks of new registers
    for cell in new:
        root, inverted, gates = patched_clocks[cell]
        if inverted:
            raise DeriveError(f"new register {cell} takes the falling edge, which is not handled")
        if not gates:
            eco.clocks[cell] = ("ungated", root, ungated_siblings(original, cell, root, inverted, original_clocks))
            continue
        signature = signatures["patched"][cell]
        siblings = [name for name, (other_root, other_inverted, other_gates) in original_clocks.items()
                    if other_gates and other_root == root and other_inverted == inverted
                    and signatures["original"][name] == signature]
        if siblings:
            eco.clocks[cell] = ("gated", None, rank_siblings(cell, siblings))
            continue
        if len(gates) != 1:
            raise DeriveError(f"new register {cell} sits behind {len(gates)} clock gates that no original gate matches")

        # No original gate has this enable: the gate is new too
        gate = gates[0]
        gate_master, gate_connections = patched.cells[gate]
        gate_model = patched.gates[gate]
        gated_clock = gate_connections[gate_model.state["output"]]
        eco.pins[cell][patched.registers[cell].state["clock"]] = gated_clock
        eco.add_net(gated_clock, ("new",))
        if gate in eco.cells:
            continue
        eco.cells[gate] = (gate_master, "new")
        eco.pins[gate][gate_model.state["output"]] = gate_connections[gate_model.state["output"]]
        for pin in gate_model.state["enables"]:
            eco.pins[gate][pin] = patched.through_buffers(gate_connections[pin], eco.skipped)
            collect_cone(patched, original, gate_connections[pin], eco)
        eco.clocks[gate] = ("ungated", root, ungated_siblings(original, cell, root, False, original_clocks))
        eco.notes.append(f"no original clock gate has the enable of {cell}, so its gate {gate} is new")

    if eco.skipped:
        eco.notes.append(f"{len(eco.skipped)} buffers of the patched netlist are left out "
                         "of the cones, since the layout buffers the new nets itself")
    summary = {
        "both": both, "new": new, "removed": removed, "changed": changed,
        "compared": compared, "changed_points": changed_points, "vectors": rounds * WIDTH,
        "focus": len(focus), "focus_vectors": focus_rounds * WIDTH,
    }
    return eco, summary


# ============================================================================
# Reuse of the routed database's logic
# ============================================================================

class RoutedNets:
    """What the preference among equal nets of the routed database needs."""

    def __init__(self, routed):
        self.routed = routed
        self.scan_memo = {}
        self.clock = set(routed.netlist.clock_nets)
        roots = {routed.register_clock(cell)[0] for cell in routed.registers}
        stack = list(roots)
        while stack:
            net = stack.pop()
            if net in self.clock:
                continue
            self.clock.add(net)
            for cell, pin in routed.loads.get(net, ()):
                model = routed.models[routed.cells[cell][0]]
                if model.kind == "gate" and pin in model.clock_pins:
                    stack.append(routed.cells[cell][1].get(model.state["output"]))
                elif model.kind == "logic" and len(model.outputs) == 1 and routed.single_input(cell, model.outputs[0]):
                    stack.append(routed.cells[cell][1].get(model.outputs[0]))
        self.excluded = self.clock | set(routed.netlist.port_nets) | set(routed.netlist.inputs) \
            | set(routed.netlist.outputs) | {"<0>", "<1>"}

    def usable(self, net):
        source = self.routed.driver.get(net)
        return net not in self.excluded and source is not None and source[0] == "cell" \
            and net in self.routed.netlist.def_nets

    def scan_only(self, net):
        """A net that reaches only scan inputs, lock-up latches and scan outputs."""
        if net in self.scan_memo:
            return self.scan_memo[net]
        self.scan_memo[net] = False
        routed = self.routed
        loads = routed.loads.get(net, ())
        result = bool(loads)
        for cell, pin in loads:
            model = routed.models[routed.cells[cell][0]]
            if model.kind == "latch" or (model.kind == "flop" and pin not in model.clock_pins
                                         and pin != model.state["data"]):
                continue
            if model.kind == "logic":
                outputs = [routed.cells[cell][1].get(output) for output in model.outputs]
                if all(output and (self.scan_only(output) or output in routed.rewired) for output in outputs):
                    continue
            result = False
            break
        self.scan_memo[net] = result
        return result

    def delay_driver(self, net):
        source = self.routed.driver[net]
        master = self.routed.cells[source[1]][0]
        return master.startswith(("HB", "DLY")) or source[1].startswith("hold")

    def chain_depth(self, net):
        depth = 0
        while True:
            source = self.routed.driver.get(net)
            if not source or source[0] != "cell" or self.routed.single_input(source[1], source[2]) != "buffer":
                return depth
            depth += 1
            master, connections = self.routed.cells[source[1]]
            net = connections[self.routed.models[master].inputs[0]]

    def unit(self, net):
        source = self.routed.driver[net]
        for name in (net, source[1]):
            if "." in name:
                return unit_name(name)
        return None

    def rank(self, net, units):
        return (self.scan_only(net), self.delay_driver(net), self.chain_depth(net),
                self.unit(net) not in units, natural(net))


def eco_structure(eco, models):
    """Drivers of the list's new logic nets, and the nets its registers and gates read."""
    drivers = {}
    roots = {}
    for cell, (master, status) in eco.cells.items():
        model = models[master]
        for pin, net in eco.pins[cell].items():
            if pin in model.outputs and model.kind == "logic" and status == "new":
                drivers[net] = cell
            elif pin in model.inputs and model.kind in ("flop", "gate") and pin not in model.clock_pins:
                roots.setdefault(net, set()).add(cell)
    return drivers, roots


def needed_cells(eco, models, drivers, roots, cuts):
    cells = set()
    stack = list(roots)
    while stack:
        net = stack.pop()
        if net in cuts or net not in drivers or drivers[net] in cells:
            continue
        cell = drivers[net]
        cells.add(cell)
        stack += [other for pin, other in eco.pins[cell].items() if pin in models[eco.cells[cell][0]].inputs]
    return cells


def logic_masters(eco, models):
    return collections.Counter(master for master, status in eco.cells.values()
                               if status == "new" and models[master].kind == "logic")


def reuse(eco, patched, routed, models, rounds, focus_rounds, seed, candidates_kept=6):
    """Cut the list's cones at nets that the routed database already has."""
    drivers, roots = eco_structure(eco, models)
    cone_nets = sorted(drivers)
    nets = RoutedNets(routed)

    # Units of the registers that each cone net feeds
    units = collections.defaultdict(set)
    for root, readers in roots.items():
        stack = [root]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            units[net] |= {unit_name(cell) for cell in readers}
            if net in drivers:
                cell = drivers[net]
                stack += [other for pin, other in eco.pins[cell].items() if pin in models[eco.cells[cell][0]].inputs]

    # Signatures of every routed net and of the cone nets
    cone = patched.fanin_cone([], cone_nets)
    signature = collections.defaultdict(int)
    patched_signature = collections.defaultdict(int)
    complement_signature = collections.defaultdict(int)
    ones = collections.Counter()
    for number in range(rounds):
        anchors = Anchors(seed * 100000 + 50000 + number, biased=number % 2 == 1)
        values_routed = routed.evaluate(anchors)
        values_patched = patched.evaluate(anchors, cone)
        for net, value in values_routed.items():
            signature[net] = hash((signature[net], value))
        for net in cone_nets:
            value = values_patched[net]
            patched_signature[net] = hash((patched_signature[net], value))
            complement_signature[net] = hash((complement_signature[net], MASK ^ value))
            ones[net] += bin(value).count("1")
    by_signature = collections.defaultdict(list)
    for net, value in signature.items():
        if nets.usable(net):
            by_signature[value].append(net)
    del signature

    # Candidates in order of preference, checked again on more vectors
    total = rounds * WIDTH
    candidates = {}
    constant = []
    for net in cone_nets:
        if ones[net] in (0, total):
            constant.append(net)
            continue
        for inverted, table in ((False, patched_signature), (True, complement_signature)):
            found = sorted(by_signature.get(table[net], ()), key=lambda name: nets.rank(name, units[net]))
            if found:
                candidates[(net, inverted)] = found[:candidates_kept]
    checked = {key: list(found) for key, found in candidates.items()}
    if candidates and focus_rounds:
        routed_cone = routed.fanin_cone([], {name for found in candidates.values() for name in found})
        patched_cone = patched.fanin_cone([], {net for net, _ in candidates})
        for number in range(focus_rounds):
            anchors = Anchors(seed * 100000 + 70000 + number, biased=number % 2 == 1)
            values_routed = routed.evaluate(anchors, routed_cone)
            values_patched = patched.evaluate(anchors, patched_cone)
            for (net, inverted), found in checked.items():
                expected = values_patched[net] ^ (MASK if inverted else 0)
                found[:] = [name for name in found if values_routed[name] == expected]
    match = {}
    for net in cone_nets:
        for inverted in (False, True):
            if checked.get((net, inverted)) and net not in match:
                match[net] = (checked[(net, inverted)][0], inverted)
    rejected = sum(len(candidates[key]) - len(checked[key]) for key in candidates)

    # Every equal net is a cut, an inverted one only where it saves more than its inverter
    cuts = {net for net, (_, inverted) in match.items() if not inverted}
    inverters = set()
    best = needed_cells(eco, models, drivers, roots, cuts)
    complements = sorted((net for net, (_, inverted) in match.items() if inverted),
                         key=lambda net: -len(needed_cells(eco, models, drivers, [net], cuts)))
    for net in complements:
        trial = needed_cells(eco, models, drivers, roots, cuts | inverters | {net})
        if len(trial) + len(inverters) + 1 < len(best) + len(inverters):
            inverters.add(net)
            best = trial

    # Rewrite the list
    before = logic_masters(eco, models)
    kept_nets = set(roots)
    for cell in best:
        kept_nets |= {net for pin, net in eco.pins[cell].items() if pin in models[eco.cells[cell][0]].inputs}
    reused = []
    for cell in list(eco.cells):
        if cell in drivers.values() and cell not in best:
            del eco.cells[cell]
            del eco.pins[cell]
    for net in sorted(cuts | inverters):
        if net not in kept_nets:
            continue
        name, inverted = match[net]
        reused.append((net, name, inverted))

        # A kept cell with two outputs leaves the reused one open
        cell = drivers[net]
        if cell in eco.pins:
            eco.pins[cell] = {pin: other for pin, other in eco.pins[cell].items() if other != net}
        if not inverted:
            eco.nets[net] = ("existing", name)
            continue
        key = f"{net}_inverted"
        cell = f"{net}_inv"
        if key in patched.driver or cell in patched.cells or key in eco.nets:
            raise DeriveError(f"the names {key} or {cell} are taken in the patched netlist")
        eco.nets[key] = ("existing", name)
        eco.cells[cell] = (INVERTER, "new")
        eco.pins[cell] = {"A": key, "Y": net}
    after = logic_masters(eco, models)
    eco.reuse = {
        "before": before, "after": after, "reused": reused, "constant": constant,
        "rejected": rejected, "vectors": rounds * WIDTH, "focus_vectors": focus_rounds * WIDTH,
        "cone_nets": len(cone_nets),
        "matched": len(match), "ones": ones, "units": units, "ranks": nets,
    }
    return eco


# ============================================================================
# ECO list file
# ============================================================================

def check_name(name):
    if not name or any(character.isspace() for character in name) or name.startswith("#"):
        raise DeriveError(f"name '{name}' cannot be written to the ECO list")
    return name


def master_counts(counter):
    return ", ".join(f"{count} {master}" for master, count in sorted(counter.items()))


def write_list(path, eco, summary, arguments):
    lines = [
        "# ECO list written by scripts/eco_derive.py",
        f"# original netlist {arguments.original}",
        f"# patched netlist  {arguments.patched}",
        f"# {len(summary['new'])} new and {len(summary['changed'])} changed registers, "
        f"{summary['compared']} points compared on {summary['vectors']} random vectors, "
        f"{summary['focus']} of them on {summary['focus_vectors']} more",
        "# held: " + ", ".join(f"{port} = {value}" for port, value in HELD_PORTS.items()),
    ]
    for cell in summary["removed"]:
        lines.append(f"# register {cell} is absent from the patched netlist and stays")
    for note in eco.notes:
        lines.append(f"# {note}")
    if getattr(eco, "reuse", None):
        facts = eco.reuse
        lines += [
            f"# routed database {arguments.routed}",
            f"# {len(facts['reused'])} nets reused from the routed database, "
            f"{sum(1 for _, _, inverted in facts['reused'] if inverted)} of them through an inverter, "
            f"matched on {facts['vectors']} random vectors and checked on {facts['focus_vectors']} more",
            "# random vectors are evidence, not proof; the equivalence check of sign-off proves the ECO'd layout",
            f"# logic cells without reuse: {sum(facts['before'].values())} ({master_counts(facts['before'])})",
            f"# logic cells with reuse:    {sum(facts['after'].values())} ({master_counts(facts['after'])})",
        ]
    order = sorted(eco.cells, key=lambda cell: (eco.cells[cell][1] != "changed", cell))
    for cell in order:
        master, status = eco.cells[cell]
        lines.append(f"cell {check_name(cell)} {check_name(master)} {status}")
        for pin in sorted(eco.pins[cell]):
            lines.append(f"pin {cell} {check_name(pin)} {check_name(eco.pins[cell][pin])}")
    used = {net for pins in eco.pins.values() for net in pins.values()}
    for net in sorted(used):
        description = eco.nets.get(net)
        if description is None:
            raise DeriveError(f"net {net} has no source in the ECO list")
        kind = description[0]
        if kind == "new":
            lines.append(f"net {check_name(net)} new")
        elif kind == "existing":
            lines.append(f"net {check_name(net)} existing {check_name(description[1])}")
        elif kind == "register":
            lines.append(f"net {check_name(net)} register {check_name(description[1])} {description[2]}")
        elif kind == "port":
            lines.append(f"net {check_name(net)} port {check_name(description[1])}")
        elif kind == "macro":
            lines.append(f"net {check_name(net)} macro {check_name(description[1])} {check_name(description[2])}")
        else:
            lines.append(f"net {check_name(net)} const {description[1]}")
    for cell in sorted(eco.clocks):
        kind, root, siblings = eco.clocks[cell]
        fields = ["clock", cell, kind] + ([check_name(root)] if kind == "ungated" else [])
        lines.append(" ".join(fields + [check_name(name) for name in siblings]))
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def read_list(path):
    cells = {}
    pins = collections.defaultdict(dict)
    nets = {}
    clocks = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line or line.startswith("#"):
                continue
            fields = line.split(" ")
            where = f"{path}:{number}"
            if "" in fields:
                raise DeriveError(f"{where}: fields must be separated by single spaces")
            kind = fields[0]
            if kind == "cell" and len(fields) == 4 and fields[3] in ("new", "changed"):
                if fields[1] in cells:
                    raise DeriveError(f"{where}: cell {fields[1]} listed twice")
                cells[fields[1]] = (fields[2], fields[3])
            elif kind == "pin" and len(fields) == 4:
                if fields[1] not in cells:
                    raise DeriveError(f"{where}: pin of unlisted cell {fields[1]}")
                if fields[2] in pins[fields[1]]:
                    raise DeriveError(f"{where}: pin {fields[1]}/{fields[2]} listed twice")
                pins[fields[1]][fields[2]] = fields[3]
            elif kind == "net" and len(fields) >= 3:
                shape = {"new": 3, "existing": 4, "register": 5, "port": 4, "macro": 5, "const": 4}.get(fields[2])
                if shape != len(fields) or (fields[2] == "const" and fields[3] not in ("0", "1")):
                    raise DeriveError(f"{where}: cannot read '{line}'")
                if fields[1] in nets:
                    raise DeriveError(f"{where}: net {fields[1]} listed twice")
                nets[fields[1]] = tuple(fields[2:])
            elif kind == "clock" and len(fields) >= 5 and fields[2] == "ungated":
                clocks[fields[1]] = ("ungated", fields[3], fields[4:])
            elif kind == "clock" and len(fields) >= 4 and fields[2] == "gated":
                clocks[fields[1]] = ("gated", None, fields[3:])
            else:
                raise DeriveError(f"{where}: cannot read '{line}'")
    return cells, pins, nets, clocks


# ============================================================================
# Self-check: the original netlist with the ECO applied
# ============================================================================

def apply_list(path, base, models):
    cells, pins, nets, clocks = read_list(path)
    netlist = Netlist(f"{base.netlist.path} with {path}")
    netlist.inputs = list(base.netlist.inputs)
    netlist.outputs = list(base.netlist.outputs)
    netlist.cells = {cell: (master, dict(connections)) for cell, (master, connections) in base.cells.items()}

    targets = {}
    resolved = {}

    def resolve(net):
        resolved[net] = find(net)
        return resolved[net]

    def find(net):
        description = nets.get(net)
        if description is None:
            raise DeriveError(f"net {net} has no net line")
        kind = description[0]
        if kind == "new":
            return f"eco/{net}"
        if kind == "existing":
            name = description[1]
            if name not in getattr(base.netlist, "def_nets", ()) or name not in base.driver:
                raise DeriveError(f"net {net}: {name} is no driven net of the routed database")
            return name
        if kind == "const":
            return f"<{description[1]}>"
        if kind == "port":
            if description[1] not in base.netlist.inputs:
                raise DeriveError(f"net {net}: {description[1]} is no input port")
            return description[1]
        instance, pin = description[1], description[2]
        if kind == "register" and instance not in base.registers:
            raise DeriveError(f"net {net}: {instance} is no register of the start netlist")
        if kind == "macro" and instance not in base.macros:
            raise DeriveError(f"net {net}: {instance} is no macro of the start netlist")
        connections = netlist.cells[instance][1]
        if pin not in models[netlist.cells[instance][0]].outputs:
            raise DeriveError(f"net {net}: {instance} has no output {pin}")
        return connections.setdefault(pin, f"eco/{instance}/{pin}")

    for cell, (master, status) in cells.items():
        if master not in models:
            raise DeriveError(f"cell {cell}: no Liberty model for {master}")
        model = models[master]
        if status == "changed":
            # The routed database holds the scan version of the listed master
            start = models[netlist.cells[cell][0]] if cell in base.registers else None
            if start is None or not all(same_output(start, model, pin) for pin in model.outputs) \
                    or start.state["data"] != model.state["data"]:
                raise DeriveError(f"changed cell {cell} is no {master} register of the start netlist")
            for pin, net in pins[cell].items():
                if pin not in model.inputs or pin not in start.inputs:
                    raise DeriveError(f"changed cell {cell} has no input {pin}")
                netlist.cells[cell][1][pin] = resolve(net)
            continue
        # Registers keep their names, other cells are renamed as the layout does
        target = cell if model.kind == "flop" else f"eco/{cell}"
        targets[cell] = target
        if target in netlist.cells:
            raise DeriveError(f"new register {cell} already exists in the base netlist")
        connections = {pin: resolve(net) for pin, net in pins[cell].items()}
        for pin in model.inputs:
            clocked = pin in model.clock_pins and cell in clocks
            if clocked == (pin in connections):
                raise DeriveError(f"input {pin} of new cell {cell} needs either a pin line or a clock line")
        for pin in connections:
            if pin not in model.inputs and pin not in model.outputs:
                raise DeriveError(f"new cell {cell}: {master} has no pin {pin}")
        netlist.cells[target] = (master, connections)

    # Clocks from the first sibling, each sibling checked alike below
    for cell, (kind, root, siblings) in clocks.items():
        if cell not in cells or cells[cell][1] != "new":
            raise DeriveError(f"clock line for {cell}, which is no new cell")
        model = models[cells[cell][0]]
        if len(model.clock_pins) != 1:
            raise DeriveError(f"new cell {cell} has no single clock pin")
        for sibling in siblings:
            if sibling not in base.registers:
                raise DeriveError(f"clock sibling {sibling} of {cell} is no register of the start netlist")
        sibling = siblings[0]
        sibling_clock = base.registers[sibling].state["clock"]
        netlist.cells[targets[cell]][1][next(iter(model.clock_pins))] = base.cells[sibling][1][sibling_clock]

    design = Design(netlist, models, f"{base.label} with the ECO")
    design.rewired = set(base.rewired)
    for cell, (kind, root, siblings) in clocks.items():
        for sibling in siblings:
            sibling_root, inverted, gates = base.register_clock(sibling)
            if (kind == "gated") != bool(gates) or (kind == "ungated" and sibling_root != root) or inverted:
                raise DeriveError(f"clock sibling {sibling} of {cell} is not on a {kind} {root or ''} clock")
    return design, clocks, resolved


def self_check(path, base, patched, models, rounds, focus_rounds, seed):
    design, clocks, resolved = apply_list(path, base, models)
    missing = sorted(set(patched.registers) - set(design.registers))
    if missing:
        raise DeriveError(f"{len(missing)} registers of the patched netlist are missing after the ECO, "
                          f"such as {missing[0]}")

    # Every sibling of a gated clock has the enable of the first, and every
    # listed net of the patched netlist the same value after the ECO
    sibling_mismatch = set()
    net_mismatch = collections.Counter()

    def note_round(anchors, values_design, values_patched):
        for key, net in resolved.items():
            if key in values_patched and values_design.get(net) != values_patched[key]:
                net_mismatch[key] += 1
        for cell, (_, _, siblings) in clocks.items():
            enables = {design.gate_enable(design.register_clock(sibling)[2], values_design) for sibling in siblings}
            if len(enables) != 1:
                sibling_mismatch.add(cell)

    # Focus on what the ECO's cells and the dropped registers reach
    added = [cell for cell in design.cells if cell not in base.cells]
    changed = [cell for cell in design.registers if cell in base.registers
               and design.cells[cell][1] != base.cells[cell][1]]
    dropped = [cell for cell in design.registers if cell not in patched.registers]
    focus = design.forward_points(design.output_nets(added + dropped))
    focus |= {("next", cell) for cell in changed}
    focus |= patched.forward_points(patched.output_nets(set(patched.registers) - set(base.registers)))
    focus = {point for point in focus if point in patched.point_inputs()}

    differing, vectors, (points_design, points_patched) = compare(
        design, patched, rounds, seed, note_round, focus, focus_rounds)
    unmatched = [point for point in points_patched if point not in points_design
                 and not (point[0] == "output" and point[1] in design.rewired)]
    clock_design = design.clock_points()
    clock_patched = patched.clock_points()
    clock_changes = sorted(" ".join(key[1:]) for key in clock_patched if clock_design.get(key) != clock_patched[key])
    compared = sum(1 for point in points_patched if point in points_design)
    print(f"self-check: {compared} points of the patched netlist against the {base.label} with the ECO, "
          f"{rounds} x {WIDTH} fresh random vectors, {len(focus)} points that the ECO reaches "
          f"on {focus_rounds} x {WIDTH} more")
    failures = [f"differs: {describe(point)}, on {differing[point]} of {vectors[point]} vectors"
                for point in sorted(differing)]
    failures += [f"missing: {describe(point)}" for point in sorted(unmatched)]
    failures += [f"clock source or edge differs: {key}" for key in clock_changes]
    failures += [f"clock siblings of {cell} differ in enable" for cell in sorted(sibling_mismatch)]
    failures += [f"listed net {key} ({' '.join(read_list(path)[2][key])}) differs from the patched netlist "
                 f"in {count} of {rounds} rounds" for key, count in sorted(net_mismatch.items())]
    for line in failures[:20]:
        print(f"  {line}")
    if failures:
        raise DeriveError(f"self-check failed at {len(failures)} points")
    checked = sum(1 for key in resolved if key in patched.driver)
    print(f"self-check: every register, macro input and output equals the patched netlist, "
          f"and so do the {checked} listed nets that it has")


# ============================================================================
# Main
# ============================================================================

def summarize(path, models):
    cells, pins, nets, clocks = read_list(path)
    masters = collections.Counter(f"{master} ({status})" for master, status in cells.values())
    print("ECO cells by master:")
    for master, count in sorted(masters.items()):
        print(f"  {count:5d}  {master}")
    kinds = collections.Counter(description[0] for description in nets.values())
    print("nets: " + ", ".join(f"{kinds[kind]} {kind}"
                               for kind in ("new", "existing", "register", "port", "macro", "const")))
    for net, description in sorted(nets.items()):
        if description[0] not in ("new", "existing"):
            print(f"  anchor {net}: {' '.join(description)}")
    for cell, (kind, root, siblings) in sorted(clocks.items()):
        print(f"clock of {cell}: {kind}{' ' + root if root else ''}, {len(siblings)} siblings such as {siblings[0]}")

    # Cone of each register, shared cells counted in each
    drivers = {}
    for cell, connections in pins.items():
        model = models.get(cells[cell][0])
        for pin, net in connections.items():
            if model and pin in model.outputs:
                drivers[net] = cell
    for cell, (master, status) in sorted(cells.items()):
        if models[master].kind != "flop":
            continue
        cone = set()
        anchors = set()
        stack = [net for pin, net in pins[cell].items()
                 if pin in models[master].inputs and pin not in models[master].clock_pins]
        while stack:
            net = stack.pop()
            source = drivers.get(net)
            if source is None or models[cells[source][0]].kind == "flop":
                anchors.add(net)
            elif source not in cone:
                cone.add(source)
                stack += [other for pin, other in pins[source].items() if pin in models[cells[source][0]].inputs]
        print(f"cone of {cell} ({status}): {len(cone)} logic cells, {len(anchors)} anchor or register nets")


def report_reuse(eco, routed):
    facts = eco.reuse
    ranks = facts["ranks"]
    print(f"reuse: {facts['cone_nets']} logic nets in the cones, {facts['matched']} equal to a routed net "
          f"or its complement on {facts['vectors']} vectors and {facts['focus_vectors']} more, "
          f"{facts['rejected']} candidates dropped on the further vectors, "
          f"{len(facts['constant'])} constant on every vector and left alone")
    print(f"reuse: logic cells {sum(facts['before'].values())} without reuse, {sum(facts['after'].values())} with")
    for label in ("before", "after"):
        print(f"  {label:6s} {master_counts(facts[label])}")
    print(f"reuse: {len(facts['reused'])} nets taken from the routed database:")
    for net, name, inverted in facts["reused"]:
        source = routed.driver[name]
        share = facts["ones"][net] / facts["vectors"]
        flags = [flag for flag, on in (("scan", ranks.scan_only(name)), ("delay", ranks.delay_driver(name)))
                 if on]
        print(f"  {net:24s} {'inverted ' if inverted else ''}{name} from {source[1]} "
              f"({routed.cells[source[1]][0]}), high on {100 * share:.1f}% of the vectors"
              f"{', ' + ' '.join(flags) if flags else ''}")
    print("reuse: random vectors are evidence, not proof; the equivalence check of sign-off proves the ECO'd layout")


def main():
    parser = argparse.ArgumentParser(description="Derive a functional ECO list from the patched synthesis.")
    parser.add_argument("--original", required=True, help="netlist of the released synthesis")
    parser.add_argument("--patched", required=True, help="netlist of the patched synthesis")
    parser.add_argument("--tech", required=True, help="technology set-up (tech.tcl) naming the Liberty files")
    parser.add_argument("--out", required=True, help="ECO list to write, or to check with --check")
    parser.add_argument("--check", action="store_true", help="only check an existing ECO list")
    parser.add_argument("--rounds", type=int, default=16, help="rounds of random vectors on every point")
    parser.add_argument("--focus-rounds", type=int, default=256,
                        help="further rounds on the points that new or dropped registers reach")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--routed", help="DEF of the routed database that the ECO starts from; "
                        "the list then reuses its nets and is checked on it")
    parser.add_argument("--routed-rounds", type=int, default=4,
                        help="rounds of random vectors comparing the routed database with the original")
    arguments = parser.parse_args()
    if arguments.rounds < 1 or arguments.focus_rounds < 0:
        parser.error("--rounds must be at least 1 and --focus-rounds at least 0")
    started = time.time()

    try:
        originals = read_netlist(arguments.original)
        patches = read_netlist(arguments.patched)
        routes = read_def(arguments.routed) if arguments.routed else None
        masters = {master for netlist in (originals, patches, routes) if netlist
                   for master, _ in netlist.cells.values()} | {INVERTER}
        if arguments.check:
            masters |= {master for master, _ in read_list(arguments.out)[0].values()}
        models = read_liberty(read_tech(arguments.tech), masters)
        for netlist in (originals, patches):
            bind_pins(netlist, models)
        original = Design(originals, models, "original")
        patched = Design(patches, models, "patched")
        print(f"read {len(original.cells)} and {len(patched.cells)} cells, "
              f"{len(models)} masters in {time.time() - started:.1f} s")

        # The routed database must equal the original synthesis where both have a point
        base = original
        if routes:
            check_pins(routes, models)
            routed = Design(routes, models, "routed database")
            routed.rewired = {port for port in routes.outputs
                              if any(fnmatch.fnmatchcase(port, pattern) for pattern in REWIRED_OUTPUTS)}
            differing, vectors, (points_original, points_routed) = compare(
                original, routed, arguments.routed_rounds, arguments.seed + 2)
            shared = set(points_original) & set(points_routed)
            only = sorted(describe(point) for point in set(points_original) ^ set(points_routed)
                          if not (point[0] == "output" and point[1] in routed.rewired))
            print(f"routed database: {len(routes.cells)} cells with signal pins ({routes.physical} without), "
                  f"{len(routed.registers)} registers, {len(routed.latches)} lock-up latches; "
                  f"{len(shared)} points equal to the original on {arguments.routed_rounds} x {WIDTH} "
                  f"random vectors, {len(routed.rewired)} scan outputs not compared")
            if differing or only:
                for point in sorted(differing)[:10]:
                    print(f"  differs: {describe(point)}")
                for point in only[:10]:
                    print(f"  in one netlist only: {point}")
                raise DeriveError(f"the routed database differs from the original synthesis at "
                                  f"{len(differing) + len(only)} points")
            base = routed

        if not arguments.check:
            eco, summary = derive(original, patched, arguments.rounds, arguments.focus_rounds, arguments.seed)
            if routes:
                reuse(eco, patched, routed, models, arguments.rounds, arguments.focus_rounds, arguments.seed)
                report_reuse(eco, routed)
            write_list(arguments.out, eco, summary, arguments)
            print(f"wrote {arguments.out}")
        summarize(arguments.out, models)
        try:
            self_check(arguments.out, base, patched, models, max(arguments.rounds // 2, 2),
                       arguments.focus_rounds, arguments.seed + 1)
        except DeriveError:
            # A derived list that fails its own check must not look usable
            if not arguments.check:
                os.replace(arguments.out, arguments.out + ".failed")
                print(f"moved the list to {arguments.out}.failed", file=sys.stderr)
            raise
    except DeriveError as error:
        print(f"eco_derive: FAIL: {error}", file=sys.stderr)
        return 1
    print(f"eco_derive: done in {time.time() - started:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
