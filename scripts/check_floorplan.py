#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py -- placed design held to the floorplan and scan targets
# ============================================================================

import argparse
import fnmatch
import re
import sys
import tomllib
from collections import defaultdict

# Edge of the die for each port prefix
PIN_EDGES = [
    ("pld_*", "west"), ("dma_*", "west"),
    ("pkt_*", "east"),
    ("fb_*", "north"),
    ("wr_*", "south"), ("apb_*", "south"), ("scan_*", "south"),
    ("clk", "south"), ("rst_n", "south"), ("pclk", "south"), ("presetn", "south"),
]

# Macro roles by master and instance name
ROLES = [
    ("path bank", "fakeram_256x64", "*u_seq*g_bank*"),
    ("SGE bank", "fakeram_256x64", "*u_gather*g_bank*"),
    ("staging", "fakeram7_64x256", "*u_stage*u_buf*"),
    ("queue state", "fakeram_256x128", "*u_wr*u_qstate*"),
]
ROLE_COUNTS = {"path bank": (6, 6), "SGE bank": (4, 4), "staging": (4, 4), "queue state": (1, 1)}

SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
DATAPATH_DENSITY = 0.55
DENSITY_BIN = 20.0
PORT_CELL_DISTANCE = 10.0
CLOCK_PORTS = ("clk", "pclk")
ASPECT = 1.5
START_UTILIZATION = (0.465, 0.475)


class Failures:
    def __init__(self):
        self.count = 0

    def check(self, passed, message):
        print(("PASS  " if passed else "FAIL  ") + message)
        if not passed:
            self.count += 1


def read_settings(paths):
    """NAME = value lines of make files, with $(NAME) expanded where known."""
    values = {}
    line_form = re.compile(r"^\s*(?:export\s+)?([A-Z_][A-Z0-9_]*)\s*[:?]?=\s*(.*?)\s*$")
    for path in paths:
        with open(path) as handle:
            for line in handle:
                match = line_form.match(line.split("#")[0])
                if match:
                    values[match.group(1)] = match.group(2)
    for _ in range(5):
        for name, value in values.items():
            values[name] = re.sub(r"\$\(([A-Z_][A-Z0-9_]*)\)", lambda m: values.get(m.group(1), m.group(0)), value)
    return values


def read_def(path, with_nets=True):
    """Die, components, pins, nets, blockages and supply wiring of a DEF."""
    design = {"components": {}, "pins": {}, "nets": defaultdict(list), "blockages": [],
              "tracks": {}, "vias": {}, "supply": [], "units": 1000.0}
    with open(path) as handle:
        text = handle.read()
    design["units"] = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = [int(value) / design["units"] for value in die.groups()]

    for match in re.finditer(r"^TRACKS X (-?\d+) DO (\d+) STEP (\d+) LAYER (\w+)", text, re.M):
        design["tracks"].setdefault(match.group(4), (int(match.group(1)), int(match.group(2)), int(match.group(3))))

    def section(name):
        found = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.M | re.S)
        return found.group(1) if found else ""

    for entry in section("VIAS").split(";"):
        layers = re.search(r"^\s*- (\S+).*?\+ LAYERS (\w+) \w+ (\w+)", entry, re.S)
        if layers:
            design["vias"][layers.group(1)] = (layers.group(2), layers.group(3))
        else:
            name = re.search(r"^\s*- (\S+)", entry)
            if name:
                design["vias"][name.group(1)] = tuple(sorted(set(re.findall(r"RECT (M\d)", entry))))

    component = re.compile(r"- (\S+) (\S+)(?: \+ SOURCE \w+)? \+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)")
    for entry in section("COMPONENTS").split(";"):
        match = component.search(entry)
        if match:
            name, master, _, x, y, orient = match.groups()
            design["components"][name] = {"master": master, "x": int(x) / design["units"],
                                          "y": int(y) / design["units"], "orient": orient}

    for entry in section("PINS").split(";"):
        name = re.search(r"^\s*- (\S+) \+ NET (\S+)", entry)
        placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        if name and placed and "+ SPECIAL" not in entry:
            design["pins"][name.group(1)] = {
                "x": int(placed.group(1)) / design["units"], "y": int(placed.group(2)) / design["units"],
                "layers": set(re.findall(r"\+ LAYER (\w+)", entry))}

    for entry in section("NETS").split(";") if with_nets else []:
        name = re.search(r"^\s*- (\S+)", entry)
        if name:
            for inst, pin in re.findall(r"\( (\S+) (\S+) \)", entry):
                design["nets"][name.group(1)].append((inst, pin))

    for match in re.finditer(r"- LAYER (\w+) RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section("BLOCKAGES")):
        layer = match.group(1)
        box = [int(value) / design["units"] for value in match.groups()[1:]]
        design["blockages"].append((layer, box))

    wire = re.compile(r"(?:ROUTED|NEW) (\w+) (\d+)(?: \+ SHAPE \w+)? \( (-?\d+) (-?\d+)(?: \S+)? \)"
                      r"(?: \( (\S+) (\S+)(?: \S+)? \))?(?: (\w+))?")
    for match in wire.finditer(section("SPECIALNETS")):
        layer, width, x0, y0, x1, y1, via = match.groups()
        design["supply"].append((layer, int(width) / design["units"], int(x0) / design["units"],
                                 int(y0) / design["units"],
                                 None if x1 in (None, "*") else int(x1) / design["units"], via))
    return design


def masters_by_size(lef_paths):
    sizes = {}
    for path in lef_paths:
        with open(path) as handle:
            text = handle.read()
        for name, width, height in re.findall(r"^MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", text, re.M | re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def plain_name(name):
    return name.replace("\\", "")


def box_of(component, sizes):
    width, height = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def pin_side_items(result, design, queue_top, prefix=""):
    """Every signal pin on the edge of its prefix, on M1 to M7."""
    die_x0, die_y0, die_x1, die_y1 = design["die"]
    wrong = []
    for name, pin in design["pins"].items():
        edge = next((side for pattern, side in PIN_EDGES if fnmatch.fnmatch(name, pattern)), None)
        at = {"west": abs(pin["x"] - die_x0) < 0.5, "east": abs(pin["x"] - die_x1) < 0.5,
              "south": abs(pin["y"] - die_y0) < 0.5, "north": abs(pin["y"] - die_y1) < 0.5}
        if edge is None or not at[edge] or (name.startswith("pkt_") and pin["y"] <= queue_top):
            wrong.append("%s (%s)" % (name, edge or "no edge"))
    result.check(not wrong, prefix + "pins: %d signal pins on their edges by prefix" % len(design["pins"])
                 + (", but %d not, such as %s" % (len(wrong), ", ".join(wrong[:3])) if wrong else ""))
    result.check(all(pin["layers"] <= set(SIGNAL_LAYERS) for pin in design["pins"].values()),
                 prefix + "layers: signal pins on M1 to M7 only")


def port_cell_items(result, design, prefix=""):
    """Each signal port's first cell near its pin; the clock ports feed the tree."""
    far = []
    for net, terms in design["nets"].items():
        pins = [pin for inst, pin in terms if inst == "PIN" and pin in design["pins"]]
        cells = [design["components"][inst] for inst, _ in terms
                 if inst != "PIN" and inst in design["components"]]
        for name in pins:
            if name in CLOCK_PORTS or not cells:
                continue
            pin = design["pins"][name]
            distance = min(abs(cell["x"] - pin["x"]) + abs(cell["y"] - pin["y"]) for cell in cells)
            if distance > PORT_CELL_DISTANCE:
                far.append((distance, name))
    far.sort(reverse=True)
    result.check(not far, prefix + "pins: every signal port's first cell within %.0f um of its pin"
                 % PORT_CELL_DISTANCE
                 + (", but %d not, such as %s at %.1f um" % (len(far), far[0][1], far[0][0]) if far else ""))


def pins_by_edge(design):
    """Pin names of each edge in order along it, west to east or south to north."""
    die_x0, die_y0, die_x1, die_y1 = design["die"]
    edges = defaultdict(list)
    for name, pin in design["pins"].items():
        if abs(pin["x"] - die_x0) < 0.5:
            edges["west"].append((pin["y"], name))
        elif abs(pin["x"] - die_x1) < 0.5:
            edges["east"].append((pin["y"], name))
        elif abs(pin["y"] - die_y0) < 0.5:
            edges["south"].append((pin["x"], name))
        elif abs(pin["y"] - die_y1) < 0.5:
            edges["north"].append((pin["x"], name))
        else:
            edges["inside"].append((pin["x"], name))
    return {edge: [name for _, name in sorted(pins)] for edge, pins in edges.items()}


def m7_items(result, design, prefix=""):
    """A third of the M7 tracks under routing blockages, and no supply shape in them."""
    start, count, step = design["tracks"]["M7"]
    stripes = [box for layer, box in design["blockages"] if layer == "M7"]
    tracks = [(start + index * step) / design["units"] for index in range(count)]
    blocked = sum(any(box[0] <= x <= box[2] for box in stripes) for x in tracks)
    result.check(3 * blocked >= len(tracks), prefix + "layers: %d of %d M7 tracks under routing blockages"
                 % (blocked, len(tracks)))
    touching = 0
    for layer, wire_width, x0, y0, x1, via in design["supply"]:
        if via:
            if "M7" not in design["vias"].get(via, ()):
                continue
            span = (x0, x0)
        elif layer == "M7":
            span = (x0 - wire_width / 2, x0 + wire_width / 2)
        else:
            continue
        touching += any(span[0] < box[2] and box[0] < span[1] for box in stripes)
    result.check(touching == 0, prefix + "layers: %d supply shapes or vias on M7 in reserved tracks" % touching)


def read_chains(path):
    """Chain file lines as (chain, position, instance, kind), unscanned flops left out."""
    entries = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields or fields[0].startswith("#") or fields[0] == "-":
                continue
            if len(fields) < 5:
                raise SystemExit("check_floorplan: %s: unreadable line: %s" % (path, line.rstrip()))
            entries.append((int(fields[0]), int(fields[1]), fields[2], " ".join(fields[4:])))
    return entries


def synchronizer_end_item(result, entries, chains, prefix=""):
    last = {}
    for chain, position, _, kind in entries:
        if chain not in last or position > last[chain][0]:
            last[chain] = (position, kind)
    result.check(all(index in last and "synchronizer" not in last[index][1] for index in range(chains)),
                 prefix + "scan: no chain ends on a synchronizer's first stage")


def eco_items(result, args, placed, queue, chains):
    """Pins, M7 reservation and scan chains of an ECO's final DEF and chain file."""
    print("ECO layout %s with chains %s: pins, M7 reservation and scan chains" % (args.eco_def, args.eco_chains))
    print("      outline, utilization, macros, regions and density stay judged on the placed design above,"
          " because placement is frozen and fill and decap cells would count in the density bins")
    eco = read_def(args.eco_def, with_nets=False)

    # Pins: sides by prefix, and each edge in the order of the placed design
    pin_side_items(result, eco, queue[3], "ECO ")
    before, after = pins_by_edge(placed), pins_by_edge(eco)
    differing = []
    for edge in sorted(set(before) | set(after)):
        old, new = before.get(edge, []), after.get(edge, [])
        if old != new:
            index = next((i for i, (a, b) in enumerate(zip(old, new)) if a != b), min(len(old), len(new)))
            differing.append("%s edge at position %d has %s for %s" % (
                edge, index, new[index] if index < len(new) else "nothing", old[index] if index < len(old) else "nothing"))
    result.check(not differing, "ECO pins: %d pins, every edge in the placed design's order" % len(eco["pins"])
                 + (", but the %s" % ", the ".join(differing) if differing else ""))

    m7_items(result, eco, "ECO ")

    # Scan chains from the ECO's own chain file
    entries = read_chains(args.eco_chains)
    by_chain = defaultdict(list)
    for chain, position, inst, kind in entries:
        by_chain[chain].append((position, kind))
    gapless = all(sorted(position for position, _ in stages) == list(range(len(stages))) for stages in by_chain.values())
    result.check(sorted(by_chain) == list(range(chains)) and gapless,
                 "ECO scan: %d chains in the chain file, positions from 0 without a gap" % len(by_chain))
    lengths = [sum(1 for _, kind in by_chain.get(index, []) if kind.startswith("flop")) for index in range(chains)]
    result.check(max(lengths) - min(lengths) <= 1 and sum(lengths) > 0,
                 "ECO scan: %d flops, chains of %d to %d" % (sum(lengths), min(lengths), max(lengths)))
    masters = {plain_name(name): c["master"] for name, c in eco["components"].items()}
    absent = [inst for _, _, inst, kind in entries
              if not masters.get(inst, "").startswith("SDF" if kind.startswith("flop") else "DLL")]
    result.check(not absent, "ECO scan: %d chained flops and lockup latches in the DEF"
                 % (len(entries) - len(absent)) + (", but not %s" % ", ".join(absent[:3]) if absent else ""))
    chained = {inst for _, _, inst, _ in entries}
    unchained = sorted(name for name, master in masters.items() if master.startswith("SDF") and name not in chained)
    result.check(not unchained, "ECO scan: %d scan flops of the DEF on no chain" % len(unchained)
                 + (", such as %s" % ", ".join(unchained[:3]) if unchained else ""))
    synchronizer_end_item(result, entries, chains, "ECO ")


def main():
    parser = argparse.ArgumentParser(description="Check a placed DEF against the floorplan and scan targets.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--config", required=True, help="the flow's config.mk")
    parser.add_argument("--tech", required=True, help="the generated tech.mk")
    parser.add_argument("--chains", help="the chain order written by the flow")
    parser.add_argument("--netlist", required=True, help="the synthesized netlist that the outline was derived from")
    parser.add_argument("--limits", required=True, help="the sign-off limits, which bound the die area")
    parser.add_argument("--eco-def", help="an ECO's final DEF, held to the pin, M7 and chain items")
    parser.add_argument("--eco-chains", help="the chain order that the ECO wrote")
    args = parser.parse_args()
    if bool(args.eco_def) != bool(args.eco_chains):
        parser.error("--eco-def and --eco-chains go together")

    settings = read_settings([args.tech, args.config])
    design = read_def(args.def_path)
    sizes = masters_by_size(settings["TECH_CELL_LEFS"].split() + settings["TECH_MACRO_LEFS"].split())
    result = Failures()
    print("Placed design %s: outline, utilization, macros, regions, density, pins, layers and scan" % args.def_path)
    die_x0, die_y0, die_x1, die_y1 = design["die"]
    halo = float(settings["MACRO_HALO"])
    components = design["components"]

    # Outline: the config's fixed numbers, 3:2, within the die-area limit
    die_config = [float(value) for value in settings["DIE_AREA"].split()]
    core_config = [float(value) for value in settings["CORE_AREA"].split()]
    aspect = (die_y1 - die_y0) / (die_x1 - die_x0)
    core_aspect = (core_config[3] - core_config[1]) / (core_config[2] - core_config[0])
    result.check(abs(aspect - ASPECT) < 0.005 and abs(core_aspect - ASPECT) < 0.005,
                 "outline: height over width %.4f for the die, %.4f for the core, 3:2" % (aspect, core_aspect))
    result.check(all(abs(a - b) < 1e-3 for a, b in zip(design["die"], die_config)),
                 "outline: die %s as the flow fixes it" % " ".join("%.3f" % v for v in design["die"]))
    with open(args.limits, "rb") as handle:
        limits = tomllib.load(handle)
    die_limit = [goal["max"] for goal in limits.get("goal", []) if goal.get("figure") == "die_area_um2"]
    die_area = (die_x1 - die_x0) * (die_y1 - die_y0)
    result.check(len(die_limit) == 1 and die_area <= die_limit[0],
                 "outline: die %.0f um2 within the limit of %s um2" % (die_area, die_limit[0] if die_limit else "none"))

    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+)", open(args.def_path).read(), re.M)
    row_height = 0.27
    core = [min(int(x) for x, _, _, _ in rows) / design["units"], min(int(y) for _, y, _, _ in rows) / design["units"],
            max(int(x) + int(n) * int(s) for x, _, n, s in rows) / design["units"],
            max(int(y) for _, y, _, _ in rows) / design["units"] + row_height]
    cells = {name: c for name, c in components.items() if c["master"] in sizes}
    missing = sorted({c["master"] for c in components.values() if c["master"] not in sizes})
    result.check(not missing, "every component has a LEF size" + (": missing %s" % missing[:3] if missing else ""))
    macros = {name: c for name, c in cells.items() if c["master"] in settings["TECH_MACROS"].split()}
    used = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in cells.values())
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    result.check(all(abs(a - b) < 1e-3 for a, b in zip(core, core_config)),
                 "outline: core %s as the flow fixes it" % " ".join("%.3f" % v for v in core))
    with open(args.netlist) as handle:
        synthesized = re.findall(r"^\s*(\w+)\s+\S+\s*\(", handle.read(), re.M)
    synthesized = [master for master in synthesized if master in sizes]
    start = sum(sizes[master][0] * sizes[master][1] for master in synthesized) / core_area
    result.check(len(synthesized) > 1000 and START_UTILIZATION[0] <= start <= START_UTILIZATION[1],
                 "starting utilization: %.2f%% of the core, by %d synthesized instances" % (100 * start, len(synthesized)))
    print("      placed utilization %.1f%% of a %.1f by %.1f um core" % (100 * used / core_area, core[2] - core[0], core[3] - core[1]))

    # Macros: roles, orientation, place in the die, halos
    boxes = {name: box_of(c, sizes) for name, c in macros.items()}
    roles = {}
    for role, master, pattern in ROLES:
        roles[role] = sorted(name for name, c in macros.items()
                             if c["master"] == master and fnmatch.fnmatch(name.replace("\\", ""), pattern))
        low, high = ROLE_COUNTS[role]
        result.check(low <= len(roles[role]) <= high, "macros: %s, %d" % (role, len(roles[role])))
    unclaimed = set(macros) - set(sum(roles.values(), []))
    result.check(not unclaimed, "macros: each has a role" + (", not %s" % sorted(unclaimed) if unclaimed else ""))
    result.check(all(c["orient"] in ("N", "FN") for c in macros.values()),
                 "macros: orientation R0 or MY (N or FN) only")
    result.check(all(b[0] >= die_x0 and b[1] >= die_y0 and b[2] <= die_x1 and b[3] <= die_y1 for b in boxes.values()),
                 "macros: inside the die")
    result.check(all(abs(round(c[axis] * 1000) - c[axis] * 1000) < 1e-6 for c in macros.values() for axis in ("x", "y")),
                 "macros: on the manufacturing grid")
    names = sorted(boxes)
    clashes = [(a, b) for i, a in enumerate(names) for b in names[i + 1:]
               if overlaps([boxes[a][0] - halo, boxes[a][1] - halo, boxes[a][2] + halo, boxes[a][3] + halo], boxes[b])]
    result.check(not clashes, "macros: no macro inside another's %.2f um halo" % halo
                 + (", but %s" % str(clashes[0]) if clashes else ""))
    intruders = 0
    for name, c in cells.items():
        if name in macros:
            continue
        box = box_of(c, sizes)
        intruders += any(overlaps(box, [b[0] - halo + 1e-3, b[1] - halo + 1e-3, b[2] + halo - 1e-3, b[3] + halo - 1e-3])
                         for b in boxes.values())
    result.check(intruders == 0, "macros: %d cells within the halos" % intruders)

    # Macro regions from the data flow
    width, height = die_x1 - die_x0, die_y1 - die_y0
    centre = lambda b: ((b[0] + b[2]) / 2, (b[1] + b[3]) / 2)
    bank_boxes = [boxes[name] for name in roles["path bank"]]
    result.check(all(b[1] >= die_y0 + 0.5 * height for b in bank_boxes),
                 "regions: path banks in the north band")
    west = [boxes[name] for name in roles["path bank"] if components[name]["orient"] == "FN"]
    east = [boxes[name] for name in roles["path bank"] if components[name]["orient"] == "N"]
    channel = (min((b[0] for b in east), default=0) - max((b[2] for b in west), default=0))
    band_centre = (min(b[0] for b in bank_boxes) + max(b[2] for b in bank_boxes)) / 2 if bank_boxes else 0
    result.check(len(west) == len(east) and len({round(b[0], 3) for b in west}) == 1
                 and len({round(b[0], 3) for b in east}) == 1 and channel >= 14.0 + 2 * halo
                 and die_x0 + width / 3 < band_centre < die_x0 + 2 * width / 3,
                 "regions: path banks in two columns facing a %.1f um cache channel in the middle third of the north edge" % channel)
    sge_boxes = [boxes[name] for name in roles["SGE bank"]]
    result.check(all(b[3] <= die_y0 + 0.25 * height and centre(b)[0] < die_x0 + 0.7 * width for b in sge_boxes)
                 and len({round(b[1], 3) for b in sge_boxes}) == 1,
                 "regions: SGE banks in one row at the south-west")
    stage_boxes = [boxes[name] for name in roles["staging"]]
    result.check(all(die_x0 + 0.25 * width < centre(b)[0] < die_x0 + 0.9 * width
                     and die_y0 + 0.15 * height < centre(b)[1] < die_y0 + 0.75 * height for b in stage_boxes)
                 and len({round(b[0], 3) for b in stage_boxes}) == 2,
                 "regions: staging macros in two columns in the middle-east")
    queue = boxes[roles["queue state"][0]] if roles["queue state"] else (0, 0, 0, 0)
    result.check(queue[2] >= die_x1 - 0.1 * width and queue[1] <= die_y0 + 0.05 * height
                 and components[roles["queue state"][0]]["orient"] == "N" if roles["queue state"] else False,
                 "regions: queue-state macro in the south-east corner, pins facing west")

    # Pins of a macro pair face each other: west one mirrored, east one as drawn
    facing = True
    for role in ("path bank", "SGE bank", "staging"):
        for name in roles[role]:
            box, orient = boxes[name], components[name]["orient"]
            partners = [other for other in roles[role] if other != name
                        and boxes[other][1] < box[3] and box[1] < boxes[other][3]
                        and (boxes[other][0] > box[2] if orient == "FN" else boxes[other][2] < box[0])]
            nearest = min(partners, key=lambda other: abs(centre(boxes[other])[0] - centre(box)[0]), default=None)
            want = "N" if orient == "FN" else "FN"
            facing &= nearest is not None and components[nearest]["orient"] == want
    result.check(facing, "regions: paired macros have their pins facing a shared channel")

    # Local density over the datapath region: west of staging and of the
    # path banks, from the SGE row to the north edge
    region = [core[0], max(b[3] for b in sge_boxes) + halo,
              min(b[0] for b in stage_boxes + bank_boxes) - halo, core[3]]
    bins = defaultdict(float)
    for name, c in cells.items():
        if name in macros:
            continue
        x0, y0, x1, y1 = box_of(c, sizes)
        if region[0] <= x0 < region[2] and region[1] <= y0 < region[3]:
            bins[(int((x0 - region[0]) // DENSITY_BIN), int((y0 - region[1]) // DENSITY_BIN))] += (x1 - x0) * (y1 - y0)
    full = [area / DENSITY_BIN ** 2 for (i, j), area in bins.items()
            if region[0] + (i + 1) * DENSITY_BIN <= region[2] and region[1] + (j + 1) * DENSITY_BIN <= region[3]]
    total = sum(bins.values()) / ((region[2] - region[0]) * (region[3] - region[1]))
    peak = max(full, default=0.0)
    result.check(peak <= DATAPATH_DENSITY + 0.03,
                 "density: datapath region (x %.1f to %.1f, y %.1f to %.1f) %.0f%%, %.0f um bins up to %.0f%%"
                 % (region[0], region[2], region[1], region[3], 100 * total, DENSITY_BIN, 100 * peak))

    # Pin sides and routing layers: signals on M1 to M7, a third of M7 kept free
    pin_side_items(result, design, queue[3])
    port_cell_items(result, design)
    low, high = settings["MIN_ROUTING_LAYER"], settings["MAX_ROUTING_LAYER"]
    result.check(low in SIGNAL_LAYERS and high in SIGNAL_LAYERS and settings["TECH_MAX_ROUTING_LAYER"] == "M7",
                 "layers: signal routing %s to %s" % (low, high))
    m7_items(result, design)

    # Scan chains, traced through the nets
    chains = int(settings["SCAN_CHAINS"])
    pin_net = {}
    for net, terms in design["nets"].items():
        for term in terms:
            pin_net[term] = net
    def through_buffers(net):
        """Nets reached from a net through buffers and inverters, nearest first."""
        order, frontier, seen = [], [net], {net}
        for _ in range(16):
            order += frontier
            following = []
            for current in frontier:
                for inst, pin in design["nets"].get(current, []):
                    master = components.get(inst, {}).get("master", "")
                    out = pin_net.get((inst, "Y"))
                    if pin == "A" and re.match(r"(BUF|HB|INV|CKINV)", master) and out and out not in seen:
                        seen.add(out)
                        following.append(out)
            frontier = following
        return order

    def next_stage(net):
        """The chain's next cell: a scan flop, a lockup latch or the output gate."""
        for current in through_buffers(net):
            for inst, pin in design["nets"][current]:
                master = components.get(inst, {}).get("master", "")
                if (pin == "SI" or (pin == "D" and master.startswith("DLL"))
                        or (pin == "A" and inst.startswith("scan_out_gate"))):
                    return inst, master
        return None, None

    def reaches_output(net):
        return any(("PIN", "scan_out[%d]" % index) in design["nets"][current] for current in through_buffers(net))

    lengths, broken = [], []
    for index in range(chains):
        net = pin_net.get(("PIN", "scan_in[%d]" % index))
        length, seen, reached = 0, set(), False
        while net and net not in seen:
            seen.add(net)
            inst, master = next_stage(net)
            if inst is None:
                break
            if master.startswith("SDF"):
                length += 1
                net = pin_net.get((inst, "QN"))
            elif master.startswith("DLL"):
                net = pin_net.get((inst, "Q"))
            else:
                reached = length > 0 and reaches_output(pin_net.get((inst, "Y")))
                break
        if not reached:
            broken.append(index)
        lengths.append(length)
    result.check(not broken, "scan: %d chains from scan_in to scan_out" % chains
                 + (", broken: %s" % broken if broken else ""))
    result.check(max(lengths) - min(lengths) <= 1 and sum(lengths) > 0,
                 "scan: %d flops, chains of %d to %d" % (sum(lengths), min(lengths), max(lengths)))
    unchained = sum(1 for c in components.values() if c["master"].startswith("SDF")) - sum(lengths)
    result.check(unchained == 0, "scan: %d scan flops on no chain" % unchained)
    if args.chains:
        synchronizer_end_item(result, read_chains(args.chains), chains)

    # ECO layout: only what an ECO on the frozen placement can change
    if args.eco_def:
        eco_items(result, args, design, queue, chains)

    print("%d checks failed" % result.count if result.count else "all checks passed")
    return 1 if result.count else 0


if __name__ == "__main__":
    sys.exit(main())
