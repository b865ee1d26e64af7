#!/usr/bin/env python3
# ============================================================================
# hold_buffers.py -- hold buffers of each stage by cause
# ============================================================================

import argparse
import os
import re
import sys

STAGE_NAMES = {
    "place": "placement",
    "cts": "clock tree",
    "grt": "global route",
    "routed": "detailed route",
    "eco": "hold ECO",
}
CAUSES = ("scan", "functional", "sram", "open")
COLUMNS = ("buffer", "master", "scan", "functional", "sram", "logic", "cut")


def read_buffers(path):
    buffers = {}
    with open(path) as rows:
        header = rows.readline().rstrip("\n").split("\t")
        if tuple(header) != COLUMNS:
            raise SystemExit(f"hold_buffers: {path} has an unknown header")
        for number, line in enumerate(rows, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS):
                raise SystemExit(f"hold_buffers: {path}:{number} cannot be read")
            name, master, *counts = fields
            buffers[name] = dict(zip(COLUMNS[2:], map(int, counts)), master=master)
    return buffers


def logged(path):
    """Hold buffers that the repair's log lines report, or None without a log."""
    if not path or not os.path.exists(path):
        return None
    return sum(int(count) for count in re.findall(r"Inserted (\d+) hold buffers", open(path).read()))


def cause(ends):
    """An SRAM pin decides, then any functional end; a buffer whose every
    end is a scan input pads a shift path."""
    if ends["sram"]:
        return "sram"
    if ends["functional"]:
        return "functional"
    if ends["scan"]:
        return "scan"
    return "open"


def tally(names, buffers):
    counts = dict.fromkeys(CAUSES + ("mixed", "logic"), 0)
    for name in names:
        ends = buffers[name]
        counts[cause(ends)] += 1
        if ends["scan"] and (ends["functional"] or ends["sram"]):
            counts["mixed"] += 1
        if ends["logic"]:
            counts["logic"] += 1
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stage", nargs="+", required=True, help="LABEL=buffers.tsv, in flow order")
    parser.add_argument("--log", nargs="*", default=[], help="LABEL=step.log of the stage's repair")
    parser.add_argument("--run", required=True)
    parser.add_argument("--name", nargs="*", default=[], help="LABEL=text in place of the stage's own name")
    args = parser.parse_args()
    names = dict(STAGE_NAMES, **dict(item.split("=", 1) for item in args.name))

    stages = []
    for item in args.stage:
        label, path = item.split("=", 1)
        if label not in STAGE_NAMES:
            raise SystemExit(f"hold_buffers: unknown stage {label}")
        stages.append((label, read_buffers(path)))
    logs = dict(item.split("=", 1) for item in args.log)

    print(f"Hold buffers of {args.run} by the ends that they reach")
    print("A stage's buffers are those that its database adds to the one before. An SRAM")
    print("pin decides the cause, then any functional end; scan counts buffers whose every")
    print("end is a scan input, a lockup latch or a scan_out port.")
    print()
    print(f"{'Stage':16}{'Total':>8}{'Added':>8}{'Scan':>8}{'Func':>8}{'SRAM':>8}{'Open':>6}"
          f"{'Mixed':>7}{'Logic':>7}{'Removed':>9}{'In final':>10}{'Log':>8}")
    final = stages[-1][1]
    previous = {}
    disagree = []
    unnamed = []
    for label, buffers in stages:
        added = sorted(set(buffers) - set(previous))
        removed = len(set(previous) - set(buffers))
        counts = tally(added, buffers)
        kept = sum(1 for name in added if name in final)
        reported = logged(logs.get(label))
        if reported is not None and reported != len(added):
            disagree.append(f"{names[label]}: {len(added)} added, {reported} in its log")
            if reported and not added:
                unnamed.append(f"{names[label]} reports {reported} hold buffers in its log and its database adds none")
        print(f"{names[label]:16}{len(buffers):8d}{len(added):8d}{counts['scan']:8d}"
              f"{counts['functional']:8d}{counts['sram']:8d}{counts['open']:6d}{counts['mixed']:7d}"
              f"{counts['logic']:7d}{removed:9d}{kept:10d}{'--' if reported is None else reported:>8}")
        previous = buffers

    counts = tally(final, final)
    print(f"{'final layout':16}{len(final):8d}{'':8}{counts['scan']:8d}{counts['functional']:8d}"
          f"{counts['sram']:8d}{counts['open']:6d}{counts['mixed']:7d}{counts['logic']:7d}")
    print()
    print("Mixed buffers reach a scan input and another end; Logic ones reach their ends")
    print("through other cells than buffers; Open ones reached no end within the trace.")
    print("Log is the count that the stage's repair reported (Inserted N hold buffers).")
    for line in disagree:
        print(f"Note: {line}, so some buffers were removed or renamed within the step.")

    cut = [name for name in final if final[name]["cut"]]
    if cut:
        print(f"{len(cut)} buffers of the final layout were traced only in part, for example {cut[0]}")
    if not any(buffers for _, buffers in stages):
        print("hold_buffers: no hold buffer in any database, so the names were not found")
        sys.exit(1)

    # A repair whose buffers carry other names than the trace looks for
    # leaves its stage empty
    for line in unnamed:
        print(f"hold_buffers: {line}, so their names were not found")
    if unnamed:
        sys.exit(1)


main()
