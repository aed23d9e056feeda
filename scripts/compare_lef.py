# ------------------------------------------------------------------
# compare_lef.py  A release's abstract against an earlier one
# ------------------------------------------------------------------
# The abstracts must be alike: the same outline, the same pins with the same
# direction, use and shapes (layer and rectangle), supply pins included,
# and the same obstructions. Any difference fails; the report lists them.
# A grade laid out anew in a release's slot must keep its pins, but may
# block other areas (--obstructions listed): those are listed by layer and
# do not fail.

import argparse
import os
import sys


def read(path):
    """{'size': (w, h), 'pins': {name: {direction, use, shapes}}, 'obs': set}"""
    if not os.path.isfile(path):
        raise SystemExit(f'compare_lef: no {path}')
    macro = {'size': None, 'pins': {}, 'obs': set(), 'class': None}
    pin, in_obs, layer = None, False, None
    for line in open(path):
        words = line.replace(';', ' ').split()
        if not words:
            continue
        if words[0] == 'SIZE':
            macro['size'] = (words[1], words[3])
        elif words[0] == 'CLASS' and pin is None and not in_obs:
            macro['class'] = ' '.join(words[1:])
        elif words[0] == 'PIN':
            pin = words[1]
            macro['pins'][pin] = {'direction': None, 'use': None, 'shapes': set()}
        elif pin and words[0] == 'END' and len(words) > 1 and words[1] == pin:
            pin = None
        elif pin and words[0] == 'DIRECTION':
            macro['pins'][pin]['direction'] = words[1]
        elif pin and words[0] == 'USE':
            macro['pins'][pin]['use'] = words[1]
        elif words[0] == 'OBS':
            in_obs = True
        elif in_obs and words == ['END']:
            in_obs = False
        elif words[0] == 'LAYER':
            layer = words[1]
        elif words[0] == 'RECT':
            shape = (layer, *(f'{float(value):.4f}' for value in words[-4:]))
            if pin:
                macro['pins'][pin]['shapes'].add(shape)
            elif in_obs:
                macro['obs'].add(shape)
    if macro['size'] is None or not macro['pins']:
        raise SystemExit(f'compare_lef: {path} holds no macro with pins')
    return macro


def shapes_text(shapes, limit=3):
    listed = sorted(shapes)[:limit]
    return ', '.join(f'{layer} ({x0} {y0}) ({x1} {y1})' for layer, x0, y0, x1, y1 in listed) + \
        (f' and {len(shapes) - limit} more' if len(shapes) > limit else '')


def area(shapes):
    return sum((float(x1) - float(x0)) * (float(y1) - float(y0)) for _, x0, y0, x1, y1 in shapes)


def obstruction_lines(old, new):
    """Per layer, the obstruction shapes and area that differ."""
    lines = []
    for layer in sorted({shape[0] for shape in old | new}, key=lambda name: (len(name), name)):
        before = {shape for shape in old if shape[0] == layer}
        after = {shape for shape in new if shape[0] == layer}
        if before == after:
            continue
        gone, came = before - after, after - before
        lines.append(f'  {layer:<4} {len(gone):>4} shapes removed, {len(came):>4} added; '
                     f'{area(before):.2f} um2 blocked, now {area(after):.2f} um2')
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--old', required=True)
    parser.add_argument('--new', required=True)
    parser.add_argument('--obstructions', choices=('same', 'listed'), default='same',
                        help='whether differing obstructions fail or are only listed')
    parser.add_argument('--out', required=True)
    options = parser.parse_args()
    old, new = read(options.old), read(options.new)

    faults = []
    if old['size'] != new['size']:
        faults.append(f'SIZE {" BY ".join(new["size"])}, was {" BY ".join(old["size"])}')
    if old['class'] != new['class']:
        faults.append(f'CLASS {new["class"]}, was {old["class"]}')
    for name in sorted(old['pins'].keys() - new['pins'].keys()):
        faults.append(f'pin {name} removed')
    for name in sorted(new['pins'].keys() - old['pins'].keys()):
        faults.append(f'pin {name} added')
    for name in sorted(old['pins'].keys() & new['pins'].keys()):
        before, after = old['pins'][name], new['pins'][name]
        for key in ('direction', 'use'):
            if before[key] != after[key]:
                faults.append(f'pin {name}: {key.upper()} {after[key]}, was {before[key]}')
        if before['shapes'] != after['shapes']:
            gone, came = before['shapes'] - after['shapes'], after['shapes'] - before['shapes']
            faults.append(f'pin {name}: shapes differ' + (f'; removed {shapes_text(gone)}' if gone else '') +
                          (f'; added {shapes_text(came)}' if came else ''))
    listed = []
    if old['obs'] != new['obs']:
        gone, came = old['obs'] - new['obs'], new['obs'] - old['obs']
        difference = f'obstructions differ: {len(gone)} removed, {len(came)} added' + \
            (f'; removed {shapes_text(gone)}' if gone else '') + (f'; added {shapes_text(came)}' if came else '')
        if options.obstructions == 'same':
            faults.append(difference)
        else:
            listed = [f'DIFF obstructions: {len(gone)} shapes removed and {len(came)} added, by layer'] + \
                obstruction_lines(old['obs'], new['obs']) + ['']

    supply = [name for name, pin in new['pins'].items() if pin['use'] in ('POWER', 'GROUND')]
    lines = [f'Abstract {options.new}', f'against  {options.old}', '',
             f'SIZE {" BY ".join(new["size"])}; {len(new["pins"])} pins ({len(supply)} supply), '
             f'{sum(len(pin["shapes"]) for pin in new["pins"].values())} pin shapes, {len(new["obs"])} obstruction shapes', '']
    lines += listed
    lines += [f'FAIL {fault}' for fault in faults[:50]]
    if len(faults) > 50:
        lines.append(f'FAIL and {len(faults) - 50} more differences')
    if faults:
        lines.append(f'compare_lef: {len(faults)} differences')
    elif listed:
        lines.append('compare_lef: the same pins, directions, uses and shapes; the obstructions differ as listed')
    else:
        lines.append('compare_lef: the same pins, directions, uses, shapes and obstructions')
    text = '\n'.join(lines) + '\n'
    open(options.out, 'w').write(text)
    print(text, end='')
    return 1 if faults else 0


if __name__ == '__main__':
    sys.exit(main())
