#!/usr/bin/env python3
# ------------------------------------------------------------------
# spares_island_removed.py  Copy of a DEF without one spare island
# ------------------------------------------------------------------
"""Writes a copy of a DEF from which every component and net of one spare
island is removed, for the bad case of the spare check. The island is
named, or else it is the one nearest the core's centre that is the nearest
island of at least one flip-flop."""
import argparse
import math
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import check_spares as spares


def core_centre(text, design):
    rows = re.findall(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    if not rows:
        sys.exit("spares_island_removed: no ROW in the DEF")
    left = bottom = math.inf
    right = top = -math.inf
    for site, x, y, across, up, step_x, step_y in rows:
        if site not in design.sites:
            sys.exit(f"spares_island_removed: site {site} is in no LEF")
        width, height = design.sites[site]
        x, y = int(x) / design.dbu, int(y) / design.dbu
        left, bottom = min(left, x), min(bottom, y)
        right = max(right, x + (int(across) - 1) * int(step_x) / design.dbu + width)
        top = max(top, y + (int(up) - 1) * int(step_y) / design.dbu + height)
    return (left + right) / 2, (bottom + top) / 2


def default_island(text, design):
    index = design.index()
    nearest = {}
    for flip_flop in design.flip_flops:
        distance, point = index.nearest(*flip_flop.centre)
        if point:
            island = design.island_of(point[2])
            nearest[island] = nearest.get(island, 0) + 1
    centre_x, centre_y = core_centre(text, design)
    choices = []
    for island in nearest:
        gates = design.islands[island]["gates"]
        x = sum(gate.centre[0] for gate in gates) / len(gates)
        y = sum(gate.centre[1] for gate in gates) / len(gates)
        choices.append((math.hypot(x - centre_x, y - centre_y), island))
    if not choices:
        sys.exit("spares_island_removed: no flip-flop has a spare gate")
    distance, island = min(choices)
    return island, f"nearest island of {nearest[island]} flip-flops, {distance:.2f} um from the core's centre"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--island")
    args = parser.parse_args()

    try:
        design = spares.Design(args.def_path, args.lef)
    except spares.InputError as error:
        sys.exit(f"spares_island_removed: {error}")
    text = open(args.def_path).read()

    if args.island:
        island, why = args.island, "named"
    else:
        island, why = default_island(text, design)
    if island not in design.islands:
        sys.exit(f"spares_island_removed: no island {island}")
    members = {c.name for c in design.spares.values() if spares.SPARE_NAME.match(c.name)
               and design.island_of(c) == island}

    # components
    start = re.search(r"^COMPONENTS\s+\d+\s*;", text, re.M)
    end = re.search(r"^END COMPONENTS", text, re.M)
    statements = text[start.end():end.start()].split(";")
    kept = [statement for statement in statements[:-1] if statement.split()[1] not in members]
    components = f"COMPONENTS {len(kept)} ;" + "".join(statement + ";" for statement in kept) + statements[-1]

    # nets, and the island's pins on any other net
    start_nets = re.search(r"^NETS\s+\d+\s*;", text, re.M)
    end_nets = re.search(r"^END NETS", text, re.M)
    if not start_nets or not end_nets:
        sys.exit("spares_island_removed: no NETS section")
    statements = text[start_nets.end():end_nets.start()].split(";")
    prefix = f"spare_{island}_"
    pin = re.compile(r"\(\s*(" + "|".join(re.escape(name) for name in members) + r")\s+\S+\s*\)\s*")
    kept = []
    dropped = pins = 0
    for statement in statements[:-1]:
        if statement.split()[1].startswith(prefix):
            dropped += 1
            continue
        if prefix in statement:
            statement, count = pin.subn("", statement)
            pins += count
        kept.append(statement)
    nets = f"NETS {len(kept)} ;" + "".join(statement + ";" for statement in kept) + statements[-1]

    with open(args.out, "w") as out:
        out.write(text[:start.start()] + components + text[end.start():start_nets.start()]
                  + nets + text[end_nets.start():])
    print(f"removed island {island} ({why}): {len(members)} components, {dropped} nets, "
          f"{pins} pins of other nets")


if __name__ == "__main__":
    main()
