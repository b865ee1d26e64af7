#!/usr/bin/env python3
# ============================================================================
# sram_clock_edges.py -- SRAM clock edges against accesses on the workload
# ============================================================================

import argparse
import json
import math
import os
import re
import sys

ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
ESCAPE = re.compile(r"\\(.)")


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


def read_activity(path):
    """Toggle rate (per second) and share of time high of each pin."""
    if not os.path.isfile(path):
        fail(f"no activity file at {path}")
    pins = {}
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            if not line.startswith("set "):
                continue
            match = ACTIVITY.match(line.rstrip("\n"))
            try:
                if not match:
                    raise ValueError
                rate, high = float(match.group(2)), float(match.group(3))
                if not (math.isfinite(rate) and rate >= 0 and 0 <= high <= 1):
                    raise ValueError
            except ValueError:
                fail(f"{path}:{number}: the line cannot be read: {line.rstrip()[:80]}")
            pins[ESCAPE.sub(r"\1", match.group(1))] = (rate, high)
    if not pins:
        fail(f"{path}: no pin activity")
    return pins


def read_window(path):
    if not os.path.isfile(path):
        fail(f"no sign-off report at {path}")
    try:
        with open(path) as handle:
            window = float(json.load(handle)["figures"]["workload_ns"])
    except (ValueError, KeyError, TypeError):
        fail(f"{path}: no figure workload_ns (the power check did not pass)")
    if window <= 0:
        fail(f"{path}: the workload window is {window} ns")
    return window


def read_macros(path, pattern):
    if not os.path.isfile(path):
        fail(f"no per-instance power report at {path}")
    macros = []
    with open(path) as lines:
        lines.readline()
        for number, line in enumerate(lines, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 2:
                fail(f"{path}:{number}: the row cannot be read: {line.rstrip()[:80]}")
            if re.match(pattern, fields[1]):
                macros.append((fields[0], fields[1]))
    if not macros:
        fail(f"{path}: no macro of the masters {pattern}")
    return sorted(macros)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--activity", required=True, help="activity/activity.tcl of a sign-off run")
    parser.add_argument("--report", required=True, help="report.json of the same run")
    parser.add_argument("--instances", required=True, help="power/instances.tsv of the same run")
    parser.add_argument("--clock", default="clk", help="clock port")
    parser.add_argument("--masters", default="^fakeram", help="pattern of the macro masters")
    parser.add_argument("--clock-pin", default="clk")
    parser.add_argument("--enable-pin", default="ce_in")
    args = parser.parse_args()

    window = read_window(args.report)
    pins = read_activity(args.activity)
    macros = read_macros(args.instances, args.masters)

    # The clock period from the port's own transitions over the window
    if args.clock not in pins or pins[args.clock][0] <= 0:
        fail(f"{args.activity}: the clock port {args.clock} does not toggle")
    port_toggles = round(pins[args.clock][0] * window * 1e-9)
    period = 2 * window / port_toggles
    port_edges = (port_toggles + 1) // 2

    # Edges and accesses of each macro
    rows = []
    for name, master in macros:
        clock_pin = f"{name}.{args.clock_pin}"
        enable_pin = f"{name}.{args.enable_pin}"
        for pin in (clock_pin, enable_pin):
            if pin not in pins:
                fail(f"{args.activity} has no activity of {pin}")
        # Clocks start low in the testbench, so an odd count ends on a rise
        toggles = round(pins[clock_pin][0] * window * 1e-9)
        edges = (toggles + 1) // 2
        # The enable changes only at rising clock edges in a simulation
        # without delays, so the time that it is high is a whole number of
        # periods, one for each edge that samples it high.
        cycles = pins[enable_pin][1] * window / period
        accesses = round(cycles)
        if abs(cycles - accesses) > 0.05:
            fail(f"{enable_pin} is high for {cycles:.3f} periods, so it changes between clock edges "
                 f"and its accesses cannot be counted from the activity")
        rows.append((name, master, edges, accesses))

    print(f"Workload window {window:.3f} ns, {args.clock} period {period:.4f} ns, "
          f"{port_edges:,} rising edges at the port")
    print()
    width = max(len(name) for name, *_ in rows)
    print(f"{'Macro':<{width}}  {'Master':<15}  {'Edges':>6}  {'Accesses':>8}  {'Ratio':>6}  {'Used':>6}")
    for name, master, edges, accesses in rows:
        ratio = f"{edges / accesses:6.2f}" if accesses else f"{'-':>6}"
        used = f"{100 * accesses / edges:5.1f}%" if edges else f"{'-':>6}"
        print(f"{name:<{width}}  {master:<15}  {edges:>6,}  {accesses:>8,}  {ratio}  {used}")
    edges = sum(row[2] for row in rows)
    accesses = sum(row[3] for row in rows)
    ratio = f"{edges / accesses:6.2f}" if accesses else f"{'-':>6}"
    used = f"{100 * accesses / edges:5.1f}%" if edges else f"{'-':>6}"
    print(f"{'Total':<{width}}  {'':<15}  {edges:>6,}  {accesses:>8,}  {ratio}  {used}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
