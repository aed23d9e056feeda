# ------------------------------------------------------------------
# region_report.py  Where each unit's registers are placed
# ------------------------------------------------------------------
# Usage: python3 region_report.py DEF
# Flat synthesis keeps only the registers' names, so a unit's region is
# given by its registers: the 10th, 50th and 90th percentiles in x and y.

import re
import sys

units = [
    ("canceller", r"^u_canceller"),
    ("tap_out",   r"^(u_tap_out|tap_code)"),
    ("capture",   r"^u_capture"),
    ("lanes",     r"^u_core\.g_lane"),
    ("measure",   r"^u_core\.u_measure"),
    ("solver",    r"^u_core\.u_solver"),
    ("regs",      r"^u_core\.u_regs"),
    ("bridge",    r"^u_bridge"),
    ("core",      r"^u_core\."),
]

text = open(sys.argv[1]).read()
dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
placed = re.compile(r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.S)

points = {name: [] for name, _ in units}
for match in placed.finditer(section):
    instance = match.group(1).replace("\\", "")
    for name, pattern in units:
        if re.match(pattern, instance):
            points[name].append((int(match.group(3)) / dbu, int(match.group(4)) / dbu))
            break

print(f"{'unit':10s} {'registers':>9s}   {'x10':>6s} {'x50':>6s} {'x90':>6s}   {'y10':>6s} {'y50':>6s} {'y90':>6s}")
for name, _ in units:
    found = points[name]
    if not found:
        sys.exit(f"region_report: no registers of {name}")
    xs = sorted(x for x, _ in found)
    ys = sorted(y for _, y in found)
    pick = lambda values, share: values[int(share * (len(values) - 1))]
    print(f"{name:10s} {len(found):9d}   {pick(xs, .1):6.1f} {pick(xs, .5):6.1f} {pick(xs, .9):6.1f}"
          f"   {pick(ys, .1):6.1f} {pick(ys, .5):6.1f} {pick(ys, .9):6.1f}")
