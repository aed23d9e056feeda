#!/usr/bin/env python3
# ------------------------------------------------------------------
# grade_design.py  Design description of a clock grade
# ------------------------------------------------------------------
"""Writes the design description of a clock grade from that of the release
whose function it keeps: the same RTL, the bench from the grade's own copy
where one is given, one clock's period and target, and the grade's own flow
constraints."""
import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design")
    parser.add_argument("--clock", required=True, help="PORT=PERIOD_NS, the clock that the grade moves")
    parser.add_argument("--flow-sdc", required=True, help="the grade's flow constraints")
    parser.add_argument("--bench", help="FROM=TO, the release's bench folder and the grade's copy of it")
    args = parser.parse_args()

    with open(args.design) as file:
        design = json.load(file)

    port, period = args.clock.split("=")
    period = float(period)
    moved = [clock for clock in design["clocks"] if clock["port"] == port]
    if len(moved) != 1:
        sys.exit(f"grade_design: {port} is not a clock of {args.design}")
    moved[0]["period_ns"] = period
    moved[0]["target_ns"] = period
    design["flow"]["sdc"] = [args.flow_sdc]

    if args.bench:
        source, copy = (folder.rstrip("/") + "/" for folder in args.bench.split("="))
        files = design["bench"]["files"]
        moved = [name for name in files if name.startswith(source)]
        if len(moved) != len(files):
            sys.exit(f"grade_design: bench files outside {source}: "
                     + " ".join(name for name in files if not name.startswith(source)))
        design["bench"]["files"] = [copy + name[len(source):] for name in files]

    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write("\n")


if __name__ == "__main__":
    main()
