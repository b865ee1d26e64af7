#!/usr/bin/env python3
# ============================================================================
# handoff_sdc_check.py -- hand-off SDC slacks against the sign-off SDC's
# ============================================================================

import argparse
import json
import re
import sys

FIGURES = ("max_rise", "max_fall", "min_rise", "min_fall")
SIDES = ("max", "min")


class CheckError(Exception):
    pass


def read_slacks(path):
    head, ports, pairs = None, {}, {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            try:
                record = json.loads(line)
            except json.JSONDecodeError as error:
                raise CheckError(f"{path}:{number}: not read ({error})")
            if "corner" in record:
                head = record
            elif "port" in record:
                if any(figure not in record for figure in FIGURES):
                    raise CheckError(f"{path}:{number}: {record['port']} lacks a figure")
                ports[record["port"]] = record
            elif "from" in record:
                if any(side not in record for side in SIDES):
                    raise CheckError(f"{path}:{number}: {record['from']} to {record['to']} lacks a side")
                pairs[(record["from"], record["to"])] = record
            else:
                raise CheckError(f"{path}:{number}: record not known")
    if head is None or not ports or not pairs:
        raise CheckError(f"{path}: no corner, ports or clock pairs")
    return head, ports, pairs


def compact(names):
    """Bits of one bus as NAME[LOW:HIGH] runs, for the report."""
    runs, buses = [], {}
    for name in names:
        match = re.match(r"^(.*)\[(\d+)\]$", name)
        if match:
            buses.setdefault(match.group(1), []).append(int(match.group(2)))
        else:
            runs.append(name)
    for bus, bits in buses.items():
        bits.sort()
        start = previous = bits[0]
        for bit in bits[1:] + [None]:
            if bit is not None and bit == previous + 1:
                previous = bit
                continue
            runs.append(f"{bus}[{start}]" if start == previous else f"{bus}[{start}:{previous}]")
            if bit is not None:
                start = previous = bit
    return sorted(runs)


def shown(slack):
    return "no path" if slack is None else f"{slack:.2f} ps"


def compare(args):
    sign_head, sign_ports, sign_pairs = read_slacks(args.signoff)
    hand_head, hand_ports, hand_pairs = read_slacks(args.handoff)
    label = f"{args.mode} {sign_head['corner']}"
    if sign_head["corner"] != hand_head["corner"] or sign_head["spef"] != hand_head["spef"]:
        raise CheckError(f"{label}: the two sessions differ in corner or parasitics")

    misses = []
    for name in sorted(set(sign_ports) ^ set(hand_ports)):
        misses.append(f"{name}: timed in one session only")

    # Ports and figures
    compared, largest, unpathed, partial = 0, (0.0, None), [], []
    for name in sorted(set(sign_ports) & set(hand_ports)):
        missing = 0
        for figure in FIGURES:
            sign, hand = sign_ports[name][figure], hand_ports[name][figure]
            if sign is None and hand is None:
                missing += 1
                continue
            if sign is None or hand is None:
                misses.append(f"{name} {figure}: sign-off {shown(sign)}, hand-off {shown(hand)}")
                continue
            compared += 1
            difference = hand - sign
            if abs(difference) > abs(largest[0]):
                largest = (difference, f"{name} {figure}")
            if abs(difference) > args.tolerance:
                misses.append(f"{name} {figure}: sign-off {sign:.2f}, hand-off {hand:.2f} ps ({difference:+.2f})")
        if missing == len(FIGURES):
            unpathed.append(name)
        elif missing:
            partial.append(name)

    # Clock pairs
    pair_largest = (0.0, None)
    for key in sorted(set(sign_pairs) | set(hand_pairs)):
        if key not in sign_pairs or key not in hand_pairs:
            misses.append(f"{key[0]} to {key[1]}: timed in one session only")
            continue
        for side in SIDES:
            sign, hand = sign_pairs[key][side], hand_pairs[key][side]
            if sign is None and hand is None:
                continue
            if sign is None or hand is None:
                misses.append(f"{key[0]} to {key[1]} {side}: sign-off {shown(sign)}, hand-off {shown(hand)}")
                continue
            difference = hand - sign
            if abs(difference) > abs(pair_largest[0]):
                pair_largest = (difference, f"{key[0]} to {key[1]} {side}")
            if abs(difference) > args.tolerance:
                misses.append(f"{key[0]} to {key[1]} {side}: sign-off {sign:.2f}, hand-off {hand:.2f} ps "
                              f"({difference:+.2f})")

    timed = len(set(sign_ports) & set(hand_ports)) - len(unpathed)
    print(f"{label}: {timed} ports timed, {compared} port slacks compared, largest difference "
          f"{largest[0]:+.3f} ps ({largest[1] or 'none'}); clock pairs {pair_largest[0]:+.3f} ps "
          f"({pair_largest[1] or 'none'}); {len(misses)} misses over {args.tolerance:g} ps")
    print(f"{label}: {len(unpathed)} ports without a timed path under either SDC: "
          f"{' '.join(compact(unpathed)) or 'none'}")
    if partial:
        print(f"{label}: {len(partial)} ports timed on some sides or edges only: {' '.join(compact(partial))}")
    for miss in misses[:args.show]:
        print(f"{label}: miss: {miss}")
    if len(misses) > args.show:
        print(f"{label}: and {len(misses) - args.show} more misses")
    if not compared:
        raise CheckError(f"{label}: no slack compared")
    return not misses


def main():
    parser = argparse.ArgumentParser(description="hand-off SDC port slacks against the sign-off SDC's")
    parser.add_argument("--signoff", required=True, help="slacks under the sign-off SDC")
    parser.add_argument("--handoff", required=True, help="slacks under the hand-off SDC")
    parser.add_argument("--mode", required=True)
    parser.add_argument("--tolerance", type=float, default=1.0, help="largest difference in ps")
    parser.add_argument("--show", type=int, default=20, help="misses printed")
    args = parser.parse_args()
    try:
        passed = compare(args)
    except (CheckError, OSError, KeyError, TypeError) as error:
        print(f"handoff: {error}", file=sys.stderr)
        return 1
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
