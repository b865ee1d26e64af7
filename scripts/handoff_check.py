#!/usr/bin/env python3
# ============================================================================
# handoff_check.py -- hand-off views held to the routed block
# ============================================================================

import argparse
import bisect
import json
import re
import sys
from collections import defaultdict


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Liberty reader
# ----------------------------------------------------------------------------

LIBERTY_TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|\\\n|[(){}:;,]|[^\s(){}:;,"]+', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.complex = defaultdict(list)
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def liberty_tokens(text):
    for token in LIBERTY_TOKEN.findall(text):
        if token.startswith("/*") or token == "\\\n":
            continue
        yield token[1:-1] if token.startswith('"') else token


def read_liberty(path):
    """The library group, with nested groups, attributes and complex attributes."""
    with open(path) as handle:
        tokens = list(liberty_tokens(handle.read()))
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise CheckError(f"{path}: ends inside a group")
        token = tokens[position]
        if expected is not None and token != expected:
            raise CheckError(f"{path}: '{expected}' expected, '{token}' found at token {position}")
        position += 1
        return token

    def arguments():
        values = []
        take("(")
        while tokens[position] != ")":
            token = take()
            if token != ",":
                values.append(token)
        take(")")
        return values

    def body(group):
        while tokens[position] != "}":
            name = take()
            if tokens[position] == ":":
                take(":")
                group.attrs[name] = take()
                take(";")
            elif tokens[position] == "(":
                values = arguments()
                if tokens[position] == "{":
                    take("{")
                    child = Group(name, values)
                    body(child)
                    take("}")
                    group.groups.append(child)
                else:
                    take(";")
                    group.complex[name].append(values)
            else:
                raise CheckError(f"{path}: statement '{name}' not read")
        return group

    name = take()
    if name != "library":
        raise CheckError(f"{path}: no library group")
    library = Group(name, arguments())
    take("{")
    body(library)
    take("}")
    return library


def numbers(text):
    return [float(value) for value in text.replace(",", " ").split()]


class Table:
    """A lookup table with its variables by name."""

    def __init__(self, group, templates):
        if group.args[0] == "scalar":
            self.variables, self.indexes = [], []
        else:
            template = templates.get(group.args[0])
            if template is None:
                raise CheckError(f"table template {group.args[0]} is not defined")
            self.variables = [template.attrs[key] for key in ("variable_1", "variable_2") if key in template.attrs]
            self.indexes = []
            for number, _ in enumerate(self.variables, 1):
                own = group.complex.get(f"index_{number}") or template.complex.get(f"index_{number}")
                if not own:
                    raise CheckError(f"table template {group.args[0]} has no index_{number}")
                self.indexes.append(numbers(own[0][0]))
        rows = [numbers(row) for row in group.complex["values"][0]]
        if len(self.variables) == 2:
            self.values = rows
        else:
            self.values = [value for row in rows for value in row]

    def at(self, **given):
        missing = [name for name in self.variables if name not in given]
        if missing:
            raise CheckError(f"no value given for {', '.join(missing)}")
        if not self.variables:
            return self.values[0]
        if len(self.variables) == 1:
            return interpolate(self.indexes[0], self.values, given[self.variables[0]])
        first, second = self.indexes
        column = [interpolate(second, row, given[self.variables[1]]) for row in self.values]
        return interpolate(first, column, given[self.variables[0]])


def interpolate(index, values, point):
    if len(index) == 1:
        return values[0]
    upper = min(max(bisect.bisect_right(index, point), 1), len(index) - 1)
    low, high = index[upper - 1], index[upper]
    share = (point - low) / (high - low)
    return values[upper - 1] + share * (values[upper] - values[upper - 1])


class View:
    """Port arcs of the one cell of a block's timing view, in ps and fF."""

    def __init__(self, path):
        library = read_liberty(path)
        if library.attrs.get("time_unit") != "1ps":
            raise CheckError(f"{path}: time unit {library.attrs.get('time_unit')}, not 1ps")
        if library.complex.get("capacitive_load_unit") != [["1", "fF"]]:
            raise CheckError(f"{path}: capacitance unit is not 1 fF")
        templates = {group.args[0]: group for group in library.find("lu_table_template")}
        cells = library.find("cell")
        if len(cells) != 1:
            raise CheckError(f"{path}: {len(cells)} cells, one expected")
        self.cell = cells[0].args[0]
        self.directions = {}
        self.capacitance = {}
        self.arcs = defaultdict(list)
        pins = cells[0].find("pin") + [pin for bus in cells[0].find("bus") for pin in bus.find("pin")]
        for pin in pins:
            name = pin.args[0]
            self.directions[name] = pin.attrs.get("direction")
            self.capacitance[name] = {edge: float(pin.attrs.get(f"{edge}_capacitance", pin.attrs.get("capacitance", 0)))
                                      for edge in ("rise", "fall")}
            for timing in pin.find("timing"):
                arc = {
                    "related": timing.attrs.get("related_pin"),
                    "type": timing.attrs.get("timing_type", "combinational"),
                    "early": "sdf_cond" in timing.attrs,
                    "tables": {table.kind: Table(table, templates) for table in timing.groups},
                }
                self.arcs[name].append(arc)

    def find(self, pin, types, related, early=None):
        found = [arc for arc in self.arcs.get(pin, [])
                 if arc["type"] in types and arc["related"] == related
                 and (early is None or arc["early"] == early)]
        if len(found) != 1:
            kinds = ", ".join(sorted(types))
            raise CheckError(f"{pin}: {len(found)} arcs of type {kinds} from {related}, one expected")
        return found[0]


# ----------------------------------------------------------------------------
# Port timing of the routed block
# ----------------------------------------------------------------------------

PS = 1e12


def port_records(path):
    """The timer's worst path for each port, edge and side, and each clock's worst paths."""
    records, clocks = [], {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            try:
                record = json.loads(line)
            except json.JSONDecodeError as error:
                raise CheckError(f"{path}:{number}: not read ({error})")
            checks = record["report"].get("checks")
            if checks is None:
                raise CheckError(f"{path}:{number}: {record.get('port', record.get('clock'))} has no path report")
            if "clock" in record:
                clocks[record["clock"]] = checks
                continue

            # One path for each path group. Only a register check or an
            # output delay stands for an arc of the view.
            timed = [check for check in checks if check["type"] in ("check", "output_delay")]
            if len(timed) > 1:
                raise CheckError(f"{path}:{number}: {record['port']} has {len(timed)} clocked paths")
            record["path"] = timed[0] if timed else None
            record["others"] = sorted({check["type"] for check in checks if check not in timed})
            records.append(record)
    if not records or not clocks:
        raise CheckError(f"{path}: no port or no clock reports")
    return records, clocks


def output_load(sdc):
    with open(sdc) as handle:
        loads = re.findall(r"^set_load\s+(\S+)\s+\[all_outputs\]", handle.read(), re.M)
    if len(loads) != 1:
        raise CheckError(f"{sdc}: {len(loads)} 'set_load N [all_outputs]' lines, one expected")
    return float(loads[0])


def cell_derates(sdc):
    """The SDC's own early and late cell derates, which a top applies to the view's delay arcs."""
    with open(sdc) as handle:
        found = re.findall(r"^set_timing_derate\s+-(early|late)\s+(\S+)\s+-cell_delay\s*$", handle.read(), re.M)
    derates = dict(found)
    if len(found) != 2 or set(derates) != {"early", "late"}:
        raise CheckError(f"{sdc}: one early and one late design-wide cell derate expected")
    return {side: float(value) for side, value in derates.items()}


def setup_uncertainty(sdc):
    """The SDC's one setup uncertainty, which the view's least period holds."""
    with open(sdc) as handle:
        found = re.findall(r"^set_clock_uncertainty\s+-setup\s+(\S+)\s", handle.read(), re.M)
    if len(found) != 1:
        raise CheckError(f"{sdc}: {len(found)} setup uncertainties, one expected")
    return float(found[0])


def touches(path, macros):
    for part in ("source_clock_path", "source_path", "target_clock_path"):
        for point in path.get(part, []):
            if point.get("cell") in macros:
                return point["instance"]
    return None


def measure(record):
    """The block's own figure for a port, in the terms of the view's tables."""
    path = record["path"]
    side = record["side"]
    points = path["source_path"]
    if record["direction"] == "input":
        if path["type"] != "check":
            raise CheckError(f"{record['port']}: input with a {path['type']} path")
        port, data = points[0], path["data_arrival_time"]
        if port["pin"] != record["port"]:
            raise CheckError(f"{record['port']}: path starts at {port['pin']}")
        capture = path["target_clock_path"]
        if not capture:
            raise CheckError(f"{record['port']}: path to {path['endpoint']} has no capture clock")
        latency, crpr, margin = capture[-1]["arrival"], path["crpr"], path["margin"]
        delay = data - port["arrival"]
        if side == "max":
            kind = "setup"
            value = delay - latency - crpr + margin
        else:
            kind = "hold"
            required = latency - crpr - margin
            # The report gives four digits, so the sum may be 0.2 ps off
            if abs(required - path["required_time"]) * PS > 0.3:
                raise CheckError(f"{record['port']}: hold required time {path['required_time'] * PS:.2f} ps "
                                 f"is not clock {latency * PS:.2f} ps plus hold {-margin * PS:.2f} ps")
            value = required - delay
        clock_port = capture[0]["pin"]
        variables = {"related_pin_transition": capture[0]["slew"] * PS,
                     "constrained_pin_transition": port["slew"] * PS}
        edge = path["target_clock_edge"]
    else:
        if path["type"] != "output_delay":
            raise CheckError(f"{record['port']}: output with a {path['type']} path")
        launch = path["source_clock_path"]
        if not launch or points[-1]["pin"] != record["port"]:
            raise CheckError(f"{record['port']}: path to {path['endpoint']} is not a clocked path to the port")
        edge = path["source_clock_edge"]
        if edge != "rise":
            raise CheckError(f"{record['port']}: launched on a {edge} edge, which the check does not time")
        kind = "clock_to_output_late" if side == "max" else "clock_to_output_early"
        value = path["data_arrival_time"]
        clock_port = launch[0]["pin"]
        variables = {"input_net_transition": launch[0]["slew"] * PS}
    return {"kind": kind, "value": value * PS, "clock": clock_port, "edge": edge, "variables": variables}


def view_figure(view, record, figure, load, derates):
    port = record["port"]
    edge = "rising" if figure["edge"] == "rise" else "falling"
    if figure["kind"] == "setup":
        arc = view.find(port, {f"setup_{edge}", f"recovery_{edge}"}, figure["clock"])
        table = f"{record['edge']}_constraint"
    elif figure["kind"] == "hold":
        arc = view.find(port, {f"hold_{edge}", f"removal_{edge}"}, figure["clock"])
        table = f"{record['edge']}_constraint"
    else:
        arc = view.find(port, {f"{edge}_edge"}, figure["clock"], early=figure["kind"].endswith("early"))
        table = f"cell_{record['edge']}"
    if table not in arc["tables"]:
        raise CheckError(f"{port}: {arc['type']} arc has no {table} table")
    # The output's own net is its pin capacitance, to which the load adds
    given = dict(figure["variables"])
    given["total_output_net_capacitance"] = load + view.capacitance[port][record["edge"]]
    value = arc["tables"][table].at(**{name: given[name] for name in arc["tables"][table].variables})

    # Delay arcs are written without the block's derates, which the top's
    # own cell derates then apply. Constraint arcs hold them already.
    if figure["kind"].startswith("clock_to_output"):
        value *= derates["early" if arc["early"] else "late"]
    return value


def check_liberty(args):
    view = View(args.lib)
    load = output_load(args.sdc)
    derates = cell_derates(args.sdc)
    uncertainty = setup_uncertainty(args.sdc)
    macros = set(args.macros)
    rows, skipped, estimates, misses = [], [], [], []
    seen = defaultdict(set)
    excepted = defaultdict(set)

    records, clocks = port_records(args.ports)
    for record in records:
        port = record["port"]
        if view.directions.get(port) != record["direction"]:
            if record["edge"] != "rise" or record["side"] != "max":
                continue
            misses.append(f"{port}: {record['direction']} in the block, "
                          f"{view.directions.get(port) or 'missing'} in the view")
            continue
        if record["path"] is None:
            if record["others"]:
                excepted[port].update(record["others"])
            continue
        figure = measure(record)
        try:
            stated = view_figure(view, record, figure, load, derates)
        except CheckError as error:
            misses.append(str(error))
            continue
        seen[port].add(figure["kind"])
        difference = stated - figure["value"]
        rows.append((figure["kind"], port, record["edge"], figure["value"], stated, difference))
        if abs(difference) > args.tolerance:
            misses.append(f"{port} {record['edge']} {figure['kind']}: view {stated:.2f} ps, "
                          f"block {figure['value']:.2f} ps ({difference:+.2f} ps)")
        instance = touches(record["path"], macros)
        if instance:
            estimates.append(f"{port} {record['edge']} {figure['kind']} {stated:.2f} ps: "
                             f"path through SRAM {instance}")

    # Least period, from the worst register-to-register path of each clock
    for clock, checks in clocks.items():
        inner = [check for check in checks if check["type"] == "check"
                 and "/" in check["startpoint"] and "/" in check["endpoint"]]
        if not inner:
            raise CheckError(f"{clock}: no register-to-register path among its {len(checks)} worst")
        path = inner[0]
        capture = path["target_clock_path"]
        block = (path["data_arrival_time"] - capture[-1]["arrival"] - path["crpr"] + path["margin"]) * PS

        # Unlike the port arcs, the least period holds the setup uncertainty
        block += uncertainty
        clock_port = capture[0]["pin"]
        try:
            arc = view.find(clock_port, {"minimum_period"}, clock_port)
            stated = arc["tables"]["rise_constraint"].at()
        except (CheckError, KeyError) as error:
            misses.append(f"{clock_port}: no least period in the view ({error})")
            continue
        seen[clock_port].add("minimum_period")
        difference = stated - block
        rows.append(("minimum_period", clock_port, "rise", block, stated, difference))
        if abs(difference) > args.tolerance:
            misses.append(f"{clock_port} least period: view {stated:.2f} ps, block {block:.2f} ps "
                          f"({difference:+.2f} ps)")
        instance = touches(path, macros)
        if instance:
            estimates.append(f"{clock_port} least period {stated:.2f} ps: path {path['startpoint']} to "
                             f"{path['endpoint']} through SRAM {instance}")

    # Every arc of the view must stand for a path of the block
    stands_for = {"setup": "setup", "recovery": "setup", "hold": "hold", "removal": "hold"}
    for pin, arcs in view.arcs.items():
        for arc in arcs:
            if arc["type"].endswith("_edge"):
                kind = "clock_to_output_early" if arc["early"] else "clock_to_output_late"
            elif arc["type"] == "minimum_period":
                kind = "minimum_period"
            else:
                kind = stands_for.get(arc["type"].rsplit("_", 1)[0])
            if not kind or kind in seen[pin]:
                continue

            # A port that the block times by an exception alone, such as an
            # asynchronous reset under set_max_delay, has no figure to hold
            # the view's arc to. It is listed, not passed.
            if pin in excepted and not seen[pin]:
                skipped.append(f"{pin}: {arc['type']} arc from {arc['related']} in the view, "
                               f"{' and '.join(sorted(excepted[pin]))} paths alone in the block")
            else:
                misses.append(f"{pin}: the view has a {arc['type']} arc from {arc['related']}, "
                              f"the block no such path")

    print(f"handoff check, Liberty {args.lib} at {args.corner}, tolerance {args.tolerance:.1f} ps, "
          f"output load {load:g} fF, delay arcs derated by {derates['early']:g} and {derates['late']:g}")
    if not rows:
        raise CheckError("no port arc compared")
    print(f"{'arc':<24}{'count':>7}{'worst block ps':>16}{'view ps':>10}{'largest difference':>22}  port")
    worst_of = {"setup": max, "hold": max, "clock_to_output_late": max, "clock_to_output_early": min,
                "minimum_period": max}
    for kind, pick in worst_of.items():
        chosen = [row for row in rows if row[0] == kind]
        if not chosen:
            continue
        worst = pick(chosen, key=lambda row: row[3])
        largest = max(chosen, key=lambda row: abs(row[5]))
        print(f"{kind:<24}{len(chosen):>7}{worst[3]:>16.2f}{worst[4]:>10.2f}{largest[5]:>+20.2f} ps  "
              f"{largest[1]} {largest[2]}")
    for line in skipped:
        print(f"not compared  {line}")
    print(f"{len(estimates)} compared arcs pass through an SRAM, listed as estimates")

    if args.notes:
        with open(args.notes, "w") as handle:
            handle.write(f"{view.cell} at {args.corner}: arcs whose worst path passes through an SRAM.\n"
                         "The SRAM views are typical only, so these figures are estimates.\n")
            handle.writelines(line + "\n" for line in estimates or ["none"])
    for line in misses:
        print(f"MISS  {line}")
    print(f"handoff Liberty {args.corner}: {'FAIL' if misses else 'PASS'}, {len(rows)} arcs compared, "
          f"{len(misses)} misses")
    return 1 if misses else 0


# ----------------------------------------------------------------------------
# LEF abstract against the routed DEF
# ----------------------------------------------------------------------------

def read_lef(path):
    lef = {"size": None, "pins": {}, "obs": defaultdict(list)}
    pin = None
    layer = None
    in_obs = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.replace(";", " ").split()
            if not words or words[0].startswith("#"):
                continue
            key = words[0]
            if key == "SIZE":
                lef["size"] = (float(words[1]), float(words[3]))
            elif key == "PIN":
                pin = {"direction": None, "rects": set()}
                lef["pins"][words[1]] = pin
            elif key == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif key == "OBS":
                in_obs, pin = True, None
            elif key == "LAYER":
                layer = words[1]
            elif key == "RECT":
                rect = tuple(round(float(value) * 1000) for value in words[-4:])
                if in_obs:
                    lef["obs"][layer].append(rect)
                elif pin is not None:
                    pin["rects"].add((layer, rect))
                else:
                    raise CheckError(f"{path}:{number}: RECT outside a pin or OBS")
            elif key == "END" and len(words) > 1 and pin is not None and words[1] in lef["pins"]:
                pin = None
            elif key == "END" and len(words) == 1 and in_obs:
                in_obs = False
    if lef["size"] is None:
        raise CheckError(f"{path}: no SIZE")
    return lef


def read_def_pins(path):
    """Die and pin shapes of a DEF, in database units."""
    die, pins, units = None, {}, None
    with open(path) as handle:
        text = []
        for line in handle:
            if line.startswith("UNITS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                values = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2]))
            elif line.startswith("PINS") or text:
                text.append(line)
                if line.startswith("END PINS"):
                    break
    if units != 1000 or die is None or not text:
        raise CheckError(f"{path}: units, die area or pins not read")
    for statement in " ".join(text[1:-1]).split(";"):
        words = statement.split()
        if not words:
            continue
        name = words[1]
        direction = words[words.index("DIRECTION") + 1]
        shapes = set()
        for port in statement.split("+ PORT")[1:]:
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", port)
            if place is None or place.group(3) != "N":
                raise CheckError(f"{path}: pin {name} is not placed upright")
            x, y = int(place.group(1)), int(place.group(2))
            for layer, x1, y1, x2, y2 in re.findall(
                    r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                shapes.add((layer, (x + int(x1), y + int(y1), x + int(x2), y + int(y2))))
        pins[name] = {"direction": direction, "rects": shapes}
    return die, pins


def read_stripes(path):
    stripes, spacing = [], None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["spacing"]:
                spacing = round(float(words[1]) * 1000)
            elif words[:1] == ["stripe"]:
                stripes.append((round(float(words[1]) * 1000), round(float(words[2]) * 1000)))
    if spacing is None or not stripes:
        raise CheckError(f"{path}: no spacing or no stripes")
    return stripes, spacing


def check_lef(args):
    lef = read_lef(args.lef)
    die, pins = read_def_pins(args.def_file)
    stripes, spacing = read_stripes(args.stripes)
    misses = []

    size = (round(lef["size"][0] * 1000), round(lef["size"][1] * 1000))
    if die[:2] != (0, 0) or size != (die[2], die[3]):
        misses.append(f"size {size} against the die {die}")

    # Pins on their layers and places
    for name, pin in pins.items():
        other = lef["pins"].get(name)
        if other is None:
            misses.append(f"pin {name} is missing")
        elif other["direction"] != pin["direction"]:
            misses.append(f"pin {name} is {other['direction']}, {pin['direction']} in the DEF")
        elif other["rects"] != pin["rects"]:
            misses.append(f"pin {name}: {len(other['rects'] ^ pin['rects'])} shapes differ from the DEF")
    for name in set(lef["pins"]) - set(pins):
        misses.append(f"pin {name} is not in the DEF")
    for supply in ("VDD", "VSS"):
        layers = {layer for layer, _ in lef["pins"].get(supply, {"rects": set()})["rects"]}
        if layers != {"M8", "M9"}:
            misses.append(f"{supply} has shapes on {sorted(layers)}, M8 and M9 expected")

    # Obstructions: routing layers covered, the reserved M7 tracks open
    full = (0, 0, die[2], die[3])
    for layer in ("M1", "M2", "M3", "M4", "M5", "M6"):
        if lef["obs"].get(layer) != [full]:
            misses.append(f"{layer} is not obstructed over the whole die")
    for layer in ("M8", "M9"):
        if lef["obs"].get(layer):
            misses.append(f"{layer} carries obstructions over the supply pins")
    opened = [(x1 - spacing, x2 + spacing) for x1, x2 in stripes]
    covered = []
    for x1, y1, x2, y2 in lef["obs"].get("M7", []):
        for low, high in opened:
            if x1 < high and x2 > low:
                misses.append(f"M7 obstruction {x1 / 1000:g} to {x2 / 1000:g} um covers the reserved "
                              f"stripe {(low + spacing) / 1000:g} to {(high - spacing) / 1000:g} um")
        if (y1, y2) == (0, die[3]):
            covered.append((x1, x2))
    expected = []
    left = 0
    for low, high in sorted(opened):
        expected.append((left, low))
        left = high
    expected.append((left, die[2]))
    if sorted(covered) != [gap for gap in expected if gap[1] > gap[0]]:
        misses.append("M7 obstructions do not cover the die outside the reserved stripes")

    print(f"handoff check, LEF {args.lef}: {len(pins)} pins against {args.def_file}, "
          f"{len(stripes)} reserved M7 stripes kept open with {spacing} nm spacing")
    for line in misses[:50]:
        print(f"MISS  {line}")
    print(f"handoff LEF: {'FAIL' if misses else 'PASS'}, {len(misses)} misses")
    return 1 if misses else 0


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="hand-off views held to the routed block")
    commands = parser.add_subparsers(dest="command", required=True)

    liberty = commands.add_parser("liberty", help="port arcs of a Liberty view against the block's own timing")
    liberty.add_argument("--lib", required=True)
    liberty.add_argument("--ports", required=True, help="port reports of handoff_ports.tcl")
    liberty.add_argument("--sdc", required=True, help="the SDC that both were timed with")
    liberty.add_argument("--corner", required=True)
    liberty.add_argument("--macros", nargs="*", default=[], help="SRAM cell names")
    liberty.add_argument("--tolerance", type=float, default=3.0, help="ps")
    liberty.add_argument("--notes", help="file for the arcs through SRAMs")

    lef = commands.add_parser("lef", help="LEF abstract against the routed DEF")
    lef.add_argument("--lef", required=True)
    lef.add_argument("--def", dest="def_file", required=True)
    lef.add_argument("--stripes", required=True, help="reserved M7 stripes of handoff_layout.tcl")

    args = parser.parse_args()
    try:
        return check_liberty(args) if args.command == "liberty" else check_lef(args)
    except (CheckError, OSError, KeyError, ValueError, IndexError) as error:
        print(f"handoff {args.command}: FAIL, {type(error).__name__}: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
