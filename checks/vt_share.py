#!/usr/bin/env python3
# ============================================================================
# vt_share.py -- share of SLVT cells among standard cells
# ============================================================================

import argparse
import re
import sys
from collections import Counter

FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}

# Physical cells carry no logic and are left out of the share
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")

KIT_CELL = re.compile(r"^(\w+)_ASAP7_75t_([A-Z]+)$")
VERILOG_INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*(?:#\s*\(.*)?\(", re.M)
DEF_COMPONENT = re.compile(r"^\s*-\s+\S+\s+(\S+)")
VERILOG_KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}


def verilog_masters(text):
    for match in VERILOG_INSTANCE.finditer(text):
        if match.group(1) not in VERILOG_KEYWORDS:
            yield match.group(1)


def def_masters(text):
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS", start)
    if start < 0 or end < 0:
        raise ValueError("no COMPONENTS section")
    declared = int(text[start:].split()[1])
    masters = []
    for line in text[start:end].splitlines()[1:]:
        match = DEF_COMPONENT.match(line)
        if match:
            masters.append(match.group(1))
    if len(masters) != declared:
        raise ValueError(f"COMPONENTS declares {declared} and lists {len(masters)}")
    return masters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="Verilog netlist or DEF")
    parser.add_argument("--max-pct", type=float, default=32.0)
    args = parser.parse_args()

    try:
        with open(args.netlist) as handle:
            text = handle.read()
        masters = def_masters(text) if args.netlist.endswith(".def") else list(verilog_masters(text))
    except (OSError, ValueError) as error:
        print(f"FAIL  {args.netlist}: {error}")
        return 1

    counts = Counter()
    physical = Counter()
    other = Counter()
    for master in masters:
        match = KIT_CELL.match(master)
        if not match:
            other[master] += 1
        elif PHYSICAL.match(match.group(1)):
            physical[match.group(2)] += 1
        elif match.group(2) in FLAVOURS:
            counts[match.group(2)] += 1
        else:
            print(f"FAIL  {master}: unknown flavour")
            return 1

    total = sum(counts.values())
    if total == 0:
        print(f"FAIL  {args.netlist}: no standard cells found")
        return 1

    print(f"{'flavour':<8}  {'cells':>7}  {'share':>6}")
    for suffix, name in FLAVOURS.items():
        print(f"{name:<8}  {counts[suffix]:>7}  {100.0 * counts[suffix] / total:>5.1f}%")
    print(f"{'total':<8}  {total:>7}")
    if physical:
        print(f"left out: {sum(physical.values())} tap, fill and decap cells")
    if other:
        print("left out: " + ", ".join(f"{count} {name}" for name, count in sorted(other.items())))

    share = 100.0 * counts["SL"] / total
    verdict = "PASS" if share <= args.max_pct else "FAIL"
    print(f"{verdict}  SLVT share {share:.1f}% against at most {args.max_pct:g}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
