#!/usr/bin/env python3
# ============================================================================
# rc_margins.py -- stage setup and hold margins against sign-off
# ============================================================================

import argparse
import math
import os
import re
import sys

from def_connectivity import Reach, cell_of, changed_nets, read_arcs, read_def

ROLES = {
    "setup": ("setup", "output setup", "latch setup"),
    "hold": ("hold", "output hold", "latch hold"),
}

STAGE_NAMES = {
    "place": "placement",
    "cts": "clock tree",
    "grt": "global route",
    "eco": "hold ECO",
    "final": "final, flow's timer",
}

# Flow settings that each stage's repair aims at, the first one set. A
# stage whose switch (below) is set to 0 repairs no such paths, and its
# change is reported without a margin to judge.
REPAIR_SWITCHES = {
    ("cts", "hold"): "CTS_REPAIR_HOLD",
}
FLOW_MARGINS = {
    ("place", "setup"): ("PLACE_SETUP_MARGIN",),
    ("cts", "setup"): ("CTS_SETUP_MARGIN",),
    ("cts", "hold"): ("CTS_HOLD_MARGIN", "HOLD_SLACK_MARGIN"),
    ("grt", "setup"): ("GRT_SETUP_MARGIN",),
    ("grt", "hold"): ("GRT_HOLD_MARGIN", "HOLD_SLACK_MARGIN"),
    ("eco", "hold"): ("ECO_HOLD_MARGIN",),
    ("eco", "setup"): ("ECO_SETUP_MARGIN",),
}

# Margins judged only where a settings file sets them. The flow's hold ECO
# repairs no setup, and a functional ECO repairs its own nets for setup to
# ECO_SETUP_MARGIN, which its report reads from the ECO's own settings file.
OPTIONAL_MARGINS = {("eco", "setup")}

# Extra margin that a stage gives one class of ends on top of the above.
# Where GRT_MACRO_HOLD_MARGIN is above 0, global route repairs SRAM inputs
# with that much more hold margin (flow/scripts/grt_setup.tcl), so those
# ends form a row of their own, judged against the sum.
CLASS_MARGINS = {
    ("grt", "hold"): ("GRT_MACRO_HOLD_MARGIN", "SRAM inputs"),
}

# Ends that a stage's margin leaves out, by the path group that the stage's
# timer gives them or, for INPUT_PORTS, by a worst path that starts at an
# input port: group, row name and the reason printed beside the row. The
# judged row takes the name in KEPT_NAMES.
INPUT_PORTS = "input port"
LEFT_OUT = {
    ("place", "setup"): ("path delay", "bounds",
                         "Ends under set_max_delay -ignore_clock_latency count from the ideal clock edge "
                         "at placement and from the mean clock arrival after the tree, so their change is "
                         "the tree's insertion delay. The clock tree's row judges them."),
    ("grt", "hold"): (INPUT_PORTS, "from inputs",
                      "The global route counts the input ports' budgets from the register that the clock "
                      "tree stage chose, and sign-off and the hold ECO from the routed tree's mean arrival, "
                      "so part of their change is the budget's. The hold ECO's row judges them."),
}
KEPT_NAMES = {("place", "setup"): "clocked", ("grt", "hold"): "from registers"}


def left_out(stage, check, entry):
    """Whether a stage's end, as (slack, startpoint, group), is one that its margin leaves out."""
    group = LEFT_OUT[(stage, check)][0]
    if group == INPUT_PORTS:
        return "/" not in entry[1]
    return entry[2] == group

# Credit for the later stages' repair that CI's placed timing allows, never
# more than the largest gain measured at a clocked end below the margin
RECOVERY_SETTINGS = {
    ("place", "setup"): "PLACE_SETUP_RECOVERY",
}

# Every endpoint that meets this stage's targets must pass sign-off
TARGET_STAGE = "grt"


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def plain(name):
    return name.replace("\\", "")


def keep_worst(table, check, name, slack, start, group):
    entry = table[check].get(name)
    if entry is None or slack < entry[0]:
        table[check][name] = (slack, start, group)


def signoff_slacks(path):
    """Worst setup and hold slack (ps) of each endpoint in sign-off's facts."""
    table = {"setup": {}, "hold": {}, "macro_pins": set()}
    if not os.path.exists(path):
        raise SystemExit(f"rc_margins: no sign-off timing at {path}")
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "macro_pin":
            table["macro_pins"].add(plain(fields[1]))
            continue
        if fields[0] != "slack":
            continue
        side, role, slack, endpoint = fields[1], fields[2], fields[4], fields[5]
        check = "setup" if side == "max" else "hold"
        if role in ROLES[check]:
            start = fields[6] if len(fields) > 6 else ""
            keep_worst(table, check, plain(endpoint), float(slack) * 1000.0, start, "")
    if not table["setup"] or not table["hold"]:
        raise SystemExit(f"rc_margins: {path} lacks setup or hold slacks")
    return table


def stage_slacks(path):
    """Worst setup and hold slack (ps) of each endpoint at a stage."""
    table = {"setup": {}, "hold": {}}
    if not os.path.exists(path):
        raise SystemExit(f"rc_margins: no stage timing at {path}")
    with open(path) as rows:
        header = rows.readline().rstrip("\n").split("\t")
        if header != ["side", "role", "slack", "endpoint", "startpoint", "group"]:
            raise SystemExit(f"rc_margins: {path} has an unknown header")
        for line in rows:
            side, role, slack, endpoint, start, group = line.rstrip("\n").split("\t")
            check = "setup" if side == "max" else "hold"
            if role in ROLES[check]:
                keep_worst(table, check, plain(endpoint), float(slack), start, group)
    return table


def hold_buffer_names(path):
    """Hold buffers of a stage's database, as the hold-buffer trace lists them."""
    if not os.path.exists(path):
        raise SystemExit(f"rc_margins: no hold-buffer list at {path}")
    with open(path) as rows:
        header = rows.readline().rstrip("\n").split("\t")
        if not header or header[0] != "buffer":
            raise SystemExit(f"rc_margins: {path} has an unknown header")
        return {line.split("\t", 1)[0].replace("\\", "") for line in rows if line.strip()}


def flow_settings(paths, overrides):
    values = {}
    for path in paths:
        for line in open(path):
            match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(-?[\d.]+)\s*$", line)
            if match:
                values[match.group(1)] = float(match.group(2))
    for item in overrides:
        name, value = item.split("=", 1)
        values[name] = float(value)
    return values


def percentile(ordered, share):
    return ordered[max(0, math.ceil(share * len(ordered)) - 1)]


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def report(args):
    settings = flow_settings(args.config, args.margin)
    names_given = dict(item.split("=", 1) for item in args.name)
    stage_names = {stage: names_given.get(stage, name) for stage, name in STAGE_NAMES.items()}
    views = [(mode, corner) for mode in args.mode for corner in args.corner]
    signoff = {view: signoff_slacks(os.path.join(args.signoff, view[0], view[1], "sta.tsv"))
               for view in views}
    timings = {(stage, view): stage_slacks(os.path.join(args.stages, stage, f"{view[0]}_{view[1]}.tsv"))
               for stage in args.stage for view in views}

    # Repair may swap a cell's equivalent input pins after a stage, so an
    # end on such a pin carries another name at the stage than at sign-off.
    # Where a cell has exactly one end that only the stage times and one
    # that only sign-off times, with the same startpoint, the stage's end is
    # taken under sign-off's name, and the pair is listed.
    swapped = []
    for (stage, view), stage_table in timings.items():
        for check in ("setup", "hold"):
            timed = stage_table[check]
            final = signoff[view][check]
            stage_only = {}
            final_only = {}
            for name in timed:
                if name not in final and cell_of(name) is not None:
                    stage_only.setdefault(cell_of(name), []).append(name)
            for name in final:
                if name not in timed and cell_of(name) is not None:
                    final_only.setdefault(cell_of(name), []).append(name)
            for cell, names in sorted(final_only.items()):
                if len(names) != 1 or len(stage_only.get(cell, [])) != 1:
                    continue
                old, new = stage_only[cell][0], names[0]
                if plain(timed[old][1]) == plain(final[new][1]):
                    timed[new] = timed.pop(old)
                    swapped.append((stage, view, check, old, new))

    # An ECO layout on an earlier run's stages holds ends of cells that the
    # start layout lacks, and ends whose worst path at sign-off can pass
    # through a net that the ECO added or reconnected, or starts or ends at
    # a register whose clock such a net reaches. The earlier stages timed
    # other paths to these, so both kinds are left out of the stages before
    # the ECO and judged at the ECO's own stage. A new end must be found
    # there; a changed one, being of a start cell, must be found at every
    # stage. A cell counts as new only when the start DEF lacks it, and an
    # end of a new cell that an earlier stage times means that the DEF is
    # not the stages' start.
    eco_ends = {(view, check): {} for view in views for check in ("setup", "hold")}
    earlier = []
    final_cells = None
    if args.start_def:
        if args.new_at not in args.stage or not args.final_def:
            raise SystemExit("rc_margins: --start-def needs --final-def and --new-at with one of the stages")
        earlier = args.stage[:args.stage.index(args.new_at)]
        start = read_def(args.start_def)
        final = read_def(args.final_def)
        final_cells = final[0]
        arcs = read_arcs(os.path.join(args.signoff, views[0][0], views[0][1], "sta.tsv"))
        reach = Reach(final, changed_nets(start, final), arcs)
        for (view, check), marked in eco_ends.items():
            for name, (_, from_pin, _) in signoff[view][check].items():
                if cell_of(name) is not None and cell_of(name) not in final_cells:
                    raise SystemExit(f"rc_margins: {name} of sign-off is not in {args.final_def}, "
                                     f"so that DEF is not the final layout")
                if cell_of(name) is not None and cell_of(name) not in start[0]:
                    marked[name] = "new"
                elif reach.changes(name, plain(from_pin)):
                    marked[name] = "changed"
            for stage in earlier:
                found = sorted(name for name, kind in marked.items()
                               if kind == "new" and name in timings[(stage, view)][check])
                if found:
                    raise SystemExit(f"rc_margins: {len(found)} {check} ends of cells that {args.start_def} "
                                     f"lacks are timed at {stage} in {view[0]} {view[1]}, for example "
                                     f"{found[0]}, so that DEF is not the start of the stages")
    # Hold buffers that a later stage inserts lengthen the paths through
    # them after the stage has timed them. The repair keeps such a path's
    # setup above its own margin, and the stage that inserted the buffers
    # times the padded path, so a setup row before it leaves out every end
    # whose worst sign-off path can pass a buffer that its database lacks.
    padded = {}
    if args.hold_final:
        if not args.final_def:
            raise SystemExit("rc_margins: --hold-final needs --final-def")
        final_layout = read_def(args.final_def)
        arcs = read_arcs(os.path.join(args.signoff, views[0][0], views[0][1], "sta.tsv"))
        final_buffers = hold_buffer_names(args.hold_final)
        for item in args.hold_stage:
            stage, path = item.split("=", 1)
            if stage not in args.stage:
                raise SystemExit(f"rc_margins: --hold-stage {stage} is not one of the stages")
            later = final_buffers - hold_buffer_names(path)
            missing = sorted(name for name in later if name not in final_layout[0])
            if missing:
                raise SystemExit(f"rc_margins: hold buffer {missing[0]} of {args.hold_final} is not in {args.final_def}")
            seeds = {net for net, pins in final_layout[1].items()
                     if any(cell in later for cell, _ in pins)}
            reach = Reach(final_layout, seeds, arcs)
            for view in views:
                padded[(stage, view)] = {name for name, (_, from_pin, _) in signoff[view]["setup"].items()
                                         if reach.changes(name, plain(from_pin))}
            print(f"rc_margins: {len(later)} hold buffers inserted after the {STAGE_NAMES[stage]} stage")

    checks = [(stage, check) for stage in args.stage for check in ("setup", "hold")
              if not (stage == "place" and check == "hold")]
    # A stage and check with a class margin gives two rows: the class's ends
    # and all other ends, which together are the stage's ends. Each row
    # takes the worst endpoints of its own class in each view. A stage whose
    # margin leaves a class out splits the same way, and only the first row
    # is judged.
    rows_wanted = []
    for stage, check in checks:
        if (stage, check) in CLASS_MARGINS and settings.get(CLASS_MARGINS[(stage, check)][0], 0) > 0:
            rows_wanted += [(stage, check, "other"), (stage, check, "macro")]
            for view in views:
                if not signoff[view]["macro_pins"]:
                    raise SystemExit(f"rc_margins: sign-off's timing of {view[0]} {view[1]} lists no macro pin")
        elif (stage, check) in LEFT_OUT:
            rows_wanted += [(stage, check, "kept"), (stage, check, "left")]
        else:
            rows_wanted.append((stage, check, None))

    classes = any(cls in ("other", "macro") for _, _, cls in rows_wanted)
    print(f"Stage margins of {args.run}: for each sign-off mode, corner and check, the "
          f"{args.count} worst endpoints at sign-off"
          + (", of each class where a stage gives one a margin of its own" if classes else ""))
    print("Optimism is stage slack minus sign-off slack, in ps.")
    print()
    for view in views:
        for check in ("setup", "hold"):
            worst = sorted(signoff[view][check].values())
            window = worst[:args.count]
            print(f"  sign-off {view[0]:5} {view[1]} {check:5}  {len(worst):6d} endpoints, worst "
                  f"{window[0][0]:+8.1f}, {len(window)}th {window[-1][0]:+8.1f}")
    print()
    if swapped:
        print(f"Ends matched across a swap of equivalent input pins: {len(swapped)}")
        for stage, view, check, old, new in swapped[:10]:
            print(f"  {STAGE_NAMES[stage]:20}{check:7}{view[0]} {view[1]}  {old} at the stage, {new} at sign-off")
        print()

    failed = []
    rows = {}
    optimistic = []
    for stage, check, cls in rows_wanted:
        row = {"views": {}, "window": [], "all": [], "lost": [], "new": 0, "changed": 0, "met": 0, "failing": [],
               "worst": None, "below": 0, "gain": None, "padded": 0, "padded_worst": None}
        names = FLOW_MARGINS.get((stage, check), ())
        switch = REPAIR_SWITCHES.get((stage, check))
        if (switch and settings.get(switch, 1) == 0) or cls == "left":
            names = ()
        margin_name = next((name for name in names if name in settings), None)
        margin = settings.get(margin_name)
        if names and margin is None and (stage, check) in OPTIONAL_MARGINS:
            names = ()
        if names and margin is None:
            raise SystemExit(f"rc_margins: none of {', '.join(names)} is set in {' '.join(args.config)}")
        if cls == "macro" and margin is not None:
            extra = CLASS_MARGINS[(stage, check)][0]
            if extra not in settings:
                raise SystemExit(f"rc_margins: {extra} is not set in {' '.join(args.config)}")
            margin_name = f"{margin_name} + {extra}"
            margin += settings[extra]
        recovery_name = RECOVERY_SETTINGS.get((stage, check)) if margin is not None else None
        if recovery_name and recovery_name not in settings:
            raise SystemExit(f"rc_margins: {recovery_name} is not set in {' '.join(args.config)}")
        for view in views:
            timed = timings[(stage, view)][check]
            if not timed:
                raise SystemExit(f"rc_margins: no {check} endpoint timed at {stage} in {view[0]} {view[1]}")
            macro_pins = signoff[view]["macro_pins"]
            final = signoff[view][check]
            if cls in ("other", "macro"):
                final = {name: value for name, value in final.items()
                         if (name in macro_pins) == (cls == "macro")}
            elif cls is not None:
                # An end missing at the stage stays in the judged row, as lost
                final = {name: value for name, value in final.items()
                         if (name in timed and left_out(stage, check, timed[name])) == (cls == "left")}
            marked = eco_ends[(view, check)] if stage in earlier else {}
            row["new"] += sum(1 for name in final if marked.get(name) == "new")
            row["changed"] += sum(1 for name in final if marked.get(name) == "changed")

            # An end of sign-off that the stage lacks fails the row, in or
            # beyond the window
            row["lost"] += [(view, name) for name in sorted(final)
                            if name not in timed and marked.get(name) != "new"]

            # The window stays the worst ends at sign-off, and the ECO's own
            # ends in it are skipped
            ranked = sorted(final, key=lambda name: (final[name][0], name))
            view_max = None
            padded_ends = padded.get((stage, view), set()) if check == "setup" else set()
            for name in ranked[:args.count]:
                if name not in timed or name in marked:
                    continue
                change = timed[name][0] - final[name][0]
                if name in padded_ends:
                    if view[0] in args.setup_mode:
                        row["padded"] += 1
                        if row["padded_worst"] is None or change > row["padded_worst"][0]:
                            row["padded_worst"] = (change, view, name, timed[name][1])
                    continue
                if view_max is None or change > view_max:
                    view_max = change
                if check == "setup" and view[0] not in args.setup_mode:
                    continue
                row["window"].append(change)
                if row["worst"] is None or change > row["worst"][0]:
                    row["worst"] = (change, view, name, timed[name][1])
                optimistic.append((change, (stage, check, cls), view, name, timed[name][1]))
            row["views"][view] = view_max

            # Every endpoint, against the flow's target of the stage
            for name, (slack, _, _) in final.items():
                if name in marked:
                    continue
                if name not in timed:
                    if margin is not None and slack < 0:
                        row["failing"].append((view, name, None, slack))
                    continue
                row["all"].append(timed[name][0] - slack)
                if margin is not None and timed[name][0] >= margin:
                    row["met"] += 1
                    if slack < 0:
                        row["failing"].append((view, name, timed[name][0], slack))

                # Slack that the later stages gave an end below the target
                if recovery_name and timed[name][0] < margin and view[0] in args.setup_mode:
                    row["below"] += 1
                    gain = slack - timed[name][0]
                    if row["gain"] is None or gain > row["gain"][0]:
                        row["gain"] = (gain, view, name, timed[name][1])
        label = stage_names[stage]
        if cls == "macro":
            label += ", " + CLASS_MARGINS[(stage, check)][1]
        elif cls == "kept":
            label += ", " + KEPT_NAMES[(stage, check)]
        elif cls == "left":
            label += ", " + LEFT_OUT[(stage, check)][1]
        if not row["window"]:
            raise SystemExit(f"rc_margins: no endpoint of sign-off found for the row {label}")
        row["label"] = label
        row["margin_name"] = margin_name
        row["margin"] = margin
        row["recovery_name"] = recovery_name
        row["measured"] = max(0, math.ceil(max(row["window"])))
        rows[(stage, check, cls)] = row

    # Column widths: those of a report without class rows, wider with them
    lw = max(20, max(len(row["label"]) for row in rows.values()) + 1)
    sw = 26 if not classes else 46

    # Largest optimism by view
    heads = "".join(f"{view[0] + ' ' + view[1]:>11}" for view in views)
    print("Largest optimism among the worst endpoints of each view:")
    print(f"{'Stage':{lw}}{'Check':7}{heads}{'All ends':>11}{'Lost':>6}"
          + (f"{'New':>6}{'Changed':>9}" if earlier else ""))
    for (stage, check, cls), row in rows.items():
        cells = "".join(f"{row['views'][view]:+11.1f}" if row["views"][view] is not None else f"{'--':>11}"
                        for view in views)
        print(f"{row['label']:{lw}}{check:7}{cells}{max(row['all']):+11.1f}{len(row['lost']):6d}"
              + (f"{row['new']:6d}{row['changed']:9d}" if earlier else ""))
    print("Lost counts the endpoint views of sign-off that the stage does not time, over every end"
          + (". New and Changed count those that the stages before the ECO leave to it (below)."
             if earlier else "."))
    for (stage, check, cls), row in rows.items():
        if row["lost"]:
            view, name = row["lost"][0]
            failed.append(f"{row['label']} {check}: {len(row['lost'])} endpoint views of sign-off not found "
                          f"at the stage, the first {view[0]} {view[1]} {name}")

    # Ends that a stage times and sign-off does not. With the final DEF,
    # those of cells that the final layout removed are listed and pass.
    gone = []
    for stage in args.stage:
        for view in views:
            for check in ("setup", "hold"):
                gone += [(stage, view, check, name) for name in sorted(timings[(stage, view)][check])
                         if name not in signoff[view][check]]
    removed = [item for item in gone if final_cells is not None
               and cell_of(item[3]) is not None and cell_of(item[3]) not in final_cells]
    if not gone:
        print("Every endpoint timed at a stage is timed at sign-off.")
    else:
        print(f"Endpoint views timed at a stage and not at sign-off: {len(gone)}, "
              f"{len(removed)} of them of cells that the final layout lacks")
        for stage, view, check, name in gone[:10]:
            reason = "cell removed" if (stage, view, check, name) in removed else "missing at sign-off"
            print(f"  {stage_names[stage]:{lw}}{check:7}{view[0]} {view[1]}  {name}  ({reason})")
        if len(gone) > len(removed):
            failed.append(f"{len(gone) - len(removed)} endpoint views timed at a stage are missing at sign-off")
    print()

    # Distribution over all views
    print("Optimism over the worst endpoints of all views:")
    print(f"{'Stage':{lw}}{'Check':7}{'Ends':>7}{'Min':>8}{'P1':>8}{'Median':>8}{'Mean':>8}{'P99':>8}{'Max':>8}")
    for (stage, check, cls), row in rows.items():
        change = sorted(row["window"])
        print(f"{row['label']:{lw}}{check:7}{len(change):7d}{change[0]:+8.1f}"
              f"{percentile(change, 0.01):+8.1f}{percentile(change, 0.5):+8.1f}"
              f"{sum(change) / len(change):+8.1f}{percentile(change, 0.99):+8.1f}{change[-1]:+8.1f}")
    print()

    # Measured margins against the flow's
    print(f"Margins: the largest optimism measured on {args.run}, rounded up, against the flow's settings")
    print(f"{'Stage':{lw}}{'Check':7}{'Measured':>9}  {'Flow setting':{sw}}{'Verdict':10}Set by")
    for (stage, check, cls), row in rows.items():
        change, view, name, start = row["worst"]
        if row["margin_name"]:
            setting = f"{row['margin_name']} = {row['margin']:g}"
            verdict = "covers" if row["margin"] >= row["measured"] else "below"
            if verdict != "covers":
                failed.append(f"{row['label']} {check}: {setting}, measured {row['measured']}")
        else:
            setting, verdict = "none", "left out" if cls == "left" else "--"
        if row["lost"]:
            verdict = "lost ends"
        print(f"{row['label']:{lw}}{check:7}{row['measured']:9d}  {setting:{sw}}{verdict:10}"
              f"{view[0]} {view[1]}, {name} from {start} ({change:+.1f})")

    # Ends left out of a margin, and the repair credit of a judged row
    for (stage, check, cls), row in rows.items():
        if row["padded"]:
            change, view, name, start = row["padded_worst"]
            print(f"  {row['label']} setup, hold-padded left out: {row['padded']} endpoint views in "
                  f"{' '.join(args.setup_mode)} whose worst path can pass a hold buffer inserted after the stage, "
                  f"largest change {change:+.1f} ({view[0]} {view[1]}, {name} from {start}). The stage that "
                  f"inserts the buffers times these paths with them, and its repair keeps their setup above "
                  f"its own margin.")
        if cls == "left":
            print(f"  {row['label']} left out: {len(row['window'])} endpoint views in "
                  f"{' '.join(args.setup_mode) if check == 'setup' else 'every mode'}, largest change "
                  f"{row['worst'][0]:+.1f}. {LEFT_OUT[(stage, check)][2]}")
        if row["recovery_name"]:
            setting = f"{row['recovery_name']} = {settings[row['recovery_name']]:g}"
            if row["gain"] is None:
                print(f"  {row['label']}: no end below {row['margin_name']}, so {setting} is not measured")
                continue
            gain, view, name, start = row["gain"]
            within = settings[row["recovery_name"]] <= math.floor(gain)
            print(f"  {row['label']}: {row['below']} endpoint views below {row['margin_name']}, largest gain "
                  f"to sign-off {gain:+.1f} ({view[0]} {view[1]}, {name} from {start}), "
                  f"{setting} {'within' if within else 'above'}")
            if not within:
                failed.append(f"{row['label']} {check}: {setting}, largest gain measured {math.floor(gain)}")
    print()

    # Endpoints that met the flow's target and still fail
    print("Endpoints that meet a stage's flow target, in every view, and their sign-off result:")
    print(f"{'Stage':{lw}}{'Check':7}{'Target':>8}{'Met':>9}{'Fail':>6}  Judged")
    for (stage, check, cls), row in rows.items():
        if row["margin_name"] is None:
            continue
        # The ECO's ends are judged at the stage that made them
        judged = stage == TARGET_STAGE
        judged_new = bool(earlier) and stage == args.new_at and not judged
        failing_new = [item for item in row["failing"] if item[1] in eco_ends[(item[0], check)]]
        print(f"{row['label']:{lw}}{check:7}{row['margin']:8g}{row['met']:9d}{len(row['failing']):6d}  "
              f"{'yes' if judged else 'ECO ends' if judged_new else 'no'}")
        for view, name, slack, final in row["failing"][:5]:
            at_stage = "not found" if slack is None else f"{slack:+.1f}"
            print(f"    {view[0]} {view[1]} {name}: {at_stage} at the stage, {final:+.1f} at sign-off")
        if judged and row["failing"]:
            failed.append(f"{row['label']} {check}: {len(row['failing'])} endpoints met "
                          f"{row['margin_name']} and fail at sign-off")
        if judged_new and failing_new:
            failed.append(f"{row['label']} {check}: {len(failing_new)} new or changed endpoints met "
                          f"{row['margin_name']} and fail at sign-off")
    print()

    if earlier:
        eco_ends_report(args, views, signoff, timings, eco_ends, earlier, stage_names)

    print("Most optimistic endpoints:")
    optimistic.sort(key=lambda item: -item[0])
    for key, row in rows.items():
        shown = [item for item in optimistic if item[1] == key][:args.show]
        for change, _, view, name, start in shown:
            print(f"  {row['label']:{lw}}{key[1]:7}{change:+8.1f}  {view[0]} {view[1]}  {name} from {start}")

    if failed:
        print()
        for line in failed:
            print(f"rc_margins: miss: {line}")
        sys.exit(1)


def eco_ends_report(args, views, signoff, timings, eco_ends, earlier, stage_names):
    """The new and changed ends with their worst sign-off slack, and the
    slack at the ECO's stage and at the last stage before it in that view.
    Every new end is printed, and the changed ones that the last earlier
    stage reads most optimistic; all go to the --eco-ends file."""
    label = stage_names[args.new_at]
    last = earlier[-1]
    before = [stage_names[stage] for stage in earlier]
    before = ", ".join(before[:-1]) + " and " + before[-1] if len(before) > 1 else before[0]
    table = []
    for kind in ("new", "changed"):
        names = sorted({name for marked in eco_ends.values() for name, value in marked.items() if value == kind})
        for name in names:
            for check in ("setup", "hold"):
                present = [(signoff[view][check][name][0], view) for view in views
                           if eco_ends[(view, check)].get(name) == kind]
                if not present:
                    continue
                slack, view = min(present)
                at_stage = [timings[(stage, view)][check].get(name) for stage in (args.new_at, last)]
                at_stage = [None if value is None else value[0] for value in at_stage]
                table.append((kind, name, check, len(present), slack, view, *at_stage))
    if args.eco_ends:
        with open(args.eco_ends, "w") as out:
            out.write("kind\tendpoint\tcheck\tviews\tsignoff\tview\tat_eco\tat_last\n")
            for kind, name, check, count, slack, view, at_eco, at_last in table:
                out.write("\t".join([kind, name, check, str(count), f"{slack:.2f}", f"{view[0]} {view[1]}",
                                     "-" if at_eco is None else f"{at_eco:.2f}",
                                     "-" if at_last is None else f"{at_last:.2f}"]) + "\n")

    titles = {"new": f"Endpoints of cells that {args.start_def} lacks",
              "changed": "Endpoints whose worst sign-off path the ECO changed in a view"}
    for kind in ("new", "changed"):
        rows = [row for row in table if row[0] == kind]
        names = {row[1] for row in rows}
        if not rows:
            print(f"{titles[kind]}: none.")
            print()
            continue
        print(f"{titles[kind]}: {len(names)} endpoints, {len(rows)} with their checks, left out at "
              f"{before} and judged at {label} alone.")
        if kind == "changed":
            # The most optimistic at the last earlier stage, which is what
            # that stage would have measured
            rows = sorted(rows, key=lambda row: -(row[7] - row[4]) if row[7] is not None else 0)[:args.show_changed]
            print(f"The {len(rows)} that {stage_names[last]} reads most optimistic against sign-off:")
        print(f"Worst sign-off slack over the views, and the slack of each stage in that view, in ps:")
        width = max(len(row[1]) for row in rows) + 2
        print(f"  {'Endpoint':{width}}{'Check':7}{'Views':>6}{'Sign-off':>10}  {'View':10}"
              f"{label:>16}{stage_names[last]:>16}")
        for _, name, check, count, slack, view, at_eco, at_last in rows:
            cells = ["not found" if value is None else f"{value:+.1f}" for value in (at_eco, at_last)]
            print(f"  {name:{width}}{check:7}{count:6d}{slack:+10.1f}  {view[0] + ' ' + view[1]:10}"
                  f"{cells[0]:>16}{cells[1]:>16}")
        print()


# ----------------------------------------------------------------------------
# Placed timing
# ----------------------------------------------------------------------------

def placed(args):
    settings = flow_settings(args.config, args.margin)
    for name in ("PLACE_SETUP_MARGIN", "PLACE_SETUP_RECOVERY"):
        if name not in settings:
            raise SystemExit(f"rc_margins: {name} is not set in {' '.join(args.config)}")
    margin = settings["PLACE_SETUP_MARGIN"]
    recovery = settings["PLACE_SETUP_RECOVERY"]
    group, left_name, reason = LEFT_OUT[("place", "setup")]
    timed = stage_slacks(args.timing)["setup"]
    clocked = sorted((slack, name, start) for name, (slack, start, kind) in timed.items() if kind != group)
    bounds = sorted((slack, name, start) for name, (slack, start, kind) in timed.items() if kind == group)
    if not clocked:
        raise SystemExit(f"rc_margins: no clocked setup endpoint in {args.timing}")

    # The worst clocked end less the margin is the least that sign-off can
    # be expected to give it before any repair
    worst, name, start = clocked[0]
    floor = worst - margin
    below = sum(1 for slack, _, _ in clocked if slack < margin)
    passed = floor >= -recovery
    print(f"Placed timing of {args.run}, {args.view}, ideal clocks and the placement estimate, in ps")
    print()
    print(f"  {'Class':18}{'Ends':>7}{'Worst':>9}  Endpoint")
    print(f"  {'clocked':18}{len(clocked):7d}{worst:+9.1f}  {name} from {start}")
    if bounds:
        print(f"  {left_name + ', left out':18}{len(bounds):7d}{bounds[0][0]:+9.1f}  {bounds[0][1]} from {bounds[0][2]}")
    print()
    print(f"Clocked ends below PLACE_SETUP_MARGIN = {margin:g}: {below}, which the later stages must repair.")
    print(f"Worst clocked slack less the margin: {floor:+.1f}, allowed down to "
          f"-PLACE_SETUP_RECOVERY = -{recovery:g}.")
    if bounds:
        print(f"The {left_name} are left out. {reason}")
    print()
    print("Worst clocked endpoints, placed slack and the same less the margin:")
    for slack, name, start in clocked[:args.show]:
        print(f"  {slack:+8.1f} {slack - margin:+8.1f}  {name} from {start}")
    print()
    if not passed:
        print(f"rc_margins: miss: placed worst clocked setup {worst:+.1f} less PLACE_SETUP_MARGIN = {margin:g} "
              f"is {floor:+.1f}, below -{recovery:g}")
        sys.exit(1)
    print("rc_margins: placed timing within the placement margin and the later stages' recovery")


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)

report_parser = commands.add_parser("report", help="slack change and margin of each stage")
report_parser.add_argument("--signoff", required=True, help="sign-off timing folder (MODE/CORNER/sta.tsv)")
report_parser.add_argument("--stages", required=True, help="folder of STAGE/MODE_CORNER.tsv")
report_parser.add_argument("--stage", nargs="+", required=True, choices=sorted(STAGE_NAMES))
report_parser.add_argument("--mode", nargs="+", default=["func", "shift"])
report_parser.add_argument("--corner", nargs="+", default=["SS", "FF"])
report_parser.add_argument("--setup-mode", nargs="+", default=["func"],
                           help="modes whose setup change sets a margin; shift runs at 10 ns, far from failing")
report_parser.add_argument("--count", type=int, default=1000, help="worst endpoints of each view")
report_parser.add_argument("--config", nargs="+", required=True,
                           help="the flow's settings (config.mk) and the placement margin (margins.mk)")
report_parser.add_argument("--margin", nargs="*", default=[], help="NAME=ps in place of the file's value")
report_parser.add_argument("--run", required=True, help="run named in the report")
report_parser.add_argument("--show", type=int, default=3, help="optimistic endpoints listed a row")
report_parser.add_argument("--name", nargs="*", default=[], help="STAGE=label in place of the stage's own name")
report_parser.add_argument("--start-def", help="DEF of the layout that an ECO started from; ends of cells "
                           "that it lacks are new")
report_parser.add_argument("--final-def", help="DEF of the final layout, whose removed cells may lose ends")
report_parser.add_argument("--new-at", default="eco", help="stage of the final layout, which new ends must reach")
report_parser.add_argument("--eco-ends", help="TSV of every new and changed end")
report_parser.add_argument("--hold-final", help="hold buffers of the final database (the hold-buffer trace's TSV)")
report_parser.add_argument("--hold-stage", nargs="*", default=[],
                           help="STAGE=TSV of the hold buffers of a stage's database, whose setup row leaves "
                                "out the ends that later hold buffers pad")
report_parser.add_argument("--show-changed", type=int, default=10, help="changed ends listed")
report_parser.set_defaults(handler=report)

placed_parser = commands.add_parser("placed", help="placed setup against the placement margin")
placed_parser.add_argument("--timing", required=True, help="placement stage file of one view (MODE_CORNER.tsv)")
placed_parser.add_argument("--view", required=True, help="mode and corner named in the report")
placed_parser.add_argument("--config", nargs="+", required=True, help="settings files that hold the margin")
placed_parser.add_argument("--margin", nargs="*", default=[], help="NAME=ps in place of the file's value")
placed_parser.add_argument("--run", required=True, help="run named in the report")
placed_parser.add_argument("--show", type=int, default=5, help="worst clocked endpoints listed")
placed_parser.set_defaults(handler=placed)

arguments = parser.parse_args()
arguments.handler(arguments)
