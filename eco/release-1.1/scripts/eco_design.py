#!/usr/bin/env python3
# ============================================================================
# eco_design.py -- design file of the patched copy pointed at it
# ============================================================================

import argparse
import json
import os
import sys


def repoint(value, root, copied):
    if isinstance(value, dict):
        return {key: repoint(item, root, copied) for key, item in value.items()}
    if isinstance(value, list):
        return [repoint(item, root, copied) for item in value]
    if isinstance(value, str) and value.split("/")[0] in copied:
        if not os.path.exists(os.path.join(root, value)):
            sys.exit(f"eco_design: {value} is not in the copy {root}")
        return f"{root}/{value}"
    return value


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--root", required=True)
    parser.add_argument("--copied", nargs="+", required=True)
    args = parser.parse_args()

    root = os.path.normpath(args.root)
    with open(args.design) as file:
        design = json.load(file)
    copied = {name for name in args.copied if os.path.isdir(os.path.join(root, name))}
    design = repoint(design, root, copied)

    # The bench reads its cases relative to the project root, so every run
    # is pointed at the copy's own cases
    cases = os.path.join(root, "tests", "cases")
    if not os.path.isdir(cases):
        sys.exit(f"eco_design: the copy has no {cases}")
    bench = design.get("bench", {})
    if not bench.get("plusargs"):
        sys.exit(f"eco_design: {args.design} names no bench runs")
    bench["plusargs"] = [f"{runs} +cases={cases}" for runs in bench["plusargs"]]

    with open(args.design, "w") as file:
        json.dump(design, file, indent=2)
        file.write("\n")

    moved = json.dumps(design).count(f'"{root}/')
    print(f"eco_design: {moved} paths of {args.design} point into {root}, "
          f"and {len(bench['plusargs'])} bench runs read the cases in {cases}")


if __name__ == "__main__":
    main()
