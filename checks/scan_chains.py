#!/usr/bin/env python3
# ============================================================================
# scan_chains.py -- scan chains traced in the netlist, shift bench inputs
# ============================================================================

import argparse
import glob
import os
import re
import sys
from collections import defaultdict

CHAINS = 16

# Cell kinds along a chain
BUFFER_CELL = re.compile(r"^(BUF|HB)")
INVERTER_CELL = re.compile(r"^(INV|CKINV)")
SCAN_FLOP_CELL = re.compile(r"^SDF[HL]x")
LATCH_CELL = re.compile(r"^D[HL]Lx")
AND_CELL = re.compile(r"^AND2x")
NAND_CELL = re.compile(r"^NAND2x")

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)


class NetlistError(Exception):
    pass


def clean(name):
    return name[1:] if name.startswith("\\") else name


# ----------------------------------------------------------------------------
# Flat gate netlist
# ----------------------------------------------------------------------------

class Netlist:
    def __init__(self):
        self.instances = {}
        self.loads = defaultdict(list)
        self.drivers = defaultdict(list)
        self.alias = {}

    def net(self, name):
        while name in self.alias:
            name = self.alias[name]
        return name


def read_netlist(path, top):
    with open(path) as handle:
        tokens = [t for t in TOKEN.findall(handle.read()) if not t.startswith(("//", "/*"))]

    netlist = Netlist()
    index = 0
    found = False
    while index < len(tokens):
        if tokens[index] == "module" and clean(tokens[index + 1]) == top:
            found = True
            index += 2
            break
        index += 1
    if not found:
        raise NetlistError(f"{path}: no module {top}")

    # Skip the header up to its semicolon
    while tokens[index] != ";":
        index += 1
    index += 1

    def expression(position):
        """Bits of a connection, as net names or constants."""
        token = tokens[position]
        if token == "{":
            bits = []
            position += 1
            while tokens[position] != "}":
                part, position = expression(position)
                bits.extend(part)
                if tokens[position] == ",":
                    position += 1
            return bits, position + 1
        if token == ")":
            return [], position
        name = clean(token)
        position += 1
        if tokens[position] == "[":
            if tokens[position + 2] != "]":
                raise NetlistError(f"{path}: part select on {name} is not read")
            name = f"{name}[{tokens[position + 1]}]"
            position += 3
        return [name], position

    while index < len(tokens):
        token = tokens[index]
        if token == "endmodule":
            return netlist
        if token in ("input", "output", "inout", "wire"):
            while tokens[index] != ";":
                index += 1
            index += 1
            continue
        if token == "assign":
            left, index = expression(index + 1)
            if tokens[index] != "=":
                raise NetlistError(f"{path}: assign to {left} is not read")
            right, index = expression(index + 1)
            if tokens[index] != ";" or len(left) != len(right):
                raise NetlistError(f"{path}: assign to {left} is not read")
            for target, source in zip(left, right):
                netlist.alias[target] = source
            index += 1
            continue

        # Instance: CELL NAME ( .PIN(expr), ... );
        cell = token
        name = clean(tokens[index + 1])
        if tokens[index + 2] != "(":
            raise NetlistError(f"{path}: statement at {cell} {name} is not read")
        index += 3
        pins = {}
        while tokens[index] != ")":
            if tokens[index] != ".":
                raise NetlistError(f"{path}: {name}: only named connections are read")
            pin = tokens[index + 1]
            bits, index = expression(index + 3)
            if tokens[index] != ")":
                raise NetlistError(f"{path}: {name}.{pin} is not read")
            index += 1
            if tokens[index] == ",":
                index += 1
            if len(bits) == 1:
                pins[pin] = bits[0]
        index += 2
        netlist.instances[name] = (cell, pins)
    raise NetlistError(f"{path}: no endmodule")


def connect(netlist, outputs_of):
    for name, (cell, pins) in netlist.instances.items():
        outputs = outputs_of.get(cell)
        if outputs is None:
            raise NetlistError(f"cell {cell} of {name} has no model")
        for pin, net in pins.items():
            net = netlist.net(net)
            pins[pin] = net
            if pin in outputs:
                netlist.drivers[net].append((name, pin))
            else:
                netlist.loads[net].append((name, pin))


# ----------------------------------------------------------------------------
# Chain tracing
# ----------------------------------------------------------------------------

def chain_ends(netlist):
    """AND gate pins that feed each scan output, with the gate's other pin.

    Repair may put buffers or pairs of inverters between the gate and the
    port, so both are followed and the inverters counted. It may also remap
    the AND gate into a NAND gate and an inverter, so a NAND gate counts as
    the gate with one inversion more."""
    ends = {}
    for chain in range(CHAINS):
        port = f"scan_out[{chain}]"
        net = netlist.net(port)
        inversions = 0
        for _ in range(16):
            drivers = netlist.drivers.get(net, [])
            if len(drivers) != 1:
                break
            name, _pin = drivers[0]
            cell, pins = netlist.instances[name]
            if BUFFER_CELL.match(cell):
                net = pins["A"]
                continue
            if INVERTER_CELL.match(cell):
                net = pins["A"]
                inversions += 1
                continue
            if AND_CELL.match(cell) or NAND_CELL.match(cell):
                if NAND_CELL.match(cell):
                    inversions += 1
                for pin in ("A", "B"):
                    ends[(name, pin)] = (chain, inversions)
            break
    return ends


def next_stage(netlist, net, ends, chain):
    """Chain elements reached from a net through buffers and inverters."""
    found = []
    frontier = [(net, 0)]
    seen = set()
    while frontier:
        net, inversions = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        if net == f"scan_out[{chain}]":
            found.append(("port", net, inversions))
        for name, pin in netlist.loads.get(net, []):
            cell, pins = netlist.instances[name]
            if SCAN_FLOP_CELL.match(cell) and pin == "SI":
                found.append(("flop", name, inversions))
            elif LATCH_CELL.match(cell) and pin == "D":
                found.append(("latch", name, inversions))
            elif ends.get((name, pin), (None, 0))[0] == chain:
                found.append(("port", name, inversions + ends[(name, pin)][1]))
            elif BUFFER_CELL.match(cell) and "Y" in pins:
                frontier.append((pins["Y"], inversions))
            elif INVERTER_CELL.match(cell) and "Y" in pins:
                frontier.append((pins["Y"], inversions + 1))
    return found


def trace(netlist, chain, ends):
    """Elements from scan_in to scan_out, and the inversions on the way."""
    elements = []
    inversions = 0
    net = netlist.net(f"scan_in[{chain}]")
    for _ in range(100000):
        found = next_stage(netlist, net, ends, chain)
        if len(found) != 1:
            where = elements[-1][1] if elements else f"scan_in[{chain}]"
            what = "no scan input" if not found else "several: " + ", ".join(f[1] for f in found[:4])
            return elements, inversions, f"after {where} the chain reaches {what}"
        kind, name, count = found[0]
        inversions += count
        if kind == "port":
            return elements, inversions, None
        cell, pins = netlist.instances[name]
        elements.append((kind, name))
        if kind == "flop":
            inversions += 1
            net = pins.get("QN")
        else:
            net = pins.get("Q")
        if net is None:
            return elements, inversions, f"{name} has its output unconnected"
    return elements, inversions, "the chain does not end"


def read_chain_file(path):
    chains = defaultdict(list)
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or line.startswith("#"):
                continue
            if fields[0] == "-":
                continue
            if len(fields) < 5 or not fields[0].isdigit() or not fields[1].isdigit():
                raise NetlistError(f"{path}:{number}: line not read: {line.strip()}")
            kind = "latch" if fields[4] == "lockup" else "flop"
            chains[int(fields[0])].append((int(fields[1]), kind, fields[2]))
    result = {}
    for chain, entries in chains.items():
        entries.sort()
        if [entry[0] for entry in entries] != list(range(len(entries))):
            raise NetlistError(f"{path}: chain {chain} has gaps in its positions")
        result[chain] = [(kind, name) for _, kind, name in entries]
    return result


# ----------------------------------------------------------------------------
# Cell models for the simulator
# ----------------------------------------------------------------------------

# Sequential cells get models of their own with a 20 ps clock-to-output
# delay, because the kit's zero-delay models race where a gated clock reaches
# a flop a few delta cycles after the ungated flop that feeds it.
SEQUENTIAL_MODELS = [
    (r"^SDFH", "QN", "always @(posedge CLK) QN <= #0.02 ~(SE ? SI : D);"),
    (r"^SDFL", "QN", "always @(negedge CLK) QN <= #0.02 ~(SE ? SI : D);"),
    (r"^DFFHQN", "QN", "always @(posedge CLK) QN <= #0.02 ~D;"),
    (r"^DFFLQN", "QN", "always @(negedge CLK) QN <= #0.02 ~D;"),
    (r"^DFFHQ", "Q", "always @(posedge CLK) Q <= #0.02 D;"),
    (r"^DFFLQ", "Q", "always @(negedge CLK) Q <= #0.02 D;"),
    (r"^DFFASRHQN", "QN",
     "always @(posedge CLK or negedge RESETN or negedge SETN)\n"
     "    if (!RESETN) QN <= #0.02 1'b1;\n"
     "    else if (!SETN) QN <= #0.02 1'b0;\n"
     "    else QN <= #0.02 ~D;"),
    (r"^DHL", "Q", "always @(CLK or D) if (CLK) Q <= #0.02 D;"),
    (r"^DLL", "Q", "always @(CLK or D) if (!CLK) Q <= #0.02 D;"),
    (r"^ICG", None,
     "reg enable;\n"
     "  always @(CLK or ENA or SE) if (!CLK) enable = ENA | SE;\n"
     "  assign GCLK = CLK & enable;"),
]

MODULE = re.compile(r"^module\s+(\w+)\s*(?:\((.*?)\))?\s*;(.*?)^endmodule", re.S | re.M)
DECLARATION = re.compile(r"^\s*(input|output)\s+([^;]+);", re.M)


def kit_modules(directory):
    """Modules of the kit's models: name, ports, outputs, text, sequential."""
    modules = []
    files = sorted(glob.glob(os.path.join(directory, "asap7sc7p5t_*.v")))
    files.append(os.path.join(directory, "empty.v"))
    if len(files) < 6 or not all(os.path.isfile(path) for path in files):
        raise NetlistError(f"{directory}: the kit's cell models are missing")
    for path in files:
        with open(path) as handle:
            text = handle.read()
        sequential = "_SEQ_" in os.path.basename(path)
        for match in MODULE.finditer(text):
            name, ports, body = match.groups()
            ports = ports or ""
            outputs = set()
            for kind, names in DECLARATION.findall(body):
                if kind == "output":
                    outputs.update(n.strip() for n in names.split(","))
            modules.append((name, ports, outputs, match.group(0), sequential))
    return modules


def sequential_model(name, ports, outputs):
    for pattern, register, body in SEQUENTIAL_MODELS:
        if re.match(pattern, name):
            lines = [f"module {name} ({ports});"]
            for port in (p.strip() for p in ports.split(",")):
                if port in outputs:
                    kind = "output reg" if port == register else "output"
                else:
                    kind = "input"
                lines.append(f"  {kind} {port};")
            lines.append(f"  {body}")
            lines.append("endmodule")
            return "\n".join(lines)
    raise NetlistError(f"no sequential model for {name}")


def write_models(path, directory, flavours, macro_files):
    outputs_of = {}
    parts = ["`timescale 1ns/1ps"]
    for name, ports, outputs, text, sequential in kit_modules(directory):
        if not name.endswith("_ASAP7_75t_R"):
            continue
        body = text if not sequential else sequential_model(name, ports, outputs)
        body = re.sub(r"\bspecify\b.*?\bendspecify\b", "", body, flags=re.S)
        for flavour in flavours:
            renamed = name[:-1] + flavour
            outputs_of[renamed] = outputs
            parts.append(body.replace(name, renamed, 1))
    for macro in macro_files:
        with open(macro) as handle:
            text = handle.read()
        for match in re.finditer(r"module\s+(\w+)\s*\((.*?)\);", text, re.S):
            outputs_of[match.group(1)] = set(re.findall(r"output\s+(?:logic\s+)?(?:\[[^\]]*\]\s*)?(\w+)", match.group(2)))
    with open(path, "w") as handle:
        handle.write("\n\n".join(parts) + "\n")
    return outputs_of


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--top", default="picabo_txs")
    parser.add_argument("--cells", required=True, help="folder of the kit's Verilog cell models")
    parser.add_argument("--macros", nargs="+", required=True, help="macro models")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    try:
        with open(args.netlist) as handle:
            flavours = sorted(set(re.findall(r"_ASAP7_75t_([A-Z]+)\b", handle.read())))
        if not flavours:
            raise NetlistError(f"{args.netlist}: no kit cells")
        outputs_of = write_models(os.path.join(args.out, "cells.v"), args.cells, flavours, args.macros)
        netlist = read_netlist(args.netlist, args.top)
        connect(netlist, outputs_of)
        recorded = read_chain_file(args.chains)
    except (NetlistError, OSError) as error:
        print(f"FAIL  {error}")
        return 1

    if sorted(recorded) != list(range(CHAINS)):
        print(f"FAIL  {args.chains}: chains {sorted(recorded)}, expected 0 to {CHAINS - 1}")
        return 1

    # Trace each chain and hold it to the chain file
    ends = chain_ends(netlist)
    failures = 0
    words = []
    print(f"{'chain':>5}  {'flops':>5}  {'latches':>7}  {'inversions':>10}  structure")
    for chain in range(CHAINS):
        elements, inversions, problem = trace(netlist, chain, ends)
        expected = recorded[chain]
        flops = sum(1 for kind, _ in expected if kind == "flop")
        latches = len(expected) - flops
        if problem is None and elements != expected:
            first = next((i for i, (a, b) in enumerate(zip(elements, expected)) if a != b), min(len(elements), len(expected)))
            seen = elements[first][1] if first < len(elements) else "the end"
            wanted = expected[first][1] if first < len(expected) else "the end"
            problem = f"position {first} is {seen} in the netlist and {wanted} in the chain file"
        if problem is None:
            status = "PASS"
        else:
            # Fall back on the chain file, one inversion a flop, so that the
            # shift still runs and shows the fault
            status = f"FAIL  {problem}"
            inversions = flops
            failures += 1
        print(f"{chain:>5}  {flops:>5}  {latches:>7}  {inversions:>10}  {status}")
        words.append(f"{(inversions % 2) << 16 | flops:05x}")

    with open(os.path.join(args.out, "chains.mem"), "w") as handle:
        handle.write("\n".join(words) + "\n")
    print(f"{failures} of {CHAINS} chains differ from the chain file" if failures else "every chain matches the chain file")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
