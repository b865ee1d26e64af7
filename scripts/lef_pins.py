#!/usr/bin/env python3
# ============================================================================
# lef_pins.py -- pins and size of two LEF abstracts compared
# ============================================================================

import argparse
import re
import sys
from collections import Counter
from decimal import Decimal, InvalidOperation

SHOWN = 50


class LefError(Exception):
    pass


# ----------------------------------------------------------------------------
# Reading a LEF
# ----------------------------------------------------------------------------

# Block statements end at the line's end, all others at ';'
BLOCKS = {"MACRO", "PIN", "PORT", "OBS", "END", "UNITS", "LAYER", "VIA", "VIARULE", "SITE",
          "SPACING", "PROPERTYDEFINITIONS", "NONDEFAULTRULE"}


def statements(path):
    """Every statement of the file as (line number, words)."""
    words, start = [], None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            for word in re.findall(r";|[^\s;]+", line.split("#", 1)[0]):
                if word == ";":
                    if words:
                        yield start, words
                    words, start = [], None
                    continue
                if start is None:
                    start = number
                words.append(word)
            if words and words[0] in BLOCKS:
                yield start, words
                words, start = [], None
    if words:
        raise LefError(f"{path}:{start}: statement not ended")


def read_lef(path, macro_name=None):
    units = 1000
    macros = {}
    macro = pin = port = None
    layer = None

    def coordinates(number, values):
        try:
            return tuple(int((Decimal(value) * units).to_integral_value()) for value in values)
        except InvalidOperation:
            raise LefError(f"{path}:{number}: coordinates not read: {' '.join(values)}")

    for number, words in statements(path):
        key = words[0]
        if key == "DATABASE" and words[1:2] == ["MICRONS"] and macro is None:
            units = int(words[2])
        elif key == "MACRO" and len(words) == 2:
            macro = {"name": words[1], "size": None, "pins": {}}
            macros[words[1]] = macro
        elif macro is None:
            continue
        elif key == "SIZE" and pin is None:
            if len(words) != 4 or words[2] != "BY":
                raise LefError(f"{path}:{number}: SIZE not read")
            macro["size"] = coordinates(number, [words[1], words[3]])
        elif key == "PIN":
            if words[1] in macro["pins"]:
                raise LefError(f"{path}:{number}: pin {words[1]} given twice")
            pin = {"direction": None, "use": None, "ports": [], "line": number}
            macro["pins"][words[1]] = pin
        elif key == "DIRECTION" and pin is not None and port is None:
            pin["direction"] = " ".join(words[1:])
        elif key == "USE" and pin is not None and port is None:
            pin["use"] = words[1]
        elif key == "PORT" and pin is not None:
            port, layer = [], None
        elif key == "LAYER" and port is not None:
            layer = words[1]
        elif key in ("RECT", "POLYGON", "VIA") and port is not None:
            values = words[1:]
            if values[:1] == ["MASK"]:
                values = values[2:]
            if key == "VIA":
                port.append((None, key, coordinates(number, values[:2]) + (values[2],)))
            elif layer is None:
                raise LefError(f"{path}:{number}: {key} before any LAYER")
            else:
                port.append((layer, key, coordinates(number, values)))
        elif key == "END" and len(words) == 1 and port is not None:
            pin["ports"].append(tuple(sorted(port, key=str)))
            port = None
        elif key == "END" and len(words) == 2 and pin is not None and words[1] in macro["pins"]:
            pin = None
        elif key == "END" and len(words) == 2 and words[1] == macro["name"]:
            macro = None

    if macro is not None or pin is not None or port is not None:
        raise LefError(f"{path}: ends inside a macro, pin or port")
    if macro_name is None:
        if len(macros) != 1:
            raise LefError(f"{path}: {len(macros)} macros, name the one to compare")
        macro_name = next(iter(macros))
    if macro_name not in macros:
        raise LefError(f"{path}: no macro {macro_name}")
    found = macros[macro_name]
    if found["size"] is None or not found["pins"]:
        raise LefError(f"{path}: macro {macro_name} has no SIZE or no pins")
    for name, values in found["pins"].items():
        if not values["ports"]:
            raise LefError(f"{path}:{values['line']}: pin {name} has no PORT")
    found["units"] = units
    return found


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def microns(values, units):
    return " ".join(f"{Decimal(value) / units:f}" if isinstance(value, int) else value for value in values)


def shape_text(shape, units):
    layer, kind, values = shape
    return f"{layer or ''} {kind} {microns(values, units)}".strip()


def compare(reference, design):
    units = reference["units"]
    if design["units"] != units:
        return [f"database units {design['units']} against {units}"]
    differences = []
    if design["name"] != reference["name"]:
        differences.append(f"macro {design['name']} against {reference['name']}")
    if design["size"] != reference["size"]:
        differences.append(f"SIZE {microns(design['size'], units)} against {microns(reference['size'], units)}")

    for name in sorted(set(reference["pins"]) - set(design["pins"])):
        differences.append(f"pin {name} is missing")
    for name in sorted(set(design["pins"]) - set(reference["pins"])):
        differences.append(f"pin {name} is new")

    for name in sorted(set(reference["pins"]) & set(design["pins"])):
        old, new = reference["pins"][name], design["pins"][name]
        for field in ("direction", "use"):
            if new[field] != old[field]:
                differences.append(f"pin {name}: {field.upper()} {new[field]} against {old[field]}")
        if len(new["ports"]) != len(old["ports"]):
            differences.append(f"pin {name}: {len(new['ports'])} ports against {len(old['ports'])}")
            continue
        ports = zip(sorted(old["ports"], key=str), sorted(new["ports"], key=str))
        for index, (old_port, new_port) in enumerate(ports):
            for shape in sorted((Counter(old_port) - Counter(new_port)).elements(), key=str):
                differences.append(f"pin {name} port {index}: lacks {shape_text(shape, units)}")
            for shape in sorted((Counter(new_port) - Counter(old_port)).elements(), key=str):
                differences.append(f"pin {name} port {index}: has {shape_text(shape, units)} in addition")
    return differences


def main():
    parser = argparse.ArgumentParser(description="pins and size of a LEF abstract against a reference")
    parser.add_argument("--reference", required=True, help="LEF whose pins must be kept")
    parser.add_argument("--lef", required=True, help="LEF under test")
    parser.add_argument("--macro", help="macro to compare, when a file holds more than one")
    args = parser.parse_args()

    try:
        reference = read_lef(args.reference, args.macro)
        design = read_lef(args.lef, args.macro)
    except (LefError, OSError, ValueError, IndexError) as error:
        print(f"lef pins: FAIL, {type(error).__name__}: {error}")
        return 1

    differences = compare(reference, design)
    shapes = sum(len(port) for pin in design["pins"].values() for port in pin["ports"])
    print(f"lef pins, {args.lef} against {args.reference}: macro {design['name']}, "
          f"{len(design['pins'])} pins with {shapes} shapes against {len(reference['pins'])} pins")
    for line in differences[:SHOWN]:
        print(f"DIFF  {line}")
    if len(differences) > SHOWN:
        print(f"DIFF  and {len(differences) - SHOWN} more")
    print(f"lef pins: {'FAIL' if differences else 'PASS'}, {len(differences)} differences")
    return 1 if differences else 0


if __name__ == "__main__":
    sys.exit(main())
