# ------------------------------------------------------------------
# handoff_manifest.py  Manifest of the hand-off folder
# ------------------------------------------------------------------

import argparse
import datetime
import os
import re
import subprocess
import sys


def views(design, stage, corners, modes=()):
    every = ' '.join(corners)
    rows = [
        (f'{design}.gds', stage, 'all', 'Layout with fill; the SRAM macros are empty cells'),
        (f'{design}.lef', stage, 'all', 'Abstract: pins by side, obstructions, M8 and M9 supply pins'),
    ]
    rows += [(f'{design}_{corner}.lib', stage, corner, 'Timing view, functional mode') for corner in corners]
    rows.append((f'{design}.v', stage, 'all', 'Netlist with scan, without fill, decap and tap cells'))
    if modes:
        # Stand-alone constraints, one file a mode and corner, and the sign-off
        # run's parasitics, which they are proved on
        rows += [(f'{design}_{corner}.spef', stage, corner, "Parasitics, the sign-off run's") for corner in corners]
        rows += [(f'{design}_{mode}_{corner}.sdc', stage, corner, f'{mode.capitalize()} mode, stand-alone')
                 for mode in modes for corner in corners]
        rows.append((f'{design}_sdc.rpt', stage, every, 'The SDC in a plain session against sign-off'))
    else:
        rows += [(f'{design}_{corner}.spef', stage, corner, 'Parasitics') for corner in corners]
        rows += [
            (f'{design}_func.sdc', 'constraints', 'all', 'Functional mode'),
            (f'{design}_shift.sdc', 'constraints', 'all', 'Scan shift mode'),
        ]
    rows += [
        (f'{design}_hold.rpt', stage, every, 'Hold-cell area by cause and corner, both modes'),
        (f'{design}_clocks.rpt', stage, every, 'Clock insertion, skew and macro offsets, functional mode'),
        (f'{design}_views.rpt', stage, every, 'Port timing of the timing views'),
        (f'{design}_lef.rpt', stage, 'all', 'Abstract against the database'),
    ]
    return rows


def netlist_note(path):
    text = open(path).read()
    scan = len(re.findall(r'^\s*SDF\w+_ASAP7_75t_\w+\s', text, re.M))
    lockups = len(re.findall(r'^\s*DLLx\w+_ASAP7_75t_\w+\s', text, re.M))
    physical = len(re.findall(r'^\s*(?:FILLER|DECAP|TAPCELL)\w*\s', text, re.M))
    return scan, lockups, physical


def commit():
    try:
        head = subprocess.run(['git', 'rev-parse', '--short', 'HEAD'], capture_output=True, text=True, check=True).stdout.strip()
        dirty = subprocess.run(['git', 'status', '--porcelain', '--untracked-files=no'],
                               capture_output=True, text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return 'unknown'
    return head + (' with local changes' if dirty else '')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--dir', required=True)
    parser.add_argument('--design', required=True)
    parser.add_argument('--db', required=True)
    parser.add_argument('--stage', required=True)
    parser.add_argument('--corners', required=True)
    parser.add_argument('--modes', default='', help='stand-alone SDC of each mode and corner')
    parser.add_argument('--constraints', help="prefix of the project's mode SDC that the views were written on")
    parser.add_argument('--out', required=True)
    options = parser.parse_args()

    rows = views(options.design, options.stage, options.corners.split(), options.modes.split())
    faults = []
    lines = []
    for name, stage, corner, contents in rows:
        path = os.path.join(options.dir, name)
        size = os.path.getsize(path) if os.path.isfile(path) else 0
        if not size:
            faults.append(f'{name} is missing or empty')
        lines.append(f'{name:<26} {size:>12,} {stage:<12} {corner:<9} {contents}')

    netlist = os.path.join(options.dir, f'{options.design}.v')
    if os.path.isfile(netlist):
        scan, lockups, physical = netlist_note(netlist)
        if physical:
            faults.append(f'{options.design}.v still holds {physical} fill, decap or tap cells')
        if not scan or not lockups:
            faults.append(f'{options.design}.v holds {scan} scan flip-flops and {lockups} lockup latches')

    sources = []
    if options.constraints:
        for mode in options.modes.split() + ['views']:
            sources.append(os.path.join('constraints', f'{options.constraints}_{mode}.sdc'))
            if not os.path.isfile(sources[-1]):
                faults.append(f'no {sources[-1]}')

    if faults:
        for fault in faults:
            print(f'handoff_manifest: {fault}')
        return 1

    stamp = datetime.datetime.fromtimestamp(os.path.getmtime(options.db), datetime.timezone.utc)
    header = [
        f'Hand-off of {options.design}',
        '',
        f'layout      {options.db}, written {stamp:%Y-%m-%d %H:%M} UTC',
        f'checkout    {commit()}',
    ]
    if sources:
        header.append(f'constraints {", ".join(sources)}')
    header += [
        f'netlist     {scan:,} scan flip-flops, {lockups} lockup latches, no fill, decap or tap cells',
        '',
        f'{"file":<26} {"bytes":>12} {"stage":<12} {"corner":<9} contents',
    ]
    with open(options.out, 'w') as output:
        output.write('\n'.join(header + lines) + '\n')
    print('\n'.join(header + lines))
    return 0


if __name__ == '__main__':
    sys.exit(main())
