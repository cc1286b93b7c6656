#!/usr/bin/env python3
"""Writes the design files of an ECO revision's tree.

Each designs/NAME.json of the tree names its files from the project's root: a
file that the revision changed, or that differs from the project's copy, is
named inside the tree, and every other keeps its project path. The bench's
runs read their case files from the tree, and some runs take a case of their
own (--case-run CASE PLUSARGS); case files that the base list lacks are added
to the bench's data.
"""

import argparse
import filecmp
import glob
import json
import os
import sys


def tree_path(tree, path):
    """The path that a design file names: the project's, or the tree's where they differ."""
    inside = os.path.join(tree, path)
    if not os.path.exists(inside):
        raise SystemExit(f"tree_designs: {inside} does not exist")
    if os.path.exists(path) and filecmp.cmp(path, inside, shallow=False):
        return path
    return inside


def rewrite(tree, design, case_runs):
    for key in ("files", "inc"):
        design[key] = [tree_path(tree, path) for path in design.get(key) or []]
    for key in ("spec", "model"):
        if design.get(key):
            design[key] = tree_path(tree, design[key])
    flow = design.get("flow") or {}
    if flow.get("sdc"):
        flow["sdc"] = [tree_path(tree, path) for path in flow["sdc"]]
    bench = design.get("bench")
    if not bench:
        return
    for key in ("files", "inc"):
        bench[key] = [tree_path(tree, path) for path in bench.get(key) or []]
    cases = os.path.join(tree, "tests", "cases")
    data = [tree_path(tree, path) for path in bench.get("data") or []]
    listed = {os.path.basename(path) for path in data}
    for path in sorted(glob.glob(os.path.join(cases, "*.hex"))):
        if os.path.basename(path) not in listed:
            data.append(path)
    bench["data"] = data
    runs = []
    found = set()
    for plusargs in bench["plusargs"]:
        extra = [f"+cases={cases}"]
        for case, run in case_runs:
            if plusargs == run:
                extra.append(f"+case={case}")
                found.add(run)
        runs.append(" ".join([plusargs] + extra))
    missing = [run for _, run in case_runs if run not in found]
    if missing:
        raise SystemExit(f"tree_designs: no run '{missing[0]}' in the bench's list")
    bench["plusargs"] = runs


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--tree", required=True, help="the revision's tree, from the project's root")
    parser.add_argument("--case-run", nargs=2, action="append", default=[], metavar=("CASE", "PLUSARGS"),
                        help="a run of the base list that takes this case")
    options = parser.parse_args()
    paths = sorted(glob.glob(os.path.join(options.tree, "designs", "*.json")))
    if not paths:
        raise SystemExit(f"tree_designs: no design files in {options.tree}/designs")
    for path in paths:
        with open(path) as handle:
            design = json.load(handle)
        rewrite(options.tree, design, options.case_run)
        with open(path, "w") as handle:
            json.dump(design, handle, indent=2)
            handle.write("\n")
        print(f"tree_designs: wrote {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
