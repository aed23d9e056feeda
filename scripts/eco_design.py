#!/usr/bin/env python3
# ------------------------------------------------------------------
# eco_design.py  Design description of the patched copy
# ------------------------------------------------------------------
"""Writes the design description of a patched copy of the RTL and bench.

Files under rtl/ and tb/ are taken from the copy, and the bench gets the
extra runs that the patch brings.
"""
import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design")
    parser.add_argument("--copy", required=True, help="folder of the patched copy, from the project's root")
    parser.add_argument("--run", action="append", default=[], help="plusargs of an added bench run")
    args = parser.parse_args()

    with open(args.design) as file:
        design = json.load(file)

    def moved(path):
        if path.startswith(("rtl/", "tb/")):
            return f"{args.copy}/{path}"
        return path

    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    for run in args.run:
        if run in design["bench"]["plusargs"]:
            sys.exit(f"eco_design: {run} is already a run of {args.design}")
        design["bench"]["plusargs"].append(run)
    if any(path.startswith(("rtl/", "tb/")) for path in design["files"] + design["bench"]["files"]):
        sys.exit("eco_design: a file still points into the unpatched tree")

    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write("\n")


if __name__ == "__main__":
    main()
