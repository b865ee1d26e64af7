#!/usr/bin/env python3
# ============================================================================
# handoff_sdc.py -- self-contained hand-off SDC of one mode and corner
# ============================================================================

import argparse
import json
import re
import sys
import textwrap
from collections import defaultdict
from pathlib import Path


class WriteError(Exception):
    pass


RULE = "# " + "-" * 76
BANNER = "# " + "=" * 76

DELAY = re.compile(
    r"^set_(input|output)_delay (-?[0-9.]+) -clock \[get_clocks \{(\S+)\}\]"
    r"(?: -(min|max))?(?: -add_delay)?"
    r"(?: -reference_pin \[get_pins \{([^}]+)\}\])?"
    r" \[get_ports \{([^}]+)\}\]$")

# A line that reaches outside the file
OUTSIDE = re.compile(r"^\s*(source|proc|package)\b|at_mean_arrival|mean_clock_arrival|txs_port_budget|(^|[\s{\"])/\w", re.M)


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def read_effective(path):
    """Every port delay as the timer held it: {(direction, port): {side: (value, clock, reference)}}."""
    delays = defaultdict(dict)
    text = Path(path).read_text().replace("\\\n", " ")
    for number, line in enumerate(text.splitlines(), 1):
        if not re.match(r"^set_(input|output)_delay\b", line):
            continue
        match = DELAY.match(line)
        if not match:
            raise WriteError(f"{path}:{number}: port delay not read: {line}")
        direction, value, clock, side, reference, port = match.groups()
        for one in (side,) if side else ("min", "max"):
            key = (direction, port)
            if one in delays[key]:
                raise WriteError(f"{path}:{number}: {port} has a second {one} delay")
            delays[key][one] = (float(value), clock, reference)
    if not delays:
        raise WriteError(f"{path}: no port delays")
    return delays


def read_timing(path):
    corner, spef, ports, means, references, outputs, tree = None, None, {}, {}, {}, {}, {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            try:
                record = json.loads(line)
            except json.JSONDecodeError as error:
                raise WriteError(f"{path}:{number}: not read ({error})")
            if "corner" in record:
                corner, spef = record["corner"], record["spef"]
            elif "ports" in record:
                ports[record["direction"]] = record["ports"]
            elif "mean" in record:
                means[record["clock"]] = record["mean"]
            elif "reference" in record:
                references[record["reference"]] = record
            elif "start" in record:
                checks = record["report"].get("checks") or []
                tree[record["start"]] = [point["pin"] for point in checks[0]["source_clock_path"]] if checks else []
            elif "report" in record:
                outputs[(record["port"], record["side"])] = record["report"].get("checks", [])
            else:
                raise WriteError(f"{path}:{number}: record not known")
    if corner is None or set(ports) != {"input", "output"} or not means:
        raise WriteError(f"{path}: corner, ports or clock means missing")
    for reference, record in references.items():
        record["tree"] = tree.get(reference, [])
    return corner, spef, ports, means, references, outputs


def template_sections(path):
    """The sign-off SDC as its banner and (title, lines) sections."""
    lines = Path(path).read_text().splitlines()
    if len(lines) < 3 or lines[0] != BANNER or lines[2] != BANNER:
        raise WriteError(f"{path}: no ruled banner")
    sections, title, body = [], None, []
    position = 3
    while position < len(lines):
        if lines[position] == RULE and position + 2 < len(lines) and lines[position + 2] == RULE:
            sections.append((title, body))
            title, body = lines[position + 1][2:].strip(), []
            position += 3
            continue
        body.append(lines[position])
        position += 1
    sections.append((title, body))
    return lines[1], sections


# ----------------------------------------------------------------------------
# Output credit
# ----------------------------------------------------------------------------

def output_credit(checks, reference, port, side):
    """Clock pessimism credit of the output's path, and the last pin that its
    register's clock path shares with the reference register's."""
    timed = [check for check in checks if check["type"] == "output_delay"]
    if not timed:
        return None
    if len(timed) > 1:
        raise WriteError(f"{port}: {len(timed)} output paths on the {side} side, one expected")
    path = timed[0]
    if "crpr" not in path:
        raise WriteError(f"{port}: the {side} path report holds no clock pessimism figure")
    credit = path["crpr"] * 1e12
    if reference is None:
        return credit, None
    source = [point["pin"] for point in path.get("source_clock_path", [])]
    shared = None
    for launch, capture in zip(source, reference["tree"]):
        if launch != capture:
            break
        shared = launch
    if abs(credit) > 1e-3 and shared is None:
        raise WriteError(f"{port}: a credit of {credit:.3f} ps without a clock path shared with {reference['reference']}")
    return credit, shared


# ----------------------------------------------------------------------------
# Port lists
# ----------------------------------------------------------------------------

def bus_of(name):
    match = re.match(r"^(.*)\[\d+\]$", name)
    return match.group(1) if match else None


def port_list(names, every_port):
    """Whole buses as NAME[*], other ports by name."""
    buses = defaultdict(set)
    for name in every_port:
        if bus_of(name):
            buses[bus_of(name)].add(name)
    chosen, items = set(names), []
    for name in sorted(chosen, key=port_order):
        bus = bus_of(name)
        if bus and buses[bus] <= chosen:
            item = f"{bus}[*]"
        else:
            item = name
        if item not in items:
            items.append(item)
    return items


def port_order(name):
    match = re.match(r"^(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


def get_ports(items, head):
    """A get_ports call, wrapped at 100 columns."""
    lines, line = [], head + "[get_ports {"
    for number, item in enumerate(items):
        piece = item if number == 0 else " " + item
        if len(line) + len(piece) > 96:
            lines.append(line + " \\")
            line = "    " + item
        else:
            line += piece
    lines.append(line + "}]")
    return lines


def prefixes(names):
    """The port groups of a line by name prefix, for its label. A prefix
    that stands for one plain port is given as that port."""
    found = defaultdict(set)
    for name in names:
        prefix = name.split("_")[0] + "_" if "_" in name else name
        found[prefix].add(bus_of(name) or name)
    labels = []
    for prefix, members in sorted(found.items()):
        single = next(iter(members))
        labels.append(single if len(members) == 1 and single in names else prefix)
    if len(labels) == 1:
        return labels[0]
    return ", ".join(labels[:-1]) + " and " + labels[-1]


def comment(text):
    return ["# " + line for line in textwrap.wrap(text, 76)]


def ps(value):
    text = f"{value:.2f}"
    return "0.00" if text == "-0.00" else text


# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

def budget_section(corner, spef, ports, means, references, outputs, delays):
    groups = defaultdict(list)
    unmeasured = []
    clocks = {}
    for (direction, port), sides in delays.items():
        clock = {sides[side][1] for side in sides}
        if len(clock) != 1:
            raise WriteError(f"{port}: delays on more than one clock")
        clock = clock.pop()
        budgets, plain, shared = {}, {}, None
        for side in ("max", "min"):
            if side not in sides:
                continue
            budget, _, reference = sides[side]
            if clocks.setdefault(clock, reference) != reference:
                raise WriteError(f"{clock}: ports on more than one reference register")
            arrival = 0.0
            if reference:
                if reference not in references or references[reference]["clock"] != clock:
                    raise WriteError(f"{port}: no {clock} arrival at {reference}")
                late = (direction == "input") == (side == "max")
                arrival = references[reference]["late" if late else "early"]
            budgets[side] = budget
            if direction == "input":
                plain[side] = ps(budget + arrival)
                continue
            found = output_credit(outputs.get((port, side), []), references.get(reference), port, side)
            if found is None:
                if port not in unmeasured:
                    unmeasured.append(port)
                found = (0.0, None)
            credit, pin = found
            plain[side] = ps(budget - arrival - credit)
            if side == "max":
                shared = (ps(credit), pin) if pin else None
        key = (clock, direction, budgets.get("max"), budgets.get("min"), shared,
               plain.get("max"), plain.get("min"))
        groups[key].append(port)

    out = comment(
        "Sign-off counts each port budget from the clock arrival at one register near the mean "
        "arrival of its clock, the reference register below. Here the budgets are plain delays "
        "from the clock edge at the port, and the clocks are propagated through the block's tree. "
        "An input's delay is its budget plus the reference register's late arrival (early for "
        "-min). An output's is its budget less the early arrival (late for -min), less the clock "
        "pessimism credit that timing gives for the part of the tree that the output's register "
        "shares with the reference register.")
    out.append("")
    out.extend(comment(
        f"The numbers hold at {corner} alone, on the routed block with the parasitics of "
        f"{'/'.join(Path(spef).parts[-2:])}. The arrivals include the delay of the driving cell "
        "at the clock port, which the Liberty views leave out."))
    out.append("#")
    order = list(means)
    width = max([len("Reference register")] + [len(reference or "ideal clock") for reference in clocks.values()])
    out.append(f"#   Clock  Mean (ps)  {'Reference register':<{width}}  Early (ps)  Late (ps)")
    for clock in sorted(clocks, key=lambda name: order.index(name) if name in order else len(order)):
        if clock not in means:
            raise WriteError(f"no mean arrival of {clock}")
        reference = clocks[clock]
        early, late = (f"{references[reference][side]:.2f}" for side in ("early", "late")) if reference else ("0", "0")
        out.append(f"#   {clock:<5}  {means[clock]:>9.2f}  {reference or 'ideal clock':<{width}}  {early:>10}  {late:>9}")
    out.append("")
    out.append("set_propagated_clock [all_clocks]")

    every_port = ports["input"] + ports["output"]

    def rank(key):
        clock, direction, budget_max, budget_min, shared, _, _ = key
        return (order.index(clock) if clock in order else len(order), clock, direction != "input",
                budget_max if budget_max is not None else -1, float(shared[0]) if shared else 0.0)

    for key in sorted(groups, key=rank):
        clock, direction, budget_max, budget_min, shared, plain_max, plain_min = key
        names = groups[key]
        budget = budget_max if budget_max is not None else budget_min
        plural = "s" if len(names) > 1 else ""
        label = f"{prefixes(names)} {direction}{plural}, {budget:g} ps budget"
        if shared:
            label += f", {shared[0]} ps credit for the tree shared to {shared[1]}"
        out.append("")
        out.extend(comment(label))
        items = port_list(names, every_port)
        for side, value in (("max", plain_max), ("min", plain_min)):
            if value is not None:
                out.extend(get_ports(items, f"set_{direction}_delay -clock {clock} -{side} {value} "))
    return out, unmeasured


# ----------------------------------------------------------------------------
# File
# ----------------------------------------------------------------------------

def write(args):
    corner, spef, ports, means, references, outputs = read_timing(args.timing)
    delays = read_effective(args.effective)
    banner, sections = template_sections(args.template)
    titles = [title for title, _ in sections]
    if titles.count(args.section) != 1:
        raise WriteError(f"{args.template}: one '{args.section}' section expected, found {titles.count(args.section)}")

    for title, body in sections:
        if title != args.section and OUTSIDE.search("\n".join(body)):
            raise WriteError(f"{args.template}: section '{title}' reaches outside the file")

    name = Path(args.out).name
    description = re.sub(r"^#\s*\S+\s+--\s*", "", banner).replace(" constraints,", f" at {corner},")
    text = [BANNER, f"# {name} -- {description}", BANNER, ""]
    text.extend(comment(
        f"Written by scripts/handoff_sdc.py from {args.template} and the timing of the routed "
        f"block at {corner}. Change those, not this file."))
    text.append("")
    budget, unmeasured = budget_section(corner, spef, ports, means, references, outputs, delays)
    for title, body in sections:
        if title is None:
            if any(line.strip() for line in body):
                raise WriteError(f"{args.template}: text between the banner and the first section")
            continue
        text.extend([RULE, f"# {title}", RULE])
        if title == args.section:
            text.append("")
            text.extend(budget)
            text.append("")
        else:
            text.extend(body)
    while text and not text[-1].strip():
        text.pop()
    result = "\n".join(text) + "\n"
    if OUTSIDE.search(result):
        raise WriteError(f"{args.out}: the file reaches outside itself: {OUTSIDE.search(result).group(0)!r}")
    Path(args.out).write_text(result)

    count = sum(1 for line in result.splitlines() if re.match(r"^set_(input|output)_delay ", line))
    print(f"handoff: {name} written at {corner}, {len(delays)} ports in {count} delay lines")
    if unmeasured:
        print(f"handoff: {name}: {len(unmeasured)} outputs without a path take no credit: "
              f"{' '.join(port_list(unmeasured, ports['input'] + ports['output']))}")


def main():
    parser = argparse.ArgumentParser(description="self-contained hand-off SDC of one mode and corner")
    parser.add_argument("--template", required=True, help="the mode's sign-off SDC")
    parser.add_argument("--effective", required=True, help="the constraints as the timer wrote them")
    parser.add_argument("--timing", required=True, help="arrivals and output paths of handoff_sdc.tcl")
    parser.add_argument("--section", default="Port budgets", help="the section that is rewritten")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        write(args)
    except (WriteError, OSError, KeyError) as error:
        print(f"handoff: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
