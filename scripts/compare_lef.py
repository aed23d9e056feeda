# ------------------------------------------------------------------
# compare_lef.py  A release's abstract against an earlier one
# ------------------------------------------------------------------
# The abstracts must be alike: the same outline, the same pins with the same
# direction, use and shapes (layer and rectangle), supply pins included,
# and the same obstructions. Any difference fails; the report lists them.
# A grade laid out anew in a release's slot must keep its pins, but may
# block other areas (--obstructions listed): those are listed by layer and
# do not fail.
#
# A layout in another outline (--pins order) must keep each pin's name,
# direction, use and layers, and each signal pin's edge and its order
# along that edge. The outline, every pin's place and the supply shapes
# are listed. A signal pin's edge is the die edge that its shapes touch.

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


EDGES  = ('north', 'west', 'south', 'east')
SUPPLY = ('POWER', 'GROUND')


def layers(pin):
    return ','.join(sorted({shape[0] for shape in pin['shapes']}))


def place(pin, size):
    """The edge that a pin's shapes touch, their middle along it and their size."""
    if not pin['shapes']:
        return None, None, None
    x0, y0 = (min(float(shape[index]) for shape in pin['shapes']) for index in (1, 2))
    x1, y1 = (max(float(shape[index]) for shape in pin['shapes']) for index in (3, 4))
    width, height = (float(value) for value in size)
    extent = (round(x1 - x0, 4), round(y1 - y0, 4))
    if x0 <= 1e-4:
        return 'west', (y0 + y1) / 2, extent
    if x1 >= width - 1e-4:
        return 'east', (y0 + y1) / 2, extent
    if y0 <= 1e-4:
        return 'south', (x0 + x1) / 2, extent
    if y1 >= height - 1e-4:
        return 'north', (x0 + x1) / 2, extent
    return 'inside', None, extent


def pin_order(old, new):
    """Faults of edge and order, the listing of pin places, and the table of every signal pin."""
    faults, listed, table = [], [], []
    places = {}
    for name in sorted(old['pins'].keys() & new['pins'].keys()):
        if new['pins'][name]['use'] in SUPPLY:
            continue
        before, after = place(old['pins'][name], old['size']), place(new['pins'][name], new['size'])
        if before[0] is None or after[0] is None:
            faults.append(f'pin {name} has no shape in the {"old" if before[0] is None else "new"} abstract')
        elif 'inside' in (before[0], after[0]):
            faults.append(f'pin {name} touches no edge in the {"old" if before[0] == "inside" else "new"} abstract')
        elif before[0] != after[0]:
            faults.append(f'pin {name}: edge {after[0]}, was {before[0]}')
        else:
            places[name] = (before, after)

    listed.append('DIFF signal pins by edge: the span of their middles along the edge, in um, and how far they moved')
    listed.append(f'  {"edge":<6} {"pins":>5}  {"layers":<7} {"old span":>20}  {"new span":>20}  {"moved":>20}')
    table.append('Signal pins along each edge, in the new order, at their middles in um')
    table.append(f'  {"edge":<6} {"pin":<20} {"layer":<6} {"old":>9} {"new":>9} {"moved":>9}')
    resized = []
    for edge in EDGES:
        names = [name for name, (before, _) in places.items() if before[0] == edge]
        if not names:
            continue
        old_order = sorted(names, key=lambda name: places[name][0][1])
        new_order = sorted(names, key=lambda name: places[name][1][1])
        swapped = [(index, was, now) for index, (was, now) in enumerate(zip(old_order, new_order)) if was != now]
        if swapped:
            faults.append(f'order on the {edge} edge: {len(swapped)} of {len(names)} places hold another pin; ' +
                          '; '.join(f'place {index + 1}: {now}, was {was}' for index, was, now in swapped[:4]) +
                          (f'; and {len(swapped) - 4} more' if len(swapped) > 4 else ''))
        moved = [places[name][1][1] - places[name][0][1] for name in names]
        edge_layers = ','.join(sorted({layers(new['pins'][name]) for name in names}))
        listed.append(f'  {edge:<6} {len(names):>5}  {edge_layers:<7} '
                      f'{min(places[name][0][1] for name in names):>8.3f} to {max(places[name][0][1] for name in names):>8.3f}  '
                      f'{min(places[name][1][1] for name in names):>8.3f} to {max(places[name][1][1] for name in names):>8.3f}  '
                      f'{min(moved):>+8.3f} to {max(moved):>+8.3f}')
        for name in new_order:
            before, after = places[name]
            table.append(f'  {edge:<6} {name:<20} {layers(new["pins"][name]):<6} '
                         f'{before[1]:>9.3f} {after[1]:>9.3f} {after[1] - before[1]:>+9.3f}')
            if before[2] != after[2]:
                resized.append(name)
    if resized:
        listed.append(f'DIFF {len(resized)} signal pins have shapes of another size: {", ".join(resized[:6])}' +
                      (f' and {len(resized) - 6} more' if len(resized) > 6 else ''))

    supply = sorted(name for name in old['pins'].keys() & new['pins'].keys() if new['pins'][name]['use'] in SUPPLY)
    if supply:
        listed.append('DIFF supply pins, whose shapes are listed and not compared')
        for name in supply:
            listed.append(f'  {name:<6} {new["pins"][name]["use"]:<7} {layers(new["pins"][name]):<7} '
                          f'{len(new["pins"][name]["shapes"]):>4} shapes, was {len(old["pins"][name]["shapes"])}')
    return faults, listed + [''], table + ['']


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
    parser.add_argument('--pins', choices=('same', 'order'), default='same',
                        help='whether pin shapes must be equal or only keep their edge and order')
    parser.add_argument('--out', required=True)
    options = parser.parse_args()
    old, new = read(options.old), read(options.new)

    faults, listed, table = [], [], []
    if old['size'] != new['size'] and options.pins == 'same':
        faults.append(f'SIZE {" BY ".join(new["size"])}, was {" BY ".join(old["size"])}')
    elif old['size'] != new['size']:
        listed.append(f'DIFF SIZE {" BY ".join(new["size"])}, was {" BY ".join(old["size"])}')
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
        if options.pins == 'order':
            if layers(before) != layers(after):
                faults.append(f'pin {name}: LAYER {layers(after) or "none"}, was {layers(before) or "none"}')
            continue
        if before['shapes'] != after['shapes']:
            gone, came = before['shapes'] - after['shapes'], after['shapes'] - before['shapes']
            faults.append(f'pin {name}: shapes differ' + (f'; removed {shapes_text(gone)}' if gone else '') +
                          (f'; added {shapes_text(came)}' if came else ''))
    if options.pins == 'order':
        order_faults, pin_lines, table = pin_order(old, new)
        faults += order_faults
        listed += pin_lines
    if old['obs'] != new['obs']:
        gone, came = old['obs'] - new['obs'], new['obs'] - old['obs']
        difference = f'obstructions differ: {len(gone)} removed, {len(came)} added' + \
            (f'; removed {shapes_text(gone)}' if gone else '') + (f'; added {shapes_text(came)}' if came else '')
        if options.obstructions == 'same':
            faults.append(difference)
        else:
            listed += [f'DIFF obstructions: {len(gone)} shapes removed and {len(came)} added, by layer'] + \
                obstruction_lines(old['obs'], new['obs']) + ['']

    supply = [name for name, pin in new['pins'].items() if pin['use'] in ('POWER', 'GROUND')]
    lines = [f'Abstract {options.new}', f'against  {options.old}', '',
             f'SIZE {" BY ".join(new["size"])}; {len(new["pins"])} pins ({len(supply)} supply), '
             f'{sum(len(pin["shapes"]) for pin in new["pins"].values())} pin shapes, {len(new["obs"])} obstruction shapes', '']
    lines += listed
    verdict = [f'FAIL {fault}' for fault in faults[:50]]
    if len(faults) > 50:
        verdict.append(f'FAIL and {len(faults) - 50} more differences')
    if faults:
        verdict.append(f'compare_lef: {len(faults)} differences')
    elif options.pins == 'order':
        verdict.append('compare_lef: the same pins, directions, uses and layers, and every signal pin on its edge '
                       'in the same order; the rest differs as listed')
    elif listed:
        verdict.append('compare_lef: the same pins, directions, uses and shapes; the obstructions differ as listed')
    else:
        verdict.append('compare_lef: the same pins, directions, uses, shapes and obstructions')

    # The table of every pin's place goes to the report only.
    open(options.out, 'w').write('\n'.join(lines + table + verdict) + '\n')
    print('\n'.join(lines + verdict))
    return 1 if faults else 0


if __name__ == '__main__':
    sys.exit(main())
