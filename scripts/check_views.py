# ------------------------------------------------------------------
# check_views.py  Port timing of the hand-off Liberty by corner
# ------------------------------------------------------------------

import argparse
import bisect
import re
import sys

CLOCK_SLEW = 20.0
DATA_SLEW = 20.0
LOAD = 8.0


# ------------------------------------------------------------------
# Liberty reading
# ------------------------------------------------------------------
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(text):
    return text[1:-1] if text.startswith('"') else text


def parse(path):
    text = open(path).read()
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S).replace('\\\n', ' ')
    tokens = TOKEN.findall(text)
    root = Group('root', [])
    stack = [root]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == '}':
            stack.pop()
            position += 1
            continue
        name = token
        following = tokens[position + 1]
        if following == ':':
            end = tokens.index(';', position)
            stack[-1].attributes[name] = unquote(' '.join(tokens[position + 2:end]))
            position = end + 1
            continue
        if following != '(':
            raise ValueError(f'{path}: unexpected {following!r} after {name!r}')
        close = tokens.index(')', position)
        args = [unquote(item) for item in tokens[position + 2:close] if item != ',']
        after = tokens[close + 1] if close + 1 < len(tokens) else ';'
        if after == '{':
            group = Group(name, args)
            stack[-1].groups.append(group)
            stack.append(group)
            position = close + 2
        else:
            stack[-1].attributes.setdefault(name, args)
            position = close + 2 if after == ';' else close + 1
    return root.groups[0]


def numbers(text):
    return [float(value) for value in ','.join(text).replace('"', '').split(',') if value.strip()]


# ------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------
def interpolate(axis, values, point):
    if len(axis) == 1:
        return 0, 0, 0.0
    index = min(max(bisect.bisect_right(axis, point) - 1, 0), len(axis) - 2)
    share = (point - axis[index]) / (axis[index + 1] - axis[index])
    return index, index + 1, share


def lookup(table, templates, point):
    template = templates.get(table.args[0] if table.args else 'scalar', {})
    variables = [template.get('variable_1'), template.get('variable_2')]
    axes = []
    for number in (1, 2):
        key = f'index_{number}'
        if key in table.attributes:
            axes.append(numbers(table.attributes[key]))
        elif key in template:
            axes.append(numbers(template[key]))
    values = [numbers([row]) for row in table.attributes['values']]
    if len(values) == 1 and len(axes) <= 1:
        row = values[0]
        if not axes:
            return row[0]
        low, high, share = interpolate(axes[0], row, point[variables[0]])
        return row[low] + share * (row[high] - row[low])
    if len(values) == 1:
        values = [[value] for value in values[0]]
    low1, high1, share1 = interpolate(axes[0], None, point[variables[0]])
    low2, high2, share2 = interpolate(axes[1], None, point[variables[1]])
    first = values[low1][low2] + share2 * (values[low1][high2] - values[low1][low2])
    second = values[high1][low2] + share2 * (values[high1][high2] - values[high1][low2])
    return first + share1 * (second - first)


def templates_of(library):
    found = {'scalar': {}}
    for template in library.find('lu_table_template'):
        found[template.args[0]] = {key: value for key, value in template.attributes.items()}
    return found


def pins_of(cell):
    pins = list(cell.find('pin'))
    for bus in cell.find('bus'):
        pins.extend(bus.find('pin'))
    return pins


# ------------------------------------------------------------------
# Port timing
# ------------------------------------------------------------------
POINT = {
    'related_pin_transition': CLOCK_SLEW,
    'input_net_transition': CLOCK_SLEW,
    'constrained_pin_transition': DATA_SLEW,
    'total_output_net_capacitance': LOAD,
}


def port_timing(path):
    library = parse(path)
    templates = templates_of(library)
    cell = library.find('cell')[0]
    outputs, checks, trees = {}, {}, {}
    for pin in pins_of(cell):
        name = pin.args[0]
        for timing in pin.find('timing'):
            kind = timing.attributes.get('timing_type', '')
            tables = [table for table in timing.groups
                      if table.kind in ('cell_rise', 'cell_fall', 'rise_constraint', 'fall_constraint')]
            values = [lookup(table, templates, POINT) for table in tables]
            if not values:
                continue
            if kind in ('rising_edge', 'falling_edge'):
                early = 'sdf_cond' in timing.attributes
                entry = outputs.setdefault(name, {'clock': timing.attributes.get('related_pin')})
                key = 'early' if early else 'late'
                entry[key] = min(values + [entry.get(key, min(values))]) if early \
                    else max(values + [entry.get(key, max(values))])
            elif kind in ('setup_rising', 'hold_rising', 'setup_falling', 'hold_falling'):
                entry = checks.setdefault(name, {'clock': timing.attributes.get('related_pin')})
                key = kind.split('_')[0]
                entry[key] = max(values + [entry.get(key, max(values))])
            elif kind in ('min_clock_tree_path', 'max_clock_tree_path'):
                trees.setdefault(name, {})[kind[:3]] = min(values) if kind.startswith('min') else max(values)
    directions = {pin.args[0]: pin.attributes.get('direction') for pin in pins_of(cell)}
    return outputs, checks, trees, directions


def group_of(name):
    return re.sub(r'\[\d+\]$', '', name)


def summarize(by_pin, keys):
    groups = {}
    for name, entry in by_pin.items():
        group = groups.setdefault(group_of(name), {'clocks': set(), 'pins': 0})
        group['pins'] += 1
        group['clocks'].add(entry['clock'])
        group['clock'] = ','.join(sorted(group['clocks'])).replace('_clk', '')
        for key, pick in keys.items():
            if key in entry:
                group[key] = pick(entry[key], group.get(key, entry[key]))
    return groups


# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--view', action='append', required=True, metavar='CORNER=LIB')
    options = parser.parse_args()
    views = dict(item.split('=', 1) for item in options.view)
    corners = list(views)
    faults = []
    timing = {}
    for corner, path in views.items():
        try:
            timing[corner] = port_timing(path)
        except (OSError, ValueError, IndexError, KeyError) as error:
            print(f'check_views: {path} cannot be read: {error}')
            return 1

    print(f'Port timing of the timing views at {CLOCK_SLEW:g} ps clock and data transition and {LOAD:g} fF load, in ps')
    print()
    print('Clock insertion (min_clock_tree_path to max_clock_tree_path)')
    print(f'{"clock":<10}' + ''.join(f'{corner:>18}' for corner in corners))
    for clock in sorted(timing[corners[0]][2]):
        row = f'{clock:<10}'
        for corner in corners:
            tree = timing[corner][2].get(clock, {})
            row += f'{tree.get("min", float("nan")):>9.1f}{tree.get("max", float("nan")):>9.1f}'
        print(row)

    print()
    print('Clock to output, early (least) and late (most) over the group')
    print(f'{"outputs":<14}{"pins":>5}  {"clock":<9}' + ''.join(f'{corner:>18}' for corner in corners) + '  order')
    summaries = {corner: summarize(timing[corner][0], {'early': min, 'late': max}) for corner in corners}
    for group in sorted(summaries[corners[0]]):
        first = summaries[corners[0]][group]
        row = f'{group:<14}{first["pins"]:>5}  {first["clock"]:<9}'
        for corner in corners:
            entry = summaries[corner].get(group, {})
            row += f'{entry.get("early", float("nan")):>9.1f}{entry.get("late", float("nan")):>9.1f}'
        print(row + '  ' + ('ok' if all(
            (summaries['FF'].get(group, {}).get(key, 1e9) < summaries['TT'].get(group, {}).get(key, -1e9)
             < summaries['SS'].get(group, {}).get(key, -1e9)) for key in ('early', 'late')) else 'FAIL'))

    # Every output must be slower at SS than at TT, and at TT than at FF,
    # pin by pin, early and late.
    for name in sorted(timing['SS'][0]):
        for key in ('early', 'late'):
            values = [timing[corner][0].get(name, {}).get(key) for corner in ('FF', 'TT', 'SS')]
            if None in values:
                faults.append(f'{name} has no {key} clock-to-output at {"/".join(c for c, v in zip(("FF", "TT", "SS"), values) if v is None)}')
            elif not values[0] < values[1] < values[2]:
                faults.append(f'{name} {key} clock-to-output FF {values[0]:.1f}, TT {values[1]:.1f}, SS {values[2]:.1f} ps')
    for corner in corners:
        outputs, checks, trees, directions = timing[corner]
        unarced = [name for name, direction in directions.items() if direction == 'output' and name not in outputs]
        if unarced:
            faults.append(f'{corner}: {len(unarced)} outputs without a clock arc, {", ".join(sorted(unarced)[:4])}')
        if not trees:
            faults.append(f'{corner}: no clock insertion in the view')

    print()
    print('Input setup and hold, worst over the group')
    print(f'{"inputs":<14}{"pins":>5}  {"clock":<9}' + ''.join(f'{corner:>18}' for corner in corners))
    checks = {corner: summarize(timing[corner][1], {'setup': max, 'hold': max}) for corner in corners}
    for group in sorted(checks[corners[0]]):
        first = checks[corners[0]][group]
        row = f'{group:<14}{first["pins"]:>5}  {first["clock"]:<9}'
        for corner in corners:
            entry = checks[corner].get(group, {})
            row += f'{entry.get("setup", float("nan")):>9.1f}{entry.get("hold", float("nan")):>9.1f}'
        print(row)

    print()
    print(f'{len(faults)} faults')
    for fault in faults[:40]:
        print(f'  {fault}')
    return 1 if faults else 0


if __name__ == '__main__':
    sys.exit(main())
