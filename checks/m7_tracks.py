#!/usr/bin/env python3
# ============================================================================
# m7_tracks.py -- M7 tracks over the block left free for the chip
# ============================================================================

import argparse
import bisect
import math
import re
import sys
from collections import defaultdict

ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
QUOTED = re.compile(r'"[^"]*"|\S+')


class DefError(Exception):
    pass


def tokens_of(path):
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if "#" in line:
                line = line.split("#", 1)[0]
            if line.count('"') % 2:
                raise DefError(f"{path}:{number}: a string over several lines is not read")
            for token in (QUOTED.findall(line) if '"' in line else line.split()):
                yield token, number


def statements(path):
    """Statements up to each semicolon, with the line each starts on."""
    current = []
    start = 0
    for token, number in tokens_of(path):
        if not current:
            start = number
        if token == ";":
            yield current, start
            current = []
        else:
            current.append(token)
    if current[-2:] == ["END", "DESIGN"]:
        yield current, start
    elif current:
        raise DefError(f"{path}:{start}: statement without its semicolon")


# ----------------------------------------------------------------------------
# LEF: layers, vias and macros
# ----------------------------------------------------------------------------

LEF_TOKEN = re.compile(r'"[^"]*"|#[^\n]*|;|[^\s;]+')


class Lef:
    def __init__(self):
        self.layers = {}
        self.vias = {}
        self.macro_layers = defaultdict(set)
        self.macro_size = {}


def lef_statements(tokens, index, name, path):
    """Statements of a block up to END name; returns them and the index after."""
    found = []
    current = []
    while index < len(tokens):
        token = tokens[index]
        if not current and token == "END" and index + 1 < len(tokens) and tokens[index + 1] == name:
            return found, index + 2
        index += 1
        if token == ";":
            found.append(current)
            current = []
        else:
            current.append(token)
    raise DefError(f"{path}: no END {name}")


def read_lef(path, lef):
    with open(path) as handle:
        tokens = [t for t in LEF_TOKEN.findall(handle.read()) if not t.startswith("#")]
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "END" and tokens[index + 1:index + 2] == ["LIBRARY"]:
            return
        if token in ("LAYER", "VIA", "MACRO"):
            name = tokens[index + 1]
            header_end = index + 2
            while tokens[header_end].upper() in ("DEFAULT", "GENERATED"):
                header_end += 1
            if token == "MACRO":
                read_macro(lef, name, tokens, header_end, path)
                index = tokens_end(tokens, header_end, name, path)
                continue
            body, index = lef_statements(tokens, header_end, name, path)
            if token == "LAYER":
                lef.layers[name] = read_layer(body, path)
            else:
                lef.vias[name] = read_via(body, name, path)
        elif token in ("VIARULE", "SITE", "NONDEFAULTRULE"):
            index = tokens_end(tokens, index + 2, tokens[index + 1], path)
        elif token in ("UNITS", "PROPERTYDEFINITIONS", "SPACING", "BEGINEXT"):
            index = tokens_end(tokens, index + 1, token if token != "BEGINEXT" else "ENDEXT", path)
        else:
            while index < len(tokens) and tokens[index] != ";":
                index += 1
            index += 1


def tokens_end(tokens, index, name, path):
    while index + 1 < len(tokens):
        if tokens[index] == "END" and tokens[index + 1] == name:
            return index + 2
        index += 1
    raise DefError(f"{path}: no END {name}")


def read_layer(body, path):
    layer = {"direction": None, "width": None, "spacing": [], "table": []}
    for statement in body:
        if not statement:
            continue
        head = statement[0]
        if head == "DIRECTION":
            layer["direction"] = statement[1]
        elif head == "WIDTH" and len(statement) == 2:
            layer["width"] = float(statement[1])
        elif head == "SPACING" and len(statement) >= 2:
            layer["spacing"].append(float(statement[1]))
        elif head == "SPACINGTABLE":
            # Rows of WIDTH w s1 s2 ..., one spacing for each parallel run
            # length; a track runs the whole block, so the largest binds
            if "WIDTH" not in statement:
                raise DefError(f"{path}: SPACINGTABLE without WIDTH rows is not read")
            index = statement.index("WIDTH")
            while index < len(statement):
                width = float(statement[index + 1])
                index += 2
                row = []
                while index < len(statement) and statement[index] != "WIDTH":
                    row.append(float(statement[index]))
                    index += 1
                layer["table"].append((width, max(row)))
    return layer


def read_via(body, name, path):
    shapes = []
    for statement in body:
        if not statement:
            continue
        head = statement[0]
        if head == "LAYER":
            shapes.append((statement[1], []))
        elif head in ("RECT", "POLYGON"):
            values = [float(t) for t in statement[1:] if t not in ("(", ")", "MASK")]
            if head == "RECT":
                values = values[-4:]
            if not shapes or len(values) < 4:
                raise DefError(f"{path}: via {name}: {head} not read")
            xs, ys = values[0::2], values[1::2]
            shapes[-1][1].append((min(xs), min(ys), max(xs), max(ys)))
        elif head == "VIARULE":
            raise DefError(f"{path}: via {name} is generated from a rule, which is not read")
    return shapes


def read_macro(lef, name, tokens, index, path):
    """Size of a macro and the layers that its pins and obstructions use."""
    end = tokens_end(tokens, index, name, path)
    previous = ";"
    for position in range(index, end):
        token = tokens[position]
        if previous in (";", "PORT", "OBS") and token == "LAYER":
            lef.macro_layers[name].add(tokens[position + 1])
        elif previous == ";" and token == "SIZE":
            lef.macro_size[name] = (float(tokens[position + 1]), float(tokens[position + 3]))
        previous = token


# ----------------------------------------------------------------------------
# DEF: shapes on one layer
# ----------------------------------------------------------------------------

def rotate(orient, x, y):
    return {"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
            "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x)}[orient]


def moved(rect, orient, x, y):
    x1, y1 = rotate(orient, rect[0], rect[1])
    x2, y2 = rotate(orient, rect[2], rect[3])
    return (min(x1, x2) + x, min(y1, y2) + y, max(x1, x2) + x, max(y1, y2) + y)


def number(token, previous):
    return previous if token == "*" else int(round(float(token)))


class Design:
    def __init__(self, layer):
        self.layer = layer
        self.dbu = None
        self.die = None
        self.tracks = []
        self.vias = {}
        self.shapes = []
        self.reserved = []
        self.counts = defaultdict(int)
        self.ndr_width = {}


def via_shapes(design, lef, name, path, line):
    """Rectangles of a via on the layer, in database units about its origin."""
    if name in design.vias:
        return design.vias[name]
    if name in lef.vias:
        shapes = []
        for layer, rects in lef.vias[name]:
            if layer == design.layer:
                shapes.extend(tuple(int(round(v * design.dbu)) for v in rect) for rect in rects)
        return shapes
    raise DefError(f"{path}:{line}: via {name} is defined nowhere")


def read_def_via(design, tokens, path, line):
    name = tokens[1]
    options = {}
    rects = []
    index = 2
    while index < len(tokens):
        if tokens[index] != "+":
            raise DefError(f"{path}:{line}: via {name}: {tokens[index]} not read")
        key = tokens[index + 1]
        index += 2
        if key in ("RECT", "POLYGON"):
            layer = tokens[index]
            index += 1
            if index < len(tokens) and tokens[index] == "+" and tokens[index + 1] == "MASK":
                index += 3
            values = []
            while index < len(tokens) and tokens[index] != "+":
                if tokens[index] not in ("(", ")"):
                    values.append(int(tokens[index]))
                index += 1
            if layer == design.layer:
                xs, ys = values[0::2], values[1::2]
                rects.append((min(xs), min(ys), max(xs), max(ys)))
        else:
            values = []
            while index < len(tokens) and tokens[index] != "+":
                values.append(tokens[index])
                index += 1
            options[key] = values

    if "VIARULE" in options:
        bottom, _cut, top = options["LAYERS"]
        cut_x, cut_y = (int(v) for v in options["CUTSIZE"])
        space_x, space_y = (int(v) for v in options["CUTSPACING"])
        bottom_x, bottom_y, top_x, top_y = (int(v) for v in options["ENCLOSURE"])
        rows, columns = (int(v) for v in options.get("ROWCOL", ["1", "1"]))
        origin_x, origin_y = (int(v) for v in options.get("ORIGIN", ["0", "0"]))
        offset = [int(v) for v in options.get("OFFSET", ["0", "0", "0", "0"])]
        half_x = (columns * cut_x + (columns - 1) * space_x) / 2
        half_y = (rows * cut_y + (rows - 1) * space_y) / 2
        for layer, enclose_x, enclose_y, shift_x, shift_y in (
                (bottom, bottom_x, bottom_y, offset[0], offset[1]),
                (top, top_x, top_y, offset[2], offset[3])):
            if layer == design.layer:
                centre_x = origin_x + shift_x
                centre_y = origin_y + shift_y
                rects.append((math.floor(centre_x - half_x - enclose_x), math.floor(centre_y - half_y - enclose_y),
                              math.ceil(centre_x + half_x + enclose_x), math.ceil(centre_y + half_y + enclose_y)))
    design.vias[name] = rects


def add_shape(design, rect, source):
    design.shapes.append(rect)
    design.counts[source] += 1


def segment_rect(p1, p2, width, ext1, ext2):
    (x1, y1), (x2, y2) = p1, p2
    half = width / 2
    if x1 == x2:
        low, high = (y1, y2) if y1 <= y2 else (y2, y1)
        first, last = (ext1, ext2) if y1 <= y2 else (ext2, ext1)
        return (x1 - half, low - first, x1 + half, high + last)
    if y1 == y2:
        low, high = (x1, x2) if x1 <= x2 else (x2, x1)
        first, last = (ext1, ext2) if x1 <= x2 else (ext2, ext1)
        return (low - first, y1 - half, high + last, y1 + half)
    return None


def read_wiring(design, lef, tokens, index, special, width_of, source, path, line):
    """One wiring block from its layer name on; returns the index after it."""
    while True:
        layer = tokens[index]
        index += 1
        if special:
            width = int(tokens[index])
            index += 1
            while tokens[index] == "+" and tokens[index + 1] in ("SHAPE", "STYLE", "MASK"):
                index += 3
        else:
            width = width_of(layer)
            while tokens[index] in ("TAPER", "TAPERRULE", "STYLE", "MASK"):
                if tokens[index] == "TAPER":
                    width = lef.layers[layer]["width"] * design.dbu if layer in lef.layers else 0
                    index += 1
                else:
                    index += 2

        point = None
        extension = None
        while index < len(tokens) and tokens[index] not in ("+", "NEW"):
            token = tokens[index]
            if token == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                x = number(values[0], point[0] if point else None)
                y = number(values[1], point[1] if point else None)
                if x is None or y is None:
                    raise DefError(f"{path}:{line}: '*' with no point before it")
                ext = int(values[2]) if len(values) > 2 else None
                # Wire ends reach half a width past their points, as regular
                # wiring does by default, which is on the safe side for
                # special wiring
                if point is not None and layer == design.layer:
                    default = width / 2
                    rect = segment_rect(point, (x, y), width,
                                        default if extension is None else extension,
                                        default if ext is None else ext)
                    if rect is None:
                        raise DefError(f"{path}:{line}: diagonal wire not read")
                    add_shape(design, rect, source)
                point = (x, y)
                extension = ext
                index = close + 1
            elif token == "MASK":
                index += 2
            elif token == "VIRTUAL":
                close = tokens.index(")", index)
                values = tokens[index + 2:close]
                point = (number(values[0], point[0]), number(values[1], point[1]))
                extension = None
                index = close + 1
            elif token == "RECT":
                values = [int(v) for v in tokens[index + 2:index + 6]]
                if tokens[index + 1] != "(" or tokens[index + 6] != ")":
                    raise DefError(f"{path}:{line}: RECT in wiring not read")
                if layer == design.layer:
                    add_shape(design, (point[0] + values[0], point[1] + values[1],
                                       point[0] + values[2], point[1] + values[3]), source)
                index += 7
            else:
                if point is None:
                    raise DefError(f"{path}:{line}: via {token} before any point")
                index += 1
                orient = "N"
                if index < len(tokens) and tokens[index] in ORIENTS:
                    orient = tokens[index]
                    index += 1
                columns, rows, step_x, step_y = 1, 1, 0, 0
                if index < len(tokens) and tokens[index] == "DO":
                    columns, rows = int(tokens[index + 1]), int(tokens[index + 3])
                    step_x, step_y = int(tokens[index + 5]), int(tokens[index + 6])
                    index += 7
                shapes = via_shapes(design, lef, token, path, line)
                for column in range(columns):
                    for row in range(rows):
                        for rect in shapes:
                            add_shape(design, moved(rect, orient, point[0] + column * step_x,
                                                    point[1] + row * step_y), source + " via")
        if index < len(tokens) and tokens[index] == "NEW":
            index += 1
            continue
        return index


def read_net(design, lef, tokens, special, path, line):
    source = "special wire" if special else "signal wire"
    rule = None
    if not special and "NONDEFAULTRULE" in tokens:
        rule = tokens[tokens.index("NONDEFAULTRULE") + 1]

    def width_of(layer):
        if rule is not None and (rule, layer) in design.ndr_width:
            return design.ndr_width[(rule, layer)]
        if layer not in lef.layers or lef.layers[layer]["width"] is None:
            raise DefError(f"{path}:{line}: no width for layer {layer}")
        return lef.layers[layer]["width"] * design.dbu

    index = 0
    while index < len(tokens):
        if tokens[index] != "+":
            index += 1
            continue
        key = tokens[index + 1]
        if key in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            index = read_wiring(design, lef, tokens, index + 2, special, width_of, source, path, line)
        elif key == "SHIELD" and special:
            index = read_wiring(design, lef, tokens, index + 3, special, width_of, source, path, line)
        elif key == "RECT" and special:
            layer = tokens[index + 2]
            index += 3
            if tokens[index] == "+" and tokens[index + 1] == "MASK":
                index += 3
            values = [int(v) for v in tokens[index:index + 8] if v not in ("(", ")")]
            if layer == design.layer:
                add_shape(design, (min(values[0], values[2]), min(values[1], values[3]),
                                   max(values[0], values[2]), max(values[1], values[3])), source)
            index += 8
        elif key == "POLYGON" and special:
            layer = tokens[index + 2]
            index += 3
            values = []
            while index < len(tokens) and tokens[index] != "+":
                if tokens[index] not in ("(", ")", "MASK"):
                    values.append(int(tokens[index]))
                index += 1
            if layer == design.layer:
                xs, ys = values[0::2], values[1::2]
                add_shape(design, (min(xs), min(ys), max(xs), max(ys)), source)
        elif key == "VIA" and special:
            name = tokens[index + 2]
            index += 3
            orient = "N"
            if tokens[index] in ORIENTS:
                orient = tokens[index]
                index += 1
            while index < len(tokens) and tokens[index] == "(":
                x, y = int(tokens[index + 1]), int(tokens[index + 2])
                for rect in via_shapes(design, lef, name, path, line):
                    add_shape(design, moved(rect, orient, x, y), source + " via")
                index += 4
        else:
            index += 2


def read_pin(design, lef, tokens, path, line):
    pending = []

    def place(x, y, orient):
        for rect in pending:
            add_shape(design, moved(rect, orient, x, y), "pin")
        pending.clear()

    index = 0
    while index < len(tokens):
        if tokens[index] != "+":
            index += 1
            continue
        key = tokens[index + 1]
        if key == "LAYER":
            layer = tokens[index + 2]
            index += 3
            while tokens[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            values = [int(v) for v in tokens[index:index + 8] if v not in ("(", ")")]
            if layer == design.layer:
                pending.append((min(values[0], values[2]), min(values[1], values[3]),
                                max(values[0], values[2]), max(values[1], values[3])))
            index += 8
        elif key == "POLYGON":
            layer = tokens[index + 2]
            index += 3
            values = []
            while index < len(tokens) and tokens[index] != "+":
                if tokens[index] not in ("(", ")", "MASK", "SPACING", "DESIGNRULEWIDTH"):
                    values.append(int(tokens[index]))
                index += 1
            if layer == design.layer:
                xs, ys = values[0::2], values[1::2]
                pending.append((min(xs), min(ys), max(xs), max(ys)))
        elif key == "VIA":
            name = tokens[index + 2]
            index += 3
            if tokens[index] == "MASK":
                index += 2
            x, y = int(tokens[index + 1]), int(tokens[index + 2])
            for rect in via_shapes(design, lef, name, path, line):
                pending.append(moved(rect, "N", x, y))
            index += 4
        elif key in ("PLACED", "FIXED", "COVER"):
            x, y, orient = int(tokens[index + 3]), int(tokens[index + 4]), tokens[index + 6]
            place(x, y, orient)
            index += 7
        else:
            index += 2
    if pending:
        raise DefError(f"{path}:{line}: pin {tokens[1]} has shapes on {design.layer} but no placement")


def read_component(design, lef, tokens, path, line):
    master = tokens[2]
    if design.layer not in lef.macro_layers.get(master, ()):
        return
    if "PLACED" not in tokens and "FIXED" not in tokens and "COVER" not in tokens:
        raise DefError(f"{path}:{line}: {tokens[1]} has {design.layer} shapes and no placement")
    key = next(k for k in ("PLACED", "FIXED", "COVER") if k in tokens)
    index = tokens.index(key)
    x, y, orient = int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5]
    width, height = (int(round(v * design.dbu)) for v in lef.macro_size[master])
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    # The whole outline stands in for the macro's own shapes on the layer
    add_shape(design, (x, y, x + width, y + height), "macro")


def read_blockage(design, tokens, path, line):
    if tokens[1] != "LAYER" or tokens[2] != design.layer:
        return
    own = any(key in tokens for key in ("COMPONENT", "SLOTS", "FILLS", "PUSHDOWN"))
    index = 3
    rects = []
    while index < len(tokens):
        if tokens[index] == "RECT":
            values = [int(v) for v in tokens[index + 1:index + 9] if v not in ("(", ")")]
            rects.append((min(values[0], values[2]), min(values[1], values[3]),
                          max(values[0], values[2]), max(values[1], values[3])))
            index += 9
        elif tokens[index] == "POLYGON":
            index += 1
            values = []
            while index < len(tokens) and tokens[index] not in ("RECT", "POLYGON"):
                if tokens[index] not in ("(", ")"):
                    values.append(int(tokens[index]))
                index += 1
            xs, ys = values[0::2], values[1::2]
            rects.append((min(xs), min(ys), max(xs), max(ys)))
        else:
            index += 1
    for rect in rects:
        if own:
            add_shape(design, rect, "blockage of the block")
        else:
            design.reserved.append(rect)


def read_fill(design, lef, tokens, path, line):
    if tokens[1] == "LAYER" and tokens[2] == design.layer:
        values = [int(v) for v in tokens if v.lstrip("-").isdigit()]
        for index in range(0, len(values) - 3, 4):
            x1, y1, x2, y2 = values[index:index + 4]
            add_shape(design, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)), "fill")
    elif tokens[1] == "VIA":
        name = tokens[2]
        values = [int(v) for v in tokens[3:] if v.lstrip("-").isdigit()]
        for index in range(0, len(values) - 1, 2):
            for rect in via_shapes(design, lef, name, path, line):
                add_shape(design, moved(rect, "N", values[index], values[index + 1]), "fill")


HEADERS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "HISTORY", "UNITS",
           "DIEAREA", "ROW", "TRACKS", "GCELLGRID", "COMPONENTMASKSHIFT", "NAMESCASESENSITIVE"}
OTHER_SECTIONS = {"PROPERTYDEFINITIONS", "REGIONS", "GROUPS", "SCANCHAINS", "STYLES", "SLOTS",
                  "PINPROPERTIES", "NONDEFAULTRULES"}


def read_def(path, lef, layer):
    design = Design(layer)
    readers = {
        "VIAS": lambda t, n: read_def_via(design, t, path, n),
        "SPECIALNETS": lambda t, n: read_net(design, lef, t, True, path, n),
        "NETS": lambda t, n: read_net(design, lef, t, False, path, n),
        "PINS": lambda t, n: read_pin(design, lef, t, path, n),
        "COMPONENTS": lambda t, n: read_component(design, lef, t, path, n),
        "BLOCKAGES": lambda t, n: read_blockage(design, t, path, n),
        "FILLS": lambda t, n: read_fill(design, lef, t, path, n),
        "NONDEFAULTRULES": lambda t, n: read_rule(design, t),
    }
    section = None
    ended = False
    for tokens, line in statements(path):
        # END SECTION has no semicolon, so it heads the next statement
        while tokens and tokens[0] == "END":
            if tokens[1:2] == ["DESIGN"]:
                ended = True
                tokens = []
            elif section is not None and tokens[1:2] == [section]:
                section = None
                tokens = tokens[2:]
            else:
                raise DefError(f"{path}:{line}: {' '.join(tokens[:2])} not expected here")
        if not tokens:
            continue
        if section is None:
            head = tokens[0]
            if head in readers or head in OTHER_SECTIONS:
                section = head
            elif head == "UNITS":
                design.dbu = int(tokens[3])
            elif head == "DIEAREA":
                values = [int(v) for v in tokens[1:] if v not in ("(", ")")]
                xs, ys = values[0::2], values[1::2]
                if len(xs) > 2:
                    raise DefError(f"{path}:{line}: a die that is not a rectangle is not read")
                design.die = (min(xs), min(ys), max(xs), max(ys))
            elif head == "TRACKS":
                if layer in tokens[tokens.index("LAYER") + 1:]:
                    design.tracks.append((tokens[1], int(tokens[2]), int(tokens[4]), int(tokens[6])))
            elif head not in HEADERS:
                raise DefError(f"{path}:{line}: {head} is not read")
            continue
        if section not in readers:
            continue
        if tokens[0] != "-":
            raise DefError(f"{path}:{line}: statement in {section} not read: {' '.join(tokens[:6])}")
        try:
            readers[section](tokens, line)
        except (IndexError, ValueError, KeyError, StopIteration, TypeError) as error:
            raise DefError(f"{path}:{line}: {section} statement not read ({error!r})")

    if not ended:
        raise DefError(f"{path}: no END DESIGN")
    if design.dbu is None or design.die is None:
        raise DefError(f"{path}: no UNITS or DIEAREA")
    return design


def read_rule(design, tokens):
    name = tokens[1]
    index = 2
    while index < len(tokens):
        if tokens[index] == "LAYER":
            layer = tokens[index + 1]
            if tokens[index + 2] == "WIDTH":
                design.ndr_width[(name, layer)] = int(tokens[index + 3])
            index += 2
        else:
            index += 1


# ----------------------------------------------------------------------------
# Track count
# ----------------------------------------------------------------------------

def spacing_for(layer, width_um):
    spacing = max(layer["spacing"], default=0.0)
    for threshold, value in layer["table"]:
        if width_um >= threshold - 1e-9:
            spacing = max(spacing, value)
    return spacing


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--layer", default="M7")
    parser.add_argument("--share", type=float, default=1 / 3, help="share of tracks that must stay free")
    args = parser.parse_args()

    lef = Lef()
    try:
        for path in args.lef:
            read_lef(path, lef)
        if args.layer not in lef.layers:
            raise DefError(f"layer {args.layer} is in no LEF")
        layer = lef.layers[args.layer]
        if layer["direction"] not in ("VERTICAL", "HORIZONTAL") or layer["width"] is None:
            raise DefError(f"layer {args.layer} has no direction or width")
        design = read_def(args.def_path, lef, args.layer)
    except (DefError, OSError) as error:
        print(f"FAIL  {error}")
        return 1

    # Preferred tracks whose wire lies inside the die
    vertical = layer["direction"] == "VERTICAL"
    axis = "X" if vertical else "Y"
    dbu = design.dbu
    half = layer["width"] * dbu / 2
    low, high = (design.die[0], design.die[2]) if vertical else (design.die[1], design.die[3])
    positions = sorted({start + step * index for direction, start, count, step in design.tracks
                        if direction == axis for index in range(count)})
    tracks = [p for p in positions if p - half >= low and p + half <= high]
    if not tracks:
        print(f"FAIL  {args.def_path}: no {args.layer} tracks over the die")
        return 1

    # A track is taken when a minimum-width wire on it would come closer to
    # a shape than the spacing that the wider of the two needs
    blocked = [False] * len(tracks)
    for x1, y1, x2, y2 in design.shapes:
        across = (x1, x2) if vertical else (y1, y2)
        width = min(x2 - x1, y2 - y1) / dbu
        reach = half + spacing_for(layer, max(width, layer["width"])) * dbu
        first = bisect.bisect_right(tracks, across[0] - reach)
        last = bisect.bisect_left(tracks, across[1] + reach)
        for index in range(first, last):
            blocked[index] = True

    # Tracks under a reservation that spans the die along the track
    along = (design.die[1], design.die[3]) if vertical else (design.die[0], design.die[2])
    reserved = [False] * len(tracks)
    for x1, y1, x2, y2 in design.reserved:
        across = (x1, x2) if vertical else (y1, y2)
        span = (y1, y2) if vertical else (x1, x2)
        if span[0] > along[0] or span[1] < along[1]:
            continue
        first = bisect.bisect_left(tracks, across[0] + half)
        last = bisect.bisect_right(tracks, across[1] - half)
        for index in range(first, last):
            reserved[index] = True

    total = len(tracks)
    free = blocked.count(False)
    kept = sum(1 for index in range(total) if reserved[index] and not blocked[index])
    taken = sum(1 for index in range(total) if reserved[index] and blocked[index])
    needed = math.ceil(total * args.share - 1e-9)
    extent = (high - low) / dbu

    print(f"{args.layer} tracks over the die ({extent:.2f} um across): {total}")
    for source in sorted(design.counts):
        print(f"  {design.counts[source]:>8} {source} shapes on {args.layer}")
    print(f"  {len(design.reserved):>8} routing blockages on {args.layer}")
    print(f"{'':<34}{'tracks':>7}  {'share':>6}")
    print(f"{'free of every block shape':<34}{free:>7}  {100.0 * free / total:>5.1f}%")
    print(f"{'reserved by routing blockages':<34}{reserved.count(True):>7}  {100.0 * reserved.count(True) / total:>5.1f}%")
    print(f"{'reserved and free':<34}{kept:>7}  {100.0 * kept / total:>5.1f}%")
    print(f"{'reserved but taken':<34}{taken:>7}")
    print(f"{'needed':<34}{needed:>7}  {100.0 * args.share:>5.1f}%")

    failures = 0
    if free < needed:
        print(f"FAIL  {free} free tracks, {needed} needed")
        failures += 1
    if kept < needed:
        print(f"FAIL  {kept} reserved tracks free, {needed} needed")
        failures += 1
    if failures == 0:
        print(f"PASS  {free} free and {kept} reserved of {total} {args.layer} tracks, {needed} needed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
