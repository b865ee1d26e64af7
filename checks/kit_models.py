#!/usr/bin/env python3
# ============================================================================
# kit_models.py -- simulation models of the kit cells that the RTL names
# ============================================================================

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_chains import NetlistError, kit_modules, sequential_model  # noqa: E402

CELL = re.compile(r"^\s*(\w+_ASAP7_75t_([A-Z]+))\s+\w+\s*\(", re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cells", required=True, help="folder of the kit's Verilog cell models")
    parser.add_argument("--out", required=True)
    parser.add_argument("rtl", nargs="+")
    args = parser.parse_args()

    # Cells instantiated in the RTL, by name and flavour
    wanted = {}
    for path in args.rtl:
        with open(path) as handle:
            for name, flavour in CELL.findall(handle.read()):
                wanted[name] = flavour
    if not wanted:
        print(f"kit_models: no kit cell in {len(args.rtl)} RTL files")
        return 1

    # The kit ships its models in one flavour, whose ports and function every
    # flavour shares. Sequential cells get the behavioural model of the scan
    # check, since the kit's own needs its timing checks to drive the delayed
    # inputs.
    try:
        modules = {name: (ports, outputs, text, sequential)
                   for name, ports, outputs, text, sequential in kit_modules(args.cells)}
    except (NetlistError, OSError) as error:
        print(f"kit_models: {error}")
        return 1
    parts = ["`timescale 1ns/1ps"]
    for name, flavour in sorted(wanted.items()):
        kit_name = name[:-len(flavour)] + "R"
        if kit_name not in modules:
            print(f"kit_models: {name} has no model in {args.cells}")
            return 1
        ports, outputs, text, sequential = modules[kit_name]
        body = sequential_model(kit_name, ports, outputs) if sequential else text
        body = re.sub(r"\bspecify\b.*?\bendspecify\b", "", body, flags=re.S)
        parts.append(body.replace(kit_name, name, 1))

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write("\n\n".join(parts) + "\n")
    print(f"kit_models: {', '.join(sorted(wanted))} written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
