#!/usr/bin/env python3
# ============================================================================
# make_tech.py -- technology set-up generated from the installed kit
# ============================================================================

import argparse
import fnmatch
import gzip
import os
import re
import sys

FLAVOURS = ["LVT", "SLVT"]
BARRED_FLAVOUR = "RVT"
BARRED_GROUPS = ["INVBUF", "SEQ"]
GROUPS = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}
MACROS = ["fakeram_256x64", "fakeram_256x128", "fakeram7_64x256"]

SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SUPPLY_LAYERS = ["M8", "M9"]
MIN_ROUTING_LAYER = "M2"
MAX_ROUTING_LAYER = "M7"
RESERVED_LAYER = "M7"

# Cells barred from synthesis and repair, with the reason for each rule
DONT_USE = [
    ("*x1p*_ASAP7*", "platform bar on x1p5 gates, kept to ease pin access"),
    ("*xp*_ASAP7*", "platform bar on fractional drives, kept to ease pin access"),
    ("DFFHQx4_ASAP7*", "no scan twin, so scan swap would leave it out"),
    ("DFFLQx4_ASAP7*", "no scan twin, so scan swap would leave it out"),
    ("*_ASAP7_75t_R", "RVT only models the port driver and hand-placed cells"),
    ("ICGx*DC_ASAP7*", "clock pin loads the tree 2.7 times as much as a plain gate's"),
]

# Clock gates that synthesis and the layout place, which no rule may bar
CLOCK_GATES = ["ICGx4"]


def flavour_tag(flavour):
    return flavour[:-2] if flavour.endswith("VT") else flavour


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt", errors="replace")
    return open(path, errors="replace")


def library_file(lib_dir, group, flavour, corner):
    pattern = re.compile(
        r"asap7sc7p5t_%s_%s_%s_nldm_\d+\.lib(\.gz)?$" % (group, flavour, corner))
    names = sorted(name for name in os.listdir(lib_dir) if pattern.match(name))
    if not names:
        sys.exit("make_tech: no %s %s %s library in %s" % (group, flavour, corner, lib_dir))

    # The kit ships a newer SIMPLE RVT FF view beside the old one; the old
    # date matches every other group, so the first name is taken.
    return os.path.join(lib_dir, names[0])


def cell_names(path):
    cell = re.compile(r'^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)')
    with open_text(path) as handle:
        return [match.group(1) for match in map(cell.match, handle) if match]


def lef_layers(path):
    layers = {}
    name = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 2 and words[0] == "LAYER" and name is None:
                name = words[1]
                layers[name] = {}
            elif name and words[:2] == ["END", name]:
                name = None
            elif name and words and words[0] in ("TYPE", "DIRECTION", "PITCH", "WIDTH"):
                layers[name].setdefault(words[0], words[1].rstrip(";"))
    return layers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="output folder")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser.add_argument("--pdk", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "asap7"))
    args = parser.parse_args()
    args.out = os.path.abspath(args.out)

    lib_dir = os.path.join(args.platform, "lib", "NLDM")
    lef_dir = os.path.join(args.platform, "lef")
    gds_dir = os.path.join(args.platform, "gds")

    # Libraries by corner, LVT first, then the barred flavour's buffers and
    # flops, which hold the port driver and the reset synchronizer cells
    libs = {}
    for role, corner in CORNERS.items():
        files = [library_file(lib_dir, group, flavour, corner) for flavour in FLAVOURS for group in GROUPS]
        files += [library_file(lib_dir, group, BARRED_FLAVOUR, corner) for group in BARRED_GROUPS]
        libs[role] = files

    # The macros have one typical view, read last for every corner
    macro_libs = [os.path.join(lib_dir, macro + ".lib") for macro in MACROS]

    # Physical views
    every_flavour = FLAVOURS + [BARRED_FLAVOUR]
    tech_lef = os.path.join(lef_dir, "asap7_tech_1x_201209.lef")
    cell_lefs = [os.path.join(lef_dir, "asap7sc7p5t_28_%s_1x_220121a.lef" % flavour_tag(flavour)) for flavour in every_flavour]
    macro_lefs = [os.path.join(lef_dir, macro + ".lef") for macro in MACROS]
    cell_gds = [os.path.join(gds_dir, "asap7sc7p5t_28_%s_220121a.gds" % flavour_tag(flavour)) for flavour in every_flavour]
    cdl = [os.path.join(args.pdk, "netlist", "asap7sc7p5t_28_%s.cdl" % flavour_tag(flavour)) for flavour in every_flavour]
    needed = sum(libs.values(), []) + macro_libs + [tech_lef] + cell_lefs + macro_lefs + cell_gds + cdl
    missing = [path for path in needed if not os.path.isfile(path)]
    if missing:
        sys.exit("make_tech: missing kit files:\n  " + "\n  ".join(missing))

    # Layers must exist as the restriction assumes
    layers = lef_layers(tech_lef)
    for layer in SIGNAL_LAYERS + SUPPLY_LAYERS:
        if layers.get(layer, {}).get("TYPE") != "ROUTING":
            sys.exit("make_tech: %s is not a routing layer of %s" % (layer, tech_lef))
    reserved = layers[RESERVED_LAYER]

    # Don't-use list, expanded over every library that is read
    cells = sorted(set(sum((cell_names(path) for path in libs["slow"]), [])))
    barred = {}
    for pattern, reason in DONT_USE:
        matched = fnmatch.filter(cells, pattern)
        if not matched:
            sys.exit("make_tech: don't-use rule %s matches no cell" % pattern)
        for name in matched:
            barred.setdefault(name, reason)
    used = tuple("_ASAP7_75t_" + flavour_tag(flavour) for flavour in FLAVOURS)
    for gate in CLOCK_GATES:
        for suffix in used:
            if gate + suffix in barred:
                sys.exit("make_tech: clock gate %s%s is barred" % (gate, suffix))

    os.makedirs(args.out, exist_ok=True)

    # Plain list
    with open(os.path.join(args.out, "dont_use.txt"), "w") as handle:
        for pattern, reason in DONT_USE:
            handle.write("# %-16s %s\n" % (pattern, reason))
        for name in sorted(barred):
            handle.write(name + "\n")

    patterns = " ".join(pattern for pattern, _ in DONT_USE)

    # Make variables
    with open(os.path.join(args.out, "tech.mk"), "w") as handle:
        def put(name, value):
            handle.write("%-24s := %s\n" % (name, " ".join(value) if isinstance(value, list) else value))
        handle.write("# Generated by flow/tech/make_tech.py from %s\n\n" % args.platform)
        put("TECH_PLATFORM_DIR", args.platform)
        put("TECH_VT", FLAVOURS)
        for role in CORNERS:
            put("TECH_%s_LIBS" % role.upper(), libs[role])
        put("TECH_MACRO_LIBS", macro_libs)
        put("TECH_MACROS", MACROS)
        put("TECH_LEF", tech_lef)
        put("TECH_CELL_LEFS", cell_lefs)
        put("TECH_MACRO_LEFS", macro_lefs)
        put("TECH_CELL_GDS", cell_gds)
        put("TECH_CDL", cdl)
        put("TECH_DONT_USE", patterns)
        put("TECH_DONT_USE_FILE", os.path.join(args.out, "dont_use.txt"))
        put("TECH_MIN_ROUTING_LAYER", MIN_ROUTING_LAYER)
        put("TECH_MAX_ROUTING_LAYER", MAX_ROUTING_LAYER)
        put("TECH_SUPPLY_LAYERS", SUPPLY_LAYERS)
        put("TECH_RESERVED_LAYER", RESERVED_LAYER)

    # Tcl variables
    with open(os.path.join(args.out, "tech.tcl"), "w") as handle:
        def put(name, value):
            handle.write("set %-22s {%s}\n" % (name, " ".join(value) if isinstance(value, list) else value))
        handle.write("# Generated by flow/tech/make_tech.py from %s\n\n" % args.platform)
        put("tech_vt", FLAVOURS)
        for role in CORNERS:
            put("tech_%s_libs" % role, libs[role])
        put("tech_macro_libs", macro_libs)
        put("tech_macros", MACROS)
        put("tech_lef", tech_lef)
        put("tech_cell_lefs", cell_lefs)
        put("tech_macro_lefs", macro_lefs)
        put("tech_dont_use", patterns)
        put("tech_min_routing_layer", MIN_ROUTING_LAYER)
        put("tech_max_routing_layer", MAX_ROUTING_LAYER)
        put("tech_supply_layers", SUPPLY_LAYERS)
        put("tech_reserved_layer", RESERVED_LAYER)
        put("tech_reserved_pitch", reserved.get("PITCH", ""))
        put("tech_reserved_width", reserved.get("WIDTH", ""))

    print("make_tech: %d cells read, %d barred, %s written" % (len(cells), len(barred), args.out))


if __name__ == "__main__":
    main()
