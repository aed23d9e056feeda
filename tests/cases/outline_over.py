#!/usr/bin/env python3
# ------------------------------------------------------------------
# outline_over.py  Outline report of a netlist over the window
# ------------------------------------------------------------------
"""Prints an outline report whose synthesized cells take OVER um2 more
than the utilization window's upper end, with its utilization recomputed,
for the bad case of the floorplan check."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("outline")
    parser.add_argument("--over", type=float, required=True, help="um2 above the window's upper end")
    parser.add_argument("--upper", type=float, default=52.5, help="upper end of the window, percent")
    args = parser.parse_args()

    figures = {}
    lines = open(args.outline).read().splitlines()
    for line in lines:
        name, value = line.split()
        figures[name] = float(value)
    core = figures["core_area_um2"]
    cells = args.upper / 100.0 * core - figures["macro_area_um2"] + args.over
    figures["cell_area_um2"] = cells
    figures["utilization_pct"] = 100.0 * (cells + figures["macro_area_um2"]) / core
    if figures["utilization_pct"] <= args.upper:
        sys.exit("outline_over: the case does not leave the window")
    for line in lines:
        name = line.split()[0]
        print(f"{name:<22} {figures[name]:10.2f}")


if __name__ == "__main__":
    main()
