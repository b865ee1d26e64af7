#!/usr/bin/env python3
# ============================================================================
# rc_fit.py -- layer RC fitted to extraction, and path correlation
# ============================================================================

import argparse
import csv
import math
import os
import re
import sys
import textwrap

from def_connectivity import Reach, changed_nets, read_arcs, read_def

MEAN_LIMIT = 0.05
P95_LIMIT = 0.10


# ----------------------------------------------------------------------------
# SPEF totals
# ----------------------------------------------------------------------------

def read_spef(path):
    """Total capacitance (fF) and summed resistance (ohm) of every net."""
    names = {}
    nets = {}
    cap_scale = 1000.0
    res_scale = 1.0
    section = None
    current = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*D_NET"):
                key, cap = line.split()[1:3]
                name = names.get(key, key).replace("\\", "")
                current = [float(cap) * cap_scale, 0.0]
                nets[name] = current
                section = "net"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                section = None
                current = None
            elif line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                cap_scale = float(value) * {"PF": 1000.0, "FF": 1.0}[unit]
            elif line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                res_scale = float(value) * {"OHM": 1.0, "KOHM": 1000.0}[unit]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line[:1] == "*" and line[1:2].isalpha():
                if section == "map":
                    section = None
            elif section == "map" and line[:1] == "*":
                key, name = line.split(None, 1)
                names[key] = name.strip()
            elif section == "res" and current is not None:
                fields = line.split()
                if len(fields) >= 4:
                    current[1] += float(fields[3]) * res_scale
    return nets


def read_layer_rc(path):
    """Per-layer values of set_layer_rc lines, in kohm/um and fF/um."""
    values = {}
    for line in open(path):
        match = re.match(r"\s*set_layer_rc\s+-layer\s+(\S+)\s+(.*)", line)
        if not match:
            continue
        layer, options = match.groups()
        entry = values.setdefault(layer, {})
        for key, number in re.findall(r"-(resistance|capacitance)\s+(\S+)", options):
            entry[key] = float(number)
    return values


def changed_path(row, start, final, changed, clocked):
    """Why a final path has no counterpart at the start layout, or None."""
    for role in ("endpoint", "startpoint"):
        cell = row[role].rsplit("/", 1)[0] if "/" in row[role] else None
        if cell is not None and cell not in start[0]:
            return f"new {role} cell"
        if cell in clocked:
            return f"{role} clock changed"
    for net in row["nets"].split():
        if net not in final[1]:
            raise SystemExit(f"rc_fit: net {net} of the final paths is not in the final DEF")
        if net in changed:
            return f"net {net} " + ("reconnected" if net in start[1] else "new")
    return None


# ----------------------------------------------------------------------------
# Least squares
# ----------------------------------------------------------------------------

def least_squares(rows, targets):
    """Solves the normal equations of rows x = targets."""
    size = len(rows[0])
    matrix = [[0.0] * (size + 1) for _ in range(size)]
    for row, target in zip(rows, targets):
        for i in range(size):
            if row[i] == 0.0:
                continue
            for j in range(size):
                matrix[i][j] += row[i] * row[j]
            matrix[i][size] += row[i] * target
    for column in range(size):
        pivot = max(range(column, size), key=lambda r: abs(matrix[r][column]))
        if abs(matrix[pivot][column]) < 1e-12:
            raise SystemExit(f"rc_fit: layer {column} carries no wire of the fitted nets")
        matrix[column], matrix[pivot] = matrix[pivot], matrix[column]
        for row in range(size):
            if row != column:
                factor = matrix[row][column] / matrix[column][column]
                for j in range(column, size + 1):
                    matrix[row][j] -= factor * matrix[column][j]
    return [matrix[i][size] / matrix[i][i] for i in range(size)]


def median(values):
    ordered = sorted(values)
    return ordered[len(ordered) // 2]


def percentile(values, share):
    """Nearest-rank percentile."""
    ordered = sorted(values)
    return ordered[max(0, math.ceil(share * len(ordered)) - 1)]


# ----------------------------------------------------------------------------
# Fit
# ----------------------------------------------------------------------------

def path_nets(paths_file):
    nets = set()
    for row in csv.DictReader(open(paths_file), delimiter="\t"):
        if row["status"] == "ok":
            nets.update(row["nets"].split())
    return nets


def fit(args):
    layers = args.layers
    platform = read_layer_rc(args.setup)
    probed = sorted(name[:-5] for name in os.listdir(args.probes)
                    if name.endswith(".spef") and name not in ("via.spef", "setup.spef"))
    probes = {layer: read_spef(os.path.join(args.probes, f"{layer}.spef")) for layer in probed}
    vias = read_spef(os.path.join(args.probes, "via.spef"))
    extracted = read_spef(args.extracted)

    # The probes must add up to the estimate with the platform's values
    setup = read_spef(os.path.join(args.probes, "setup.spef"))
    for name, (cap, res) in setup.items():
        values = [platform.get(layer, {}) for layer in probed]
        cap_sum = sum(value.get("capacitance", 0.0) * probes[layer][name][0]
                      for value, layer in zip(values, probed))
        res_sum = vias[name][1] + sum(value.get("resistance", 0.0) * probes[layer][name][1]
                                      for value, layer in zip(values, probed))
        if abs(cap_sum - cap) > 0.01 * cap + 1e-3 or abs(res_sum - res) > 0.01 * res + 0.1:
            raise SystemExit(f"rc_fit: the estimate of {name} is not linear in the layer values")
    known = {name for name in extracted if name in vias and extracted[name][0] > 0}
    data_nets = sorted(path_nets(args.paths) & known)
    clock_file = os.path.join(args.probes, "clock_nets.txt")
    clock_nets = sorted({line.strip() for line in open(clock_file)} & known)

    # Capacitance is fitted on the nets of the worst paths alone. The clock
    # nets extract about 10% below data nets of the same estimated length,
    # and with them in the fit the data paths read up to 27 ps optimistic.
    # Resistance, which counts most on the long clock nets, is fitted on
    # both. A probe at 1 fF/um and 1 kohm/um gives each net's length on its
    # layer.
    def lengths(names, column, scale):
        return [[probes[layer][name][column] * scale for layer in layers] for name in names]

    cap_rows = lengths(data_nets, 0, 1.0)
    cap_targets = [extracted[name][0] for name in data_nets]
    res_names = data_nets + clock_nets
    res_rows = lengths(res_names, 1, 1e-3)
    res_targets = [extracted[name][1] - vias[name][1] for name in res_names]
    capacitance = least_squares(cap_rows, cap_targets)
    resistance = [value / 1000.0 for value in least_squares(res_rows, res_targets)]
    for layer, cap, res in zip(layers, capacitance, resistance):
        if cap <= 0 or res <= 0:
            raise SystemExit(f"rc_fit: {layer} fitted to {res:.4g} kohm/um, {cap:.4g} fF/um")

    # Median net error before and after
    def errors(cap_values, res_values):
        cap_error = [abs(sum(c * l for c, l in zip(cap_values, row)) - target) / target
                     for row, target in zip(cap_rows, cap_targets)]
        res_error = [abs(sum(1000.0 * r * l for r, l in zip(res_values, row)) + vias[name][1]
                         - extracted[name][1]) / extracted[name][1]
                     for row, name in zip(res_rows, res_names) if extracted[name][1] > 0]
        return median(cap_error), median(res_error)

    before = errors([platform[layer]["capacitance"] for layer in layers],
                    [platform[layer]["resistance"] for layer in layers])
    after = errors(capacitance, resistance)

    note = (f"Fitted on {args.run}: capacitance to {len(data_nets)} nets of the worst "
            f"setup paths, resistance to these and {len(clock_nets)} clock nets. Median net "
            f"error with the platform's values and fitted: capacitance {100 * before[0]:.1f}% "
            f"and {100 * after[0]:.1f}%, resistance {100 * before[1]:.1f}% and "
            f"{100 * after[1]:.1f}%. M1 and the vias keep the platform's values, and the via "
            f"values equal the extraction's.")
    lines = [
        "# " + "=" * 76,
        "# layer_rc_fit.tcl -- generated by scripts/rc_fit.py from extraction",
        "# " + "=" * 76,
        "",
        *("# " + line for line in textwrap.wrap(note, 74)),
        "",
    ]
    for layer, cap, res in zip(layers, capacitance, resistance):
        old = platform[layer]
        lines.append(f"set_layer_rc -layer {layer} -resistance {res:.5e} -capacitance {cap:.5e}"
                     f"  ;# x{res / old['resistance']:.3f} R, x{cap / old['capacitance']:.3f} C")
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")

    print(f"{'Layer':8}{'R kohm/um':>12}{'x platform':>12}{'C fF/um':>12}{'x platform':>12}")
    for layer, cap, res in zip(layers, capacitance, resistance):
        old = platform[layer]
        print(f"{layer:8}{res:12.4e}{res / old['resistance']:12.3f}"
              f"{cap:12.4e}{cap / old['capacitance']:12.3f}")
    print(f"nets fitted: {len(data_nets)} data, {len(clock_nets)} clock; median error "
          f"C {100 * before[0]:.1f}% -> {100 * after[0]:.1f}%, R {100 * before[1]:.1f}% -> {100 * after[1]:.1f}%")
    print(f"wrote {args.out}")


# ----------------------------------------------------------------------------
# Correlation
# ----------------------------------------------------------------------------

def compare(args):
    extracted = list(csv.DictReader(open(args.extracted), delimiter="\t"))
    if len(extracted) < args.count:
        raise SystemExit(f"rc_fit: {args.extracted} holds {len(extracted)} paths, not {args.count}")

    # Paths of an ECO layout through a cell or net that the start layout
    # lacks, through a net whose pins changed, or from or to a register
    # whose clock such a net reaches, have no estimate there. They leave the
    # figures and are listed; a path of the start that the estimate cannot
    # find stays lost.
    changed = {}
    if args.start_def:
        if not args.final_def or not args.arcs:
            raise SystemExit("rc_fit: --start-def needs --final-def and --arcs")
        start = read_def(args.start_def)
        final = read_def(args.final_def)
        same = not any(start[1].get(name) != pins for name, pins in final[1].items())
        if not (same and args.unchanged_ok):
            nets = changed_nets(start, final)
            clocked = Reach(final, nets, read_arcs(args.arcs)).clocked
            for number, row in enumerate(extracted):
                if row["status"] == "ok":
                    reason = changed_path(row, start, final, nets, clocked)
                    if reason:
                        changed[number] = reason

    judged_ok = True
    print(f"{'Estimate':12}{'Paths':>7}{'Lost':>6}  {'Figure':12}{'Mean':>8}{'P95':>8}{'Max':>8}"
          f"{'Bias':>8}  Verdict")
    for item in args.estimated:
        label, path = item.split("=", 1)
        estimated = list(csv.DictReader(open(path), delimiter="\t"))
        if len(estimated) != len(extracted):
            raise SystemExit(f"rc_fit: {path} holds {len(estimated)} paths, {args.extracted} {len(extracted)}")
        pairs = []
        lost = 0
        missing = []
        for number, (before, after) in enumerate(zip(extracted, estimated)):
            if (before["endpoint"], before["startpoint"]) != (after["endpoint"], after["startpoint"]):
                raise SystemExit(f"rc_fit: paths out of order at {before['endpoint']}")
            if number in changed:
                continue
            if before["status"] != "ok" or after["status"] != "ok":
                lost += 1
                missing.append(f"{before['endpoint']} from {before['startpoint']} ({after['status']})")
                continue
            pairs.append((before, after))
        if not pairs:
            raise SystemExit(f"rc_fit: no path of {path} matched")
        # A lost path counts as one outside the 95th percentile, so more
        # than 5% lost is a miss.
        for figure in ("arrival", "data_delay"):
            signed = [(float(a[figure]) - float(b[figure])) / float(b[figure]) for b, a in pairs]
            errors = [abs(value) for value in signed]
            mean = sum(errors) / len(errors)
            p95 = percentile(errors + [math.inf] * lost, 0.95)
            meets = mean <= MEAN_LIMIT and p95 <= P95_LIMIT
            if label == args.judge and not meets:
                judged_ok = False
            print(f"{label:12}{len(pairs):7d}{lost:6d}  {figure:12}{100 * mean:7.2f}%{100 * p95:7.2f}%"
                  f"{100 * max(errors):7.2f}%{100 * sum(signed) / len(signed):+7.2f}%  "
                  f"{'meets' if meets else 'misses'}")
        slack = [float(a["slack"]) - float(b["slack"]) for b, a in pairs]
        print(f"{'':25}{'slack (ps)':12}{sum(map(abs, slack)) / len(slack):8.1f}"
              f"{percentile([abs(value) for value in slack], 0.95):8.1f}"
              f"{max(map(abs, slack)):8.1f}{sum(slack) / len(slack):+8.1f}")
        for line in missing[:10]:
            print(f"{'':25}lost: {line}")
    if args.start_def:
        print()
        label, path = next((item.split("=", 1) for item in args.estimated if item.split("=", 1)[0] == args.judge),
                           args.estimated[0].split("=", 1))
        print(f"Paths of the final layout through cells or nets changed since {args.start_def}: "
              f"{len(changed)} of {len(extracted)}, left out of the figures above. Slack in ps, and the "
              f"result of the {label} estimate's search for the same pair.")
        if changed:
            estimated = list(csv.DictReader(open(path), delimiter="\t"))
            print(f"  {'Slack':>8}  {label + ' estimate':18}{'Reason':34}Endpoint from startpoint")
            for number, reason in changed.items():
                row = extracted[number]
                status = estimated[number]["status"]
                found = f"{float(estimated[number]['slack']):+.1f}" if status == "ok" else status
                print(f"  {float(row['slack']):+8.1f}  {found:18}{reason:34}{row['endpoint']} from {row['startpoint']}")
    if not judged_ok:
        print(f"rc_fit: {args.judge} misses {100 * MEAN_LIMIT:.0f}% mean or {100 * P95_LIMIT:.0f}% at the 95th percentile")
        sys.exit(1)


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)

fit_parser = commands.add_parser("fit", help="fit per-layer R and C to extracted nets")
fit_parser.add_argument("--probes", required=True, help="folder of per-layer estimate SPEFs")
fit_parser.add_argument("--extracted", required=True, help="extracted SPEF of the final layout")
fit_parser.add_argument("--paths", required=True, help="worst paths timed with extraction")
fit_parser.add_argument("--setup", required=True, help="the platform's RC set-up")
fit_parser.add_argument("--layers", nargs="+", default=["M2", "M3", "M4", "M5", "M6", "M7"])
fit_parser.add_argument("--run", required=True, help="run named in the generated file")
fit_parser.add_argument("--out", required=True)
fit_parser.set_defaults(handler=fit)

compare_parser = commands.add_parser("compare", help="estimated against extracted path delays")
compare_parser.add_argument("--extracted", required=True)
compare_parser.add_argument("--estimated", nargs="+", required=True, help="LABEL=paths.tsv")
compare_parser.add_argument("--judge", help="label whose figures must meet the limits")
compare_parser.add_argument("--count", type=int, default=1000, help="paths that the extraction must hold")
compare_parser.add_argument("--start-def", help="DEF of the layout that an ECO started from")
compare_parser.add_argument("--final-def", help="DEF of the ECO's final layout")
compare_parser.add_argument("--arcs", help="sign-off timing facts (sta.tsv) whose cell arcs trace the clocks")
compare_parser.add_argument("--unchanged-ok", action="store_true",
                            help="the final DEF may connect every net as the start does, as after a hold "
                                 "repair that found nothing to repair")
compare_parser.set_defaults(handler=compare)

arguments = parser.parse_args()
arguments.handler(arguments)
