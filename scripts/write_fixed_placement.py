#!/usr/bin/env python3
# ============================================================================
# write_fixed_placement.py -- pins and macros of a layout, written and checked
# ============================================================================
#
#   write  --def FINAL.def --lef MACRO.lef ... --layout TEXT --out FILE
#          Every top-level pin (each port's shapes, location, orientation,
#          direction and use, as the DEF gives them) and every macro
#          (instance, master, location, orientation) of FINAL.def, in the
#          placement file that flow/scripts/fixed_placement.tcl reads.
#   check  --def PLACED.def --placement FILE
#          The DEF's pins and macros against the file: the same ports with
#          the same layers, shapes, places and order along each edge, and
#          the same macros in the same places. Exit 1 on any difference.
#
# Macros are the components whose master the given LEFs declare CLASS BLOCK.
# Coordinates are DEF database units, as in the DEF.

import argparse
import hashlib
import os
import re
import sys

FORMAT = "picabo-fixed-placement 1"
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


def fail(message):
    raise SystemExit(f"write_fixed_placement: {message}")


# ----------------------------------------------------------------------------
# Reading a DEF
# ----------------------------------------------------------------------------

def block_masters(lefs):
    """Names of the LEF macros of CLASS BLOCK."""
    masters = set()
    for path in lefs:
        name = None
        with open(path) as lines:
            for line in lines:
                fields = line.split()
                if len(fields) >= 2 and fields[0] == "MACRO":
                    name = fields[1]
                elif name and len(fields) >= 2 and fields[0] == "CLASS" and fields[1].startswith("BLOCK"):
                    masters.add(name)
                elif name and fields[:2] == ["END", name]:
                    name = None
    if not masters:
        fail("the LEFs given declare no macro of CLASS BLOCK")
    return masters


def statements(lines, end):
    """The ';'-ended statements of a DEF section, as token lists, up to END."""
    tokens = []
    for line in lines:
        text = line.strip()
        if text == end:
            return
        tokens.extend(text.split())
        if tokens and tokens[-1] == ";":
            yield tokens[:-1]
            tokens = []
        elif tokens and tokens[-1].endswith(";"):
            tokens[-1] = tokens[-1][:-1]
            yield tokens
            tokens = []
    fail(f"the DEF ends before '{end}'")


def parse_pin(tokens):
    """One PINS statement: name, net, direction, use, special, and its ports,
    each with a placement and a list of (layer, xlo, ylo, xhi, yhi)."""
    if tokens[0] != "-":
        fail(f"unreadable pin statement: {' '.join(tokens[:8])}")
    pin = {"name": tokens[1], "direction": "-", "use": "SIGNAL", "special": False, "ports": []}
    port = None
    i = 2
    while i < len(tokens):
        word = tokens[i]
        if word != "+":
            fail(f"pin {pin['name']}: unexpected '{word}'")
        key = tokens[i + 1]
        i += 2
        if key in ("NET", "DIRECTION", "USE"):
            pin[{"NET": "net", "DIRECTION": "direction", "USE": "use"}[key]] = tokens[i]
            i += 1
        elif key == "SPECIAL":
            pin["special"] = True
        elif key == "PORT":
            port = {"shapes": [], "status": None}
            pin["ports"].append(port)
        elif key == "LAYER":
            if port is None:
                port = {"shapes": [], "status": None}
                pin["ports"].append(port)
            layer = tokens[i]
            i += 1
            while tokens[i] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                i += 2
            if tokens[i] != "(" or tokens[i + 3] != ")" or tokens[i + 4] != "(" or tokens[i + 7] != ")":
                fail(f"pin {pin['name']}: unreadable shape on {layer}")
            port["shapes"].append((layer, int(tokens[i + 1]), int(tokens[i + 2]), int(tokens[i + 5]), int(tokens[i + 6])))
            i += 8
        elif key in ("PLACED", "FIXED", "COVER"):
            if port is None:
                port = {"shapes": [], "status": None}
                pin["ports"].append(port)
            if tokens[i] != "(" or tokens[i + 3] != ")" or tokens[i + 4] not in ORIENTS:
                fail(f"pin {pin['name']}: unreadable {key}")
            port["status"] = key
            port["x"] = int(tokens[i + 1])
            port["y"] = int(tokens[i + 2])
            port["orient"] = tokens[i + 4]
            i += 5
        else:
            fail(f"pin {pin['name']}: '+ {key}' is not read by this script")
    for port in pin["ports"]:
        if not port["shapes"] or port["status"] is None:
            fail(f"pin {pin['name']} has a port without a shape or a placement")
    return pin


def parse_component(tokens, masters):
    """One COMPONENTS statement, or None if its master is no macro."""
    if tokens[0] != "-" or len(tokens) < 3:
        fail(f"unreadable component statement: {' '.join(tokens[:8])}")
    if tokens[2] not in masters:
        return None
    macro = {"name": tokens[1], "master": tokens[2], "status": None}
    for i, word in enumerate(tokens):
        if word in ("PLACED", "FIXED", "COVER") and tokens[i - 1] == "+":
            if tokens[i + 1] != "(" or tokens[i + 4] != ")" or tokens[i + 5] not in ORIENTS:
                fail(f"macro {macro['name']}: unreadable {word}")
            macro.update(status=word, x=int(tokens[i + 2]), y=int(tokens[i + 3]), orient=tokens[i + 5])
    if macro["status"] is None:
        fail(f"macro {macro['name']} is not placed in the DEF")
    return macro


def read_def(path, masters=None):
    """Units, die area, pins in the DEF's order and macros of a DEF. With no
    masters, macros are not read."""
    if not os.path.isfile(path):
        fail(f"no DEF at {path}")
    layout = {"units": None, "die": None, "pins": [], "macros": [], "design": None}
    with open(path) as lines:
        for line in lines:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "DESIGN":
                layout["design"] = fields[1]
            elif fields[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                layout["units"] = int(fields[3])
            elif fields[0] == "DIEAREA":
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                if len(numbers) != 4:
                    fail(f"{path}: the die is not a rectangle")
                layout["die"] = tuple(numbers)
            elif fields[0] == "PINS":
                layout["pins"] = [parse_pin(tokens) for tokens in statements(lines, "END PINS")]
            elif fields[0] == "COMPONENTS" and masters is not None:
                for tokens in statements(lines, "END COMPONENTS"):
                    macro = parse_component(tokens, masters)
                    if macro:
                        layout["macros"].append(macro)
            elif fields[0] in ("NETS", "SPECIALNETS") and layout["pins"] and (masters is None or layout["macros"]):
                break
    if layout["units"] is None or layout["die"] is None or not layout["pins"]:
        fail(f"{path} lacks its units, die area or pins")
    if masters is not None and not layout["macros"]:
        fail(f"{path} holds no macro of the masters {' '.join(sorted(masters))}")
    return layout


# ----------------------------------------------------------------------------
# The placement file
# ----------------------------------------------------------------------------

def md5(path):
    digest = hashlib.md5()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def write_file(layout, out, def_path, layout_text):
    """The file as flow/scripts/fixed_placement.tcl reads it: one record a
    line, fields apart by blanks, names as the DEF writes them."""
    signal = [pin for pin in layout["pins"] if not pin["special"]]
    supply = [pin for pin in layout["pins"] if pin["special"]]
    rows = [
        "# GENERATED FILE, do not edit: written by scripts/write_fixed_placement.py (make fixed-placement)",
        f"# Layout: {layout_text}",
        f"# Source DEF: {def_path}",
        f"# Source DEF MD5: {md5(def_path)}",
        "#",
        "# Read by flow/scripts/fixed_placement.tcl, which places every pin and",
        "# macro below FIXED at the floorplan when FIXED_PLACEMENT_FILE names this",
        "# file; 'python3 scripts/write_fixed_placement.py check' compares a",
        "# placed DEF with it. Coordinates are DEF units; a shape is relative to",
        "# its port's location, as in the DEF.",
        "#",
        "#   pin    NAME DIRECTION USE PORT STATUS X Y ORIENT LAYER XLO YLO XHI YHI",
        "#   supply the same, for special pins, which the power grid makes: they are",
        "#          compared, not placed",
        "#   macro  NAME MASTER STATUS X Y ORIENT",
        f"format {FORMAT}",
        f"design {layout['design']}",
        f"units {layout['units']}",
        "die {} {} {} {}".format(*layout["die"]),
        f"count pins {len(signal)} supply {len(supply)} macros {len(layout['macros'])}",
    ]
    for kind, pins in (("pin", signal), ("supply", supply)):
        for pin in pins:
            for index, port in enumerate(pin["ports"]):
                for shape in port["shapes"]:
                    rows.append(" ".join(str(value) for value in (
                        kind, pin["name"], pin["direction"], pin["use"], index,
                        port["status"], port["x"], port["y"], port["orient"], *shape)))
    for macro in layout["macros"]:
        rows.append("macro " + " ".join(str(macro[key]) for key in ("name", "master", "status", "x", "y", "orient")))
    directory = os.path.dirname(out)
    if directory:
        os.makedirs(directory, exist_ok=True)
    with open(out, "w") as handle:
        handle.write("\n".join(rows) + "\n")


def read_file(path):
    """The placement file back: die, pins by name (special or not, with ports
    and shapes) and macros by name."""
    if not os.path.isfile(path):
        fail(f"no placement file at {path}")
    placement = {"pins": {}, "macros": {}, "die": None, "units": None, "format": None}
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            kind = fields[0]
            if kind == "format":
                placement["format"] = " ".join(fields[1:])
            elif kind == "units":
                placement["units"] = int(fields[1])
            elif kind == "die":
                placement["die"] = tuple(int(value) for value in fields[1:5])
            elif kind in ("pin", "supply") and len(fields) == 14:
                name, direction, use, index, status, x, y, orient = fields[1:9]
                pin = placement["pins"].setdefault(name, {
                    "name": name, "direction": direction, "use": use, "special": kind == "supply", "ports": []})
                index = int(index)
                while len(pin["ports"]) <= index:
                    pin["ports"].append({"shapes": [], "status": None})
                port = pin["ports"][index]
                port.update(status=status, x=int(x), y=int(y), orient=orient)
                port["shapes"].append((fields[9], *(int(value) for value in fields[10:14])))
            elif kind == "macro" and len(fields) == 7:
                name, master, status, x, y, orient = fields[1:]
                placement["macros"][name] = {"name": name, "master": master, "status": status,
                                             "x": int(x), "y": int(y), "orient": orient}
            elif kind not in ("design", "count"):
                fail(f"{path}:{number}: unreadable line")
    if placement["format"] != FORMAT:
        fail(f"{path} is not of the format '{FORMAT}'")
    return placement


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def transform(orient, xlo, ylo, xhi, yhi):
    """A shape relative to its location, turned by a DEF orientation."""
    corners = {
        "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
        "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
        "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
        "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
    }[orient]
    (ax, ay), (bx, by) = corners(xlo, ylo), corners(xhi, yhi)
    return min(ax, bx), min(ay, by), max(ax, bx), max(ay, by)


def absolute_shapes(pin):
    """Every shape of a pin as (layer, xlo, ylo, xhi, yhi) on the die, sorted."""
    shapes = []
    for port in pin["ports"]:
        for layer, *box in port["shapes"]:
            xlo, ylo, xhi, yhi = transform(port["orient"], *box)
            shapes.append((layer, xlo + port["x"], ylo + port["y"], xhi + port["x"], yhi + port["y"]))
    return sorted(shapes)


def edge_orders(pins, die):
    """Signal pins by die edge, each edge's pins in order along it (west and
    east from south to north, south and north from west to east)."""
    x0, y0, x1, y1 = die
    edges = {}
    for pin in pins.values():
        if pin["special"]:
            continue
        layer, xlo, ylo, xhi, yhi = absolute_shapes(pin)[0]
        if xlo <= x0:
            edge, along = "west", (ylo + yhi) / 2
        elif xhi >= x1:
            edge, along = "east", (ylo + yhi) / 2
        elif ylo <= y0:
            edge, along = "south", (xlo + xhi) / 2
        elif yhi >= y1:
            edge, along = "north", (xlo + xhi) / 2
        else:
            edge, along = "inside", (xlo + xhi) / 2
        edges.setdefault(edge, []).append((along, pin["name"]))
    return {edge: [name for _, name in sorted(entries)] for edge, entries in edges.items()}


def compare(layout, placement):
    """Differences between a DEF's pins and macros and a placement file."""
    problems = []
    if layout["die"] != placement["die"]:
        problems.append(f"die {layout['die']} against {placement['die']}")
    if layout["units"] != placement["units"]:
        problems.append(f"units {layout['units']} against {placement['units']}")
    pins = {pin["name"]: pin for pin in layout["pins"]}
    for name in sorted(set(placement["pins"]) - set(pins)):
        problems.append(f"pin {name}: in the file, not in the DEF")
    for name in sorted(set(pins) - set(placement["pins"])):
        problems.append(f"pin {name}: in the DEF, not in the file")
    for name in sorted(set(pins) & set(placement["pins"])):
        have, want = pins[name], placement["pins"][name]
        for key in ("direction", "use", "special"):
            if have[key] != want[key]:
                problems.append(f"pin {name}: {key} {have[key]} against {want[key]}")
        if absolute_shapes(have) != absolute_shapes(want):
            problems.append(f"pin {name}: shapes {absolute_shapes(have)[:2]} against {absolute_shapes(want)[:2]}")
    have_edges = edge_orders({n: p for n, p in pins.items() if n in placement["pins"]}, layout["die"])
    want_edges = edge_orders({n: p for n, p in placement["pins"].items() if n in pins}, placement["die"])
    for edge in sorted(set(have_edges) | set(want_edges)):
        if have_edges.get(edge) != want_edges.get(edge):
            problems.append(f"pin order on the {edge} edge differs "
                            f"({len(have_edges.get(edge, []))} pins against {len(want_edges.get(edge, []))})")
    macros = {macro["name"]: macro for macro in layout["macros"]}
    for name in sorted(set(placement["macros"]) - set(macros)):
        problems.append(f"macro {name}: in the file, not in the DEF")
    for name in sorted(set(macros) - set(placement["macros"])):
        problems.append(f"macro {name}: in the DEF, not in the file")
    for name in sorted(set(macros) & set(placement["macros"])):
        have, want = macros[name], placement["macros"][name]
        for key in ("master", "x", "y", "orient"):
            if have[key] != want[key]:
                problems.append(f"macro {name}: {key} {have[key]} against {want[key]}")
    return problems, have_edges


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    write = commands.add_parser("write", help="write the placement file from a final DEF")
    write.add_argument("--def", dest="def_path", required=True)
    write.add_argument("--lef", nargs="+", required=True, help="LEFs of the macros (CLASS BLOCK)")
    write.add_argument("--layout", required=True, help="the layout that the DEF is, for the file's header")
    write.add_argument("--out", required=True)
    check = commands.add_parser("check", help="compare a placed or final DEF with the placement file")
    check.add_argument("--def", dest="def_path", required=True)
    check.add_argument("--placement", required=True)
    args = parser.parse_args()

    if args.command == "write":
        layout = read_def(args.def_path, block_masters(args.lef))
        write_file(layout, args.out, args.def_path, args.layout)
        signal = sum(1 for pin in layout["pins"] if not pin["special"])
        print(f"write_fixed_placement: {args.out}: {signal} pins, "
              f"{len(layout['pins']) - signal} supply pins and {len(layout['macros'])} macros from {args.def_path}")
        return 0

    placement = read_file(args.placement)
    masters = {macro["master"] for macro in placement["macros"].values()}
    layout = read_def(args.def_path, masters)
    problems, edges = compare(layout, placement)
    supply = sum(1 for pin in placement["pins"].values() if pin["special"])
    print(f"{args.def_path} against {args.placement}:")
    print(f"  pins {len(placement['pins']) - supply}, supply pins {supply}, macros {len(placement['macros'])}; "
          + ", ".join(f"{edge} {len(names)}" for edge, names in sorted(edges.items())))
    for problem in problems[:50]:
        print(f"FAIL  {problem}")
    if len(problems) > 50:
        print(f"FAIL  ... and {len(problems) - 50} more")
    if problems:
        print(f"fixed placement: {len(problems)} differences")
        return 1
    print("PASS  every pin (layer, shape, place, direction, edge order) and every macro (master, place, orientation) equal")
    return 0


if __name__ == "__main__":
    sys.exit(main())
