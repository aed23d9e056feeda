# ------------------------------------------------------------------
# path_excerpt.py  Worst path of each group from a timing report
# ------------------------------------------------------------------
# Usage: python3 path_excerpt.py REPORT [LINES]
# Prints, for each path group of a report_checks report, the path with the
# least slack: its start, end and slack and, with LINES given, the lines
# that explain it (launch and capture clock pins, the end pin, the arrival
# and the terms of the required time).

import re
import sys

report = open(sys.argv[1]).read()
lines_kept = int(sys.argv[2]) if len(sys.argv) > 2 else 0
worst = {}
for block in re.split(r"\n(?=Startpoint: )", report):
    if not block.startswith("Startpoint: "):
        continue
    group = re.search(r"Path Group: (\S+)", block)
    slack = re.search(r"^\s*(-?[\d.]+)\s+slack", block, re.M)
    if not group or not slack:
        sys.exit(f"path_excerpt: unparsed path in {sys.argv[1]}")
    value = float(slack.group(1))
    if group.group(1) not in worst or value < worst[group.group(1)][0]:
        worst[group.group(1)] = (value, block)
if not worst:
    sys.exit(f"path_excerpt: no paths in {sys.argv[1]}")

for group, (value, block) in sorted(worst.items(), key=lambda item: item[1][0]):
    start = re.search(r"Startpoint: (.*)", block).group(1)
    end = re.search(r"Endpoint: (.*)", block).group(1)
    print(f"group {group}: slack {value * 1000:.1f} ps")
    print(f"  start {start}")
    print(f"  end   {end}")
    if lines_kept:
        lines = block.splitlines()
        clock_pins = [line for line in lines if re.search(r"/(CLK|CLKB|clk)\b", line)]
        arrival = next(index for index, line in enumerate(lines) if "data arrival time" in line)
        picked = clock_pins[:1] + lines[arrival - 1:arrival + 1] + clock_pins[-1:]
        picked += [line for line in lines if re.search(r"clock uncertainty|reconvergence|library (setup|hold)", line)]
        for line in picked[:lines_kept]:
            print("  " + line.rstrip())
