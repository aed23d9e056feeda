# ------------------------------------------------------------------
# compare_lib.py  What differs between two releases' timing views
# ------------------------------------------------------------------
# Per corner: pins added or removed, direction changes, timing arcs added
# or removed per pin (related pin and type, such as setup_rising), pin
# capacitance changes, and the arcs whose tables changed, counted by type
# with the largest change at check_views.py's transition and load. It
# lists; it fails only where a view is missing or unreadable.

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_views import CLOCK_SLEW, LOAD, POINT, lookup, parse, pins_of, templates_of  # noqa: E402

TABLES = ('cell_rise', 'cell_fall', 'rise_constraint', 'fall_constraint')


def natural(name):
    import re
    return [int(part) if part.isdigit() else part for part in re.split(r'(\d+)', name)]


def summary(path):
    """{pin: {'direction', 'capacitance', 'arcs': {(related, type, sense): tables},
    'points': {(related, type, sense): {table: ps}}}}"""
    library = parse(path)
    templates = templates_of(library)
    cell = library.find('cell')[0]
    found = {}
    for pin in pins_of(cell):
        name = pin.args[0]
        arcs, points = {}, {}
        for timing in pin.find('timing'):
            key = (timing.attributes.get('related_pin', ''), timing.attributes.get('timing_type', 'combinational'),
                   timing.attributes.get('timing_sense', ''))
            arcs[key] = repr([(group.kind, sorted(group.attributes.items())) for group in timing.groups])
            points[key] = {table.kind: lookup(table, templates, POINT) for table in timing.groups if table.kind in TABLES}
        capacitance = pin.attributes.get('capacitance')
        found[name] = {'direction': pin.attributes.get('direction'),
                       'capacitance': float(capacitance) if capacitance is not None else None,
                       'arcs': arcs, 'points': points}
    return found


def largest_change(before, after):
    """The largest change of one arc's tables at the port point, in ps."""
    changes = [after[kind] - before[kind] for kind in before.keys() & after.keys()]
    return max(changes, key=abs) if changes else None


def arc_text(key):
    related, kind, sense = key
    return kind + (f' from {related}' if related else '') + (f' ({sense})' if sense else '')


def compare(old, new):
    lines, counts = [], {'pins': 0, 'arcs': 0, 'capacitance': 0, 'tables': 0}
    by_type = {}
    for name in sorted(old.keys() - new.keys(), key=natural):
        lines.append(f'  {name}: pin removed')
        counts['pins'] += 1
    for name in sorted(new.keys() - old.keys(), key=natural):
        lines.append(f'  {name}: pin added, {new[name]["direction"]}, arcs: '
                     + (', '.join(arc_text(key) for key in sorted(new[name]['arcs'])) or 'none'))
        counts['pins'] += 1
    for name in sorted(old.keys() & new.keys(), key=natural):
        before, after = old[name], new[name]
        if before['direction'] != after['direction']:
            lines.append(f'  {name}: direction {after["direction"]}, was {before["direction"]}')
            counts['pins'] += 1
        for key in sorted(after['arcs'].keys() - before['arcs'].keys()):
            lines.append(f'  {name}: arc added, {arc_text(key)}')
            counts['arcs'] += 1
        for key in sorted(before['arcs'].keys() - after['arcs'].keys()):
            lines.append(f'  {name}: arc removed, {arc_text(key)}')
            counts['arcs'] += 1
        if before['capacitance'] != after['capacitance']:
            change = ('' if None in (before['capacitance'], after['capacitance']) else
                      f' ({after["capacitance"] - before["capacitance"]:+.4f})')
            lines.append(f'  {name}: capacitance {after["capacitance"]} fF, was {before["capacitance"]}{change}')
            counts['capacitance'] += 1
        for key in before['arcs'].keys() & after['arcs'].keys():
            if before['arcs'][key] == after['arcs'][key]:
                continue
            counts['tables'] += 1
            entry = by_type.setdefault(key[1], {'arcs': 0, 'change': None})
            entry['arcs'] += 1
            moved = largest_change(before['points'][key], after['points'][key])
            if moved is not None and (entry['change'] is None or abs(moved) > abs(entry['change'][0])):
                entry['change'] = (moved, name, key)
    if by_type:
        lines.append(f'  arcs kept with other tables, by type, with the largest change at {CLOCK_SLEW:g} ps and {LOAD:g} fF:')
        for kind, entry in sorted(by_type.items()):
            shown = 'no table at the point' if entry['change'] is None else \
                f'{entry["change"][0]:+.2f} ps, {entry["change"][1]}, {arc_text(entry["change"][2])}'
            lines.append(f'    {kind:<20} {entry["arcs"]:>4}  {shown}')
    return lines, counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--old-dir', required=True)
    parser.add_argument('--new-dir', required=True)
    parser.add_argument('--design', default='thirsk_sic')
    parser.add_argument('--corners', default='SS TT FF')
    parser.add_argument('--out', required=True)
    options = parser.parse_args()

    lines = [f'Timing views {options.new_dir}', f'against     {options.old_dir}', '']
    faults = []
    for corner in options.corners.split():
        paths = [os.path.join(folder, f'{options.design}_{corner}.lib') for folder in (options.old_dir, options.new_dir)]
        missing = [path for path in paths if not os.path.isfile(path)]
        if missing:
            faults.append(f'no {", ".join(missing)}')
            continue
        try:
            old, new = map(summary, paths)
        except (ValueError, IndexError, KeyError) as error:
            faults.append(f'cannot read the {corner} views: {error}')
            continue
        found, counts = compare(old, new)
        lines.append(f'{corner}: {counts["pins"]} pins added, removed or turned, {counts["arcs"]} arcs added or removed, '
                     f'{counts["capacitance"]} pin capacitances changed; {counts["tables"]} arcs kept with other tables')
        lines += found or ['  no pin, arc or capacitance differs']
        lines.append('')
    lines += [f'FAIL {fault}' for fault in faults]
    text = '\n'.join(lines) + '\n'
    open(options.out, 'w').write(text)
    print(text, end='')
    return 1 if faults else 0


if __name__ == '__main__':
    sys.exit(main())
