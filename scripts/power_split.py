#!/usr/bin/env python3
# ============================================================================
# power_split.py -- workload power by class of cell
# ============================================================================

import argparse
import json
import math
import os
import re
import sys
import tomllib

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
PARTS = ("internal", "switching", "leakage", "total")

CLASSES = (
    ("clk_tree",    "clk tree buffers"),
    ("other_trees", "pclk and gated-clock tree buffers"),
    ("gates",       "Clock gates"),
    ("sram_gates",  "SRAM clock gates"),
    ("registers",   "Registers"),
    ("hold",        "Hold buffers"),
    ("repair",      "Repair and port buffers"),
    ("scan",        "Scan lockup latches, port buffers and gates"),
    ("u_crc",       "Logic, u_crc"),
    ("u_align",     "Logic, u_align"),
    ("u_out",       "Logic, u_out"),
    ("u_stage",     "Logic, u_stage"),
    ("units",       "Logic, other units"),
    ("top",         "Logic, top level"),
    ("other",       "Other cells"),
)
LEFT_OUT = "Taps, ties, fill and decaps"

# Masters
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP|TIEHI|TIELO)")
CLOCK_GATE = re.compile(r"^ICG")
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF)")

# Names
ECO_PREFIX = re.compile(r"^eco\d+_")
TREE_BUFFER = re.compile(r"^clkbuf_(?:(?:leaf|macro|\d+|_f)_)*(.+)$")
SRAM_GATE = re.compile(r"\.u_gate\.u_cell$")
SCAN = re.compile(r"^scan_(lockup|in_buffer|out_buffer|out_gate)_\d+$")
HOLD = re.compile(r"^hold\d+$")
REPAIR = re.compile(r"^((rebuffer|split|wire|load_slew|max_cap|max_length|fanout|clone|remap)\d+"
                    r"|(input|output)(\d+|_\w+))$")
UNIT = re.compile(r"^(u_\w+)\.")
TOP = re.compile(r"^_\d+_$")
NAMED_UNITS = ("u_crc", "u_align", "u_out", "u_stage")


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


def read_def_cells(path):
    """Master of each instance of the COMPONENTS section, escapes removed."""
    if not os.path.isfile(path):
        fail(f"no DEF at {path}")
    cells = {}
    declared = None
    statement = ""
    with open(path) as lines:
        for line in lines:
            if declared is None:
                if line.startswith("COMPONENTS "):
                    declared = int(line.split()[1])
                continue
            if line.startswith("END COMPONENTS"):
                break
            statement += line
            if ";" not in line:
                continue
            fields = statement.split()
            statement = ""
            if len(fields) < 3 or fields[0] != "-":
                fail(f"{path}: a component cannot be read: {' '.join(fields)[:80]}")
            cells[fields[1].replace("\\", "")] = fields[2]
    if declared is None:
        fail(f"{path}: no COMPONENTS section")
    if len(cells) != declared:
        fail(f"{path}: COMPONENTS declares {declared} instances and holds {len(cells)}")
    return cells


def read_instances(path):
    if not os.path.isfile(path):
        fail(f"no per-instance power report at {path}")
    rows = {}
    with open(path) as lines:
        header = lines.readline().rstrip("\n").split("\t")
        if tuple(header) != COLUMNS:
            fail(f"{path}: the header is not {' '.join(COLUMNS)}")
        for number, line in enumerate(lines, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != len(COLUMNS):
                    raise ValueError
                watts = [float(field) for field in fields[2:]]
                if not all(math.isfinite(value) and value >= 0 for value in watts):
                    raise ValueError
            except ValueError:
                fail(f"{path}:{number}: the row cannot be read: {line.rstrip()[:80]}")
            if fields[0] in rows:
                fail(f"{path}:{number}: {fields[0]} is listed twice")
            rows[fields[0]] = (fields[1], watts)
    if not rows:
        fail(f"{path}: no instance")
    return rows


def read_report(path):
    if not os.path.isfile(path):
        fail(f"no sign-off report at {path}")
    try:
        with open(path) as handle:
            figures = json.load(handle)["figures"]
        return float(figures["power_mw"])
    except (ValueError, KeyError, TypeError):
        fail(f"{path}: no figure power_mw (the power check did not pass)")


def read_estimate(path):
    if not os.path.isfile(path):
        fail(f"no limits file at {path}")
    with open(path, "rb") as handle:
        estimate = tomllib.load(handle).get("power", {}).get("macro_mw")
    if not estimate:
        fail(f"{path}: no [power.macro_mw] table")
    return estimate


def classify(name, master, clock):
    if PHYSICAL.match(master):
        return None
    base = ECO_PREFIX.sub("", name)
    tree = TREE_BUFFER.match(base)
    if tree:
        return "clk_tree" if tree.group(1) == clock else "other_trees"
    if CLOCK_GATE.match(master):
        return "sram_gates" if SRAM_GATE.search(base) else "gates"
    if SCAN.match(base):
        return "scan"
    if REGISTER.match(master):
        return "registers"
    if HOLD.match(base):
        return "hold"
    if REPAIR.match(base):
        return "repair"
    unit = UNIT.match(base)
    if unit:
        return unit.group(1) if unit.group(1) in NAMED_UNITS else "units"
    if TOP.match(base):
        return "top"
    return "other"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--instances", required=True, help="power/instances.tsv of a sign-off run")
    parser.add_argument("--report", required=True, help="report.json of the same run")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the layout")
    parser.add_argument("--limits", required=True, help="limits file with [power.macro_mw]")
    parser.add_argument("--clock", default="clk", help="root net of the main clock tree")
    parser.add_argument("--max-std-mw", type=float, help="fail when the standard cells draw more")
    args = parser.parse_args()

    estimate = read_estimate(args.limits)
    cells = read_def_cells(args.def_file)
    rows = read_instances(args.instances)
    report_mw = read_report(args.report)

    missing = sorted(set(rows) - set(cells))
    if missing:
        fail(f"{len(missing)} instances of {args.instances} are not in {args.def_file}, "
             f"such as {', '.join(missing[:3])}")
    unlisted = sorted(set(cells) - set(rows))
    if unlisted:
        fail(f"{len(unlisted)} instances of {args.def_file} have no power in {args.instances}, "
             f"such as {', '.join(unlisted[:3])}")

    # Sums by class
    sums = {key: [0, 0.0, 0.0, 0.0, 0.0] for key, _ in CLASSES}
    sums["left_out"] = [0, 0.0, 0.0, 0.0, 0.0]
    sums["macros"] = [0, 0.0, 0.0, 0.0, 0.0]
    estimate_mw = 0.0
    others = []
    for name, (master, watts) in rows.items():
        if master != cells[name]:
            fail(f"{name} is a {master} in {args.instances} and a {cells[name]} in {args.def_file}")
        if master in estimate or master.startswith("fakeram"):
            if master not in estimate:
                fail(f"the macro {name} is a {master}, which has no estimate in {args.limits}")
            key = "macros"
            estimate_mw += estimate[master]
        else:
            key = classify(name, master, args.clock) or "left_out"
        if key == "other":
            others.append(name)
        entry = sums[key]
        entry[0] += 1
        for index, value in enumerate(watts, 1):
            entry[index] += value * 1e3

    # Table
    heading = f"{'Class':<44}  {'Cells':>7}  {'Internal':>8}  {'Switching':>9}  {'Leakage':>7}  {'Total':>7}"
    units = f"{'':<44}  {'':>7}  {'(mW)':>8}  {'(mW)':>9}  {'(mW)':>7}  {'(mW)':>7}"

    def line(label, entry):
        count, internal, switching, leakage, total = entry
        return (f"{label:<44}  {count:>7,}  {internal:>8.2f}  {switching:>9.2f}  "
                f"{leakage:>7.2f}  {total:>7.2f}")

    print(heading)
    print(units)
    standard = [0, 0.0, 0.0, 0.0, 0.0]
    for key, label in CLASSES:
        if key == "other" and not sums[key][0]:
            continue
        print(line(label, sums[key]))
        standard = [a + b for a, b in zip(standard, sums[key])]
    print(line("Standard cells", standard))
    print(line(LEFT_OUT, sums["left_out"]))
    print(line("Macros, Liberty", sums["macros"]))
    print(f"{'Macros, estimate of the specification':<44}  {sums['macros'][0]:>7,}  "
          f"{'':>8}  {'':>9}  {'':>7}  {estimate_mw:>7.2f}")
    total_mw = standard[4] + sums["left_out"][4] + sums["macros"][4] + estimate_mw
    print(f"{'Total':<44}  {len(rows):>7,}  {'':>8}  {'':>9}  {'':>7}  {total_mw:>7.2f}")
    print(f"{'Sign-off report':<44}  {'':>7}  {'':>8}  {'':>9}  {'':>7}  {report_mw:>7.2f}")
    if others:
        print(f"note: {len(others)} cells fit no class, such as {', '.join(sorted(others)[:5])}")

    # Checks
    failed = False
    error = abs(total_mw - report_mw) / report_mw if report_mw else math.inf
    if error > 1e-3:
        print(f"FAIL  the classes add up to {total_mw:.3f} mW, {100 * error:.2f}% off the report's "
              f"{report_mw:.3f} mW")
        failed = True
    else:
        print(f"PASS  the classes add up to {total_mw:.3f} mW, within {100 * error:.3f}% of the report's "
              f"{report_mw:.3f} mW")
    if args.max_std_mw is not None:
        verdict = "PASS" if standard[4] <= args.max_std_mw else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{verdict}  standard cells {standard[4]:.2f} mW against at most {args.max_std_mw:g} mW")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
