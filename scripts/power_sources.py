#!/usr/bin/env python3
# ------------------------------------------------------------------
# power_sources.py  Sign-off power sources from a grid stage's bump sites
# ------------------------------------------------------------------
"""Writes the power sources of a sign-off configuration from the bump
sources that flow/pdn.tcl lays out on a block's die (bump_sources.toml in
its flow folder): the lines between '# begin sources' and '# end sources'
of the configuration's [power] table. With --check it writes nothing and
fails where the configuration holds other sources than the grid stage's,
or where either file cannot be read."""
import argparse
import re
import sys

BEGIN = "# begin sources"
END = "# end sources"
POINT = re.compile(r'\["(\w+)",\s*(-?[0-9.]+),\s*(-?[0-9.]+)\]')


def read_bumps(path):
    """The points of each rail, as (layer, x, y) strings, from the grid stage."""
    rails = {}
    with open(path) as file:
        for line in file:
            match = re.match(r"^sources\.(VDD|VSS) = \[(.*)\]\s*$", line)
            if match:
                points = POINT.findall(match.group(2))
                if not points:
                    sys.exit(f"power_sources: no points for {match.group(1)} in {path}")
                rails[match.group(1)] = points
    for rail in ("VDD", "VSS"):
        if rail not in rails:
            sys.exit(f"power_sources: no sources.{rail} in {path}")
    return rails


def block_text(rails):
    lines = []
    for rail in ("VDD", "VSS"):
        points = [f'["{layer}", {x}, {y}]' for layer, x, y in rails[rail]]
        lines.append(f"sources.{rail} = [")
        rows = [", ".join(points[index:index + 3]) for index in range(0, len(points), 3)]
        lines.extend("    " + row + ("," if number < len(rows) - 1 else "") for number, row in enumerate(rows))
        lines.append("]")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bumps", required=True, help="bump_sources.toml of the block's grid stage")
    parser.add_argument("--config", required=True, help="the sign-off configuration")
    mode = parser.add_mutually_exclusive_group(required=True)
    mode.add_argument("--write", action="store_true")
    mode.add_argument("--check", action="store_true")
    args = parser.parse_args()

    rails = read_bumps(args.bumps)
    with open(args.config) as file:
        text = file.read()
    if text.count(BEGIN + "\n") != 1 or text.count(END + "\n") != 1:
        sys.exit(f"power_sources: {args.config} needs one '{BEGIN}' and one '{END}' line")
    start = text.index(BEGIN + "\n") + len(BEGIN) + 1
    end = text.index(END + "\n")
    if end < start:
        sys.exit(f"power_sources: '{END}' stands before '{BEGIN}' in {args.config}")
    wanted = block_text(rails)
    counts = ", ".join(f"{len(rails[rail])} {rail}" for rail in ("VDD", "VSS"))
    if args.check:
        held = {rail: POINT.findall(body) for rail, body in
                re.findall(r"sources\.(VDD|VSS) = \[(.*?)\n\]", text[start:end], re.S)}
        for rail in ("VDD", "VSS"):
            if held.get(rail) != rails[rail]:
                have = len(held.get(rail, []))
                sys.exit(f"power_sources: {args.config} holds {have} {rail} points that differ from "
                         f"the grid stage's {len(rails[rail])} ({args.bumps})")
        print(f"power_sources: {args.config} holds the grid stage's sources ({counts} points)")
        return
    with open(args.config, "w") as file:
        file.write(text[:start] + wanted + text[end:])
    print(f"power_sources: {counts} points written into {args.config}")


if __name__ == "__main__":
    main()
