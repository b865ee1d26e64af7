#!/usr/bin/env python3
# ============================================================================
# rc_margins.py -- stage setup margins from slack change to sign-off
# ============================================================================

import argparse
import csv
import math

SETUP_ROLES = ("setup", "output setup", "latch setup")


def signoff_slacks(path):
    """Setup slack (ps) of every endpoint in the sign-off timer's facts."""
    slacks = {}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "slack" and fields[1] == "max" and fields[2] in SETUP_ROLES:
            slacks[fields[5]] = float(fields[4]) * 1000.0
    if not slacks:
        raise SystemExit(f"rc_margins: no setup slack in {path}")
    return slacks


def percentile(ordered, share):
    return ordered[max(0, math.ceil(share * len(ordered)) - 1)]


def endpoints(args):
    slacks = signoff_slacks(args.signoff)
    worst = sorted(slacks, key=lambda name: (slacks[name], name))[:args.count]
    for name in worst:
        print(name)


def report(args):
    slacks = signoff_slacks(args.signoff)
    names = [line.strip() for line in open(args.endpoints) if line.strip()]
    print(f"{len(names)} endpoints, sign-off setup slack {min(slacks[n] for n in names):.1f} "
          f"to {max(slacks[n] for n in names):.1f} ps")
    print("Change is stage slack minus sign-off slack, in ps; a positive change is optimism.")
    print()
    print(f"{'Stage':12}{'Timed':>6}{'Lost':>6}{'Min':>8}{'P1':>8}{'Median':>8}{'Mean':>8}"
          f"{'P99':>8}{'Max':>8}{'Margin':>8}{'Clocked':>9}")
    details = []
    for item in args.stage:
        label, path = item.split("=", 1)
        rows = list(csv.DictReader(open(path), delimiter="\t"))
        if [row["endpoint"] for row in rows] != names:
            raise SystemExit(f"rc_margins: {path} does not list the endpoints of {args.endpoints}")
        timed = [row for row in rows if row["status"] == "ok"]
        if not timed:
            raise SystemExit(f"rc_margins: no endpoint timed in {path}")
        change = sorted(float(row["slack"]) - slacks[row["endpoint"]] for row in timed)
        clocked = [float(row["slack"]) - slacks[row["endpoint"]] for row in timed
                   if row["group"] != "path delay"]

        # An endpoint that meets the margin at this stage meets sign-off
        # if the margin covers the largest optimism seen.
        margin = max(0, math.ceil(change[-1]))
        clocked_margin = max(0, math.ceil(max(clocked))) if clocked else 0
        print(f"{label:12}{len(timed):6d}{len(rows) - len(timed):6d}{change[0]:8.1f}"
              f"{percentile(change, 0.01):8.1f}{percentile(change, 0.5):8.1f}"
              f"{sum(change) / len(change):8.1f}{percentile(change, 0.99):8.1f}{change[-1]:8.1f}"
              f"{margin:8d}{clocked_margin:9d}")
        ranked = sorted(timed, key=lambda row: slacks[row["endpoint"]] - float(row["slack"]))
        for row in ranked[:args.show]:
            details.append(f"  {label:12}{float(row['slack']) - slacks[row['endpoint']]:+8.1f}  "
                           f"{row['endpoint']} from {row['startpoint']} ({row['group']})")
    print()
    print("Most optimistic endpoints:")
    print("\n".join(details))


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)

endpoints_parser = commands.add_parser("endpoints", help="worst setup endpoints at sign-off")
endpoints_parser.add_argument("--signoff", required=True, help="sign-off timer facts (sta.tsv)")
endpoints_parser.add_argument("--count", type=int, default=1000)
endpoints_parser.set_defaults(handler=endpoints)

report_parser = commands.add_parser("report", help="slack change and margin of each stage")
report_parser.add_argument("--signoff", required=True, help="sign-off timer facts (sta.tsv)")
report_parser.add_argument("--endpoints", required=True)
report_parser.add_argument("--stage", nargs="+", required=True, help="LABEL=slacks.tsv")
report_parser.add_argument("--show", type=int, default=3, help="optimistic endpoints listed a stage")
report_parser.set_defaults(handler=report)

arguments = parser.parse_args()
arguments.handler(arguments)
