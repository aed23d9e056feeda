# ------------------------------------------------------------------
# sdc_tidy.py  Hand-off SDC of one mode and corner from write_sdc output
# ------------------------------------------------------------------
# scripts/write_sdc.tcl writes what the timer holds once the mode's SDC is
# read on the final block: plain commands, one port to a line. This script
# keeps every command and value and only arranges them: a banner, then the
# clocks, the mode, drivers and loads, derates, the port budgets by clock
# and interface, each group of ports in one command, and the resets and
# crossings. Where the mode holds the clock gates open through scan_en, it
# adds their SE pins at 0 (see the comment it writes).

import argparse
import re
import sys

RULE = '# ' + '-' * 66

# Interfaces of the block by port, in the order the constraints give them
INTERFACES = [
    ('Converter interface, west', r'rx_iq|rx_valid|txref_iq|txref_valid|slot_sync'),
    ('Front-end control, west', r'tap_code|tap_strobe'),
    ('DFE, east', r'canc_iq|canc_valid'),
    ('APB4, south', r'apb_\w+'),
    ('Scan, south', r'scan_in|scan_out|scan_en'),
    ('Clocks and resets', r'\w+_clk|\w+_rst_n'),
]


# ------------------------------------------------------------------
# Reading write_sdc output
# ------------------------------------------------------------------
def commands(text):
    """Each command as one line, without comments."""
    found, line = [], ''
    for raw in text.splitlines():
        if not line and (not raw.strip() or raw.lstrip().startswith('#')):
            continue
        if raw.endswith('\\'):
            line += raw[:-1] + ' '
            continue
        found.append((line + raw).strip())
        line = ''
    return found


def split_words(text):
    """Top-level words; a bracketed word stays whole, braces inside it hide brackets."""
    words, at = [], 0
    while at < len(text):
        if text[at].isspace():
            at += 1
            continue
        start, depth, brace = at, 0, 0
        while at < len(text) and (depth or brace or not text[at].isspace()):
            char = text[at]
            if char == '{':
                brace += 1
            elif char == '}':
                brace -= 1
            elif not brace and char == '[':
                depth += 1
            elif not brace and char == ']':
                depth -= 1
            at += 1
        words.append(text[start:at])
    return words


def objects(word):
    """[(kind, name)] of an object expression, or None for a plain word."""
    if not word.startswith('['):
        return None
    inner = word[1:-1].strip()
    if inner.startswith('list '):
        found = []
        for part in split_words(inner[5:]):
            found.extend(objects(part) or [])
        return found
    match = re.fullmatch(r'get_(\w+)\s+(?:\{([^}]*)\}|(\S+))', inner)
    if not match:
        raise ValueError(f'cannot read {word}')
    return [(match[1], name) for name in (match[2] or match[3]).split()]


def parse(line):
    return [objects(word) or word for word in split_words(line)]


# ------------------------------------------------------------------
# Writing
# ------------------------------------------------------------------
def number(word):
    if re.fullmatch(r'-?\d+\.\d+', word):
        word = word.rstrip('0').rstrip('.')
        return '0' if word in ('', '-0') else word
    return word


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r'(\d+)', name)]


def names_text(names, width=100):
    lines, line = [], ''
    for name in names:
        if line and len(line) + len(name) + 9 > width:
            lines.append(line)
            line = ''
        line = f'{line} {name}' if line else name
    lines.append(line)
    return '\n        '.join(lines)


def render_objects(found):
    groups = []
    for kind, name in found:
        if groups and groups[-1][0] == kind:
            groups[-1][1].append(name)
        else:
            groups.append((kind, [name]))
    parts = [f'[get_{kind} {{{names_text(names)}}}]' for kind, names in groups]
    return parts[0] if len(parts) == 1 else '[list ' + ' '.join(parts) + ']'


def render(words, width=100):
    """One command. Lines break ahead of an option with its value, or ahead of
    the last word, never inside either; long object lists wrap inside their
    braces."""
    pieces = [render_objects(word) if isinstance(word, list) else number(word) for word in words]
    chunks, at = [], 0
    while at < len(pieces):
        takes = isinstance(words[at], str) and words[at].startswith('-') and at + 1 < len(words) - 1 \
            and not (isinstance(words[at + 1], str) and words[at + 1].startswith('-'))
        chunks.append((' '.join(pieces[at:at + 2]) if takes else pieces[at], at > 0 and (takes or at == len(words) - 1
                       or isinstance(words[at], str) and words[at].startswith('-'))))
        at += 2 if takes else 1
    lines = ['']
    for piece, breakable in chunks:
        first = piece.split('\n')[0]
        if breakable and lines[-1].strip() and len(lines[-1]) + len(first) + 1 > width:
            lines[-1] += ' \\'
            lines.append('    ')
        lines[-1] += ('' if not lines[-1].strip() else ' ') + piece
        if '\n' in piece:
            lines[-1:] = lines[-1].split('\n')
    return '\n'.join(lines)


def compress(ports, known):
    """Ports with every bit of a bus named as NAME[*]."""
    bits = {}
    for port in known:
        if '[' in port:
            bits.setdefault(port.split('[')[0], set()).add(port)
    chosen = set(ports)
    found = []
    for port in sorted(ports, key=natural):
        base = port.split('[')[0]
        if '[' in port and bits.get(base) and bits[base] <= chosen:
            if f'{base}[*]' not in found:
                found.append(f'{base}[*]')
        else:
            found.append(port)
    return found


def option(words, name):
    for at, word in enumerate(words[:-1]):
        if word == name:
            return words[at + 1]
    return None


def interface_of(port):
    base = port.split('[')[0]
    for label, pattern in INTERFACES:
        if re.fullmatch(pattern, base):
            return label
    return 'Other ports'


def section(title, lines):
    return ['', RULE, f'# {title}', RULE] + lines if lines else []


def tidy(raw, gates, mode, corner, stage, source, spef):
    parsed = [parse(line) for line in commands(raw)]
    by_command = {}
    for words in parsed:
        by_command.setdefault(words[0], []).append(words)
    known = {'current_design', 'create_clock', 'set_clock_uncertainty', 'set_propagated_clock', 'set_max_transition',
             'set_case_analysis', 'set_driving_cell', 'set_load', 'set_timing_derate', 'set_input_delay',
             'set_output_delay', 'set_max_delay', 'set_min_delay', 'set_false_path', 'set_multicycle_path'}
    unknown = sorted(set(by_command) - known)
    if unknown:
        raise ValueError(f'no place for {", ".join(unknown)} in the hand-off SDC')

    clocks = [option(words, '-name') for words in by_command.get('create_clock', [])]
    # Every port, from the drivers and loads, which name them all: a bus whose
    # bits all share a command is written NAME[*]
    known = {name for command in ('set_driving_cell', 'set_load') for words in by_command.get(command, [])
             for kind, name in words[-1] if kind == 'ports'}
    references = {}
    for words in by_command.get('set_input_delay', []) + by_command.get('set_output_delay', []):
        pin = option(words, '-reference_pin')
        clock = option(words, '-clock')
        if pin and clock:
            references.setdefault(clock[0][1], set()).add(pin[0][1])

    out = [RULE,
           f'# thirsk_sic_{mode}_{corner}.sdc  {mode.capitalize()} mode at {corner}, stage {stage}',
           RULE,
           f'# Written by scripts/write_sdc.tcl from {source}',
           f'# with {spef}, then arranged by scripts/sdc_tidy.py. Plain SDC: no',
           '# source, procs or variables. Units are the kit\'s, ps and fF.',
           '#',
           '# The port budgets count from the mean clock arrival at the registers.',
           f'# The sign-off helper named for each clock the register clock pin nearest',
           f'# that mean at {corner}; they hold for {corner} only, with this corner\'s',
           '# Liberty and SPEF:']
    for clock in clocks:
        for pin in sorted(references.get(clock, [])):
            out.append(f'#   {clock:<9} {pin}')
    out.append(RULE)
    out += [''] + [render(words) for words in by_command.get('current_design', [])]

    # Clocks
    lines = []
    for clock in clocks:
        for command in ('create_clock', 'set_clock_uncertainty', 'set_propagated_clock', 'set_max_transition'):
            for words in by_command.get(command, []):
                targets = [word for word in words[1:] if isinstance(word, list)]
                plain = [word for word in words[1:] if isinstance(word, str) and not word.startswith('-')]
                named = option(words, '-name') == clock or any((kind, name) == ('clocks', clock) for target in targets
                                                               for kind, name in target) or clock in plain
                if named:
                    lines.append(render(words))
        lines.append('')
    out += section('Clocks', lines[:-1])

    # Mode
    lines = [render(words) for words in by_command.get('set_case_analysis', [])]
    if gates:
        lines += ['',
                  '# Clock gates held open. scan_en holds the SE pin of every clock gate',
                  '# below at 1, and the kit\'s ICG view then passes only the falling edge',
                  '# (its falling arc\'s condition turns off the default arc), so the',
                  '# registers behind the gates would lose their rising clock. Sign-off',
                  '# mends the view; here the SE pins are held at 0 instead, which leaves',
                  '# the clock through each gate as an open gate passes it. OpenSTA notes',
                  '# the clash with scan_en once a gate (warning 1521).',
                  render(['set_case_analysis', '0', [('pins', f'{gate}/SE') for gate in gates]])]
    out += section('Mode', lines)

    # Drivers and loads, one command for the ports that share one
    lines = []
    for command in ('set_driving_cell', 'set_load'):
        groups = {}
        for words in by_command.get(command, []):
            groups.setdefault(tuple(map(str, words[:-1])), (words[:-1], []))[1].extend(words[-1])
        for head, ports in groups.values():
            lines.append(render(head + [[('ports', name) for name in compress([port[1] for port in ports], known)]]))
    out += section('Drivers and loads', lines)

    # The timer writes the macros' derates in no fixed order, so they are
    # sorted by the cells they name: the file then repeats from run to run.
    derates = sorted(by_command.get('set_timing_derate', []),
                     key=lambda words: ([name for word in words if isinstance(word, list) for _, name in word],
                                        '-late' in words))
    out += section('Derates', [render(words) for words in derates])

    # Port budgets by clock and interface
    budgets = {}
    for command in ('set_input_delay', 'set_output_delay'):
        for words in by_command.get(command, []):
            clock = option(words, '-clock')[0][1]
            for port in words[-1]:
                key = (clock, interface_of(port[1]), tuple(map(str, words[:-1])))
                budgets.setdefault(key, (words[:-1], []))[1].append(port)
    lines = []
    order = [label for label, _ in INTERFACES] + ['Other ports']
    for clock in clocks:
        for label in order:
            keys = [key for key in budgets if key[:2] == (clock, label)]
            if not keys:
                continue
            keys.sort(key=lambda key: (key[2][0], '-max' not in key[2]))
            lines += [f'# {label}, {clock}']
            for key in keys:
                head, ports = budgets[key]
                lines.append(render(head + [[('ports', name) for name in compress([port[1] for port in ports], known)]]))
            lines.append('')
    out += section('Port budgets', lines[:-1])

    # Resets and crossings
    resets, crossings = [], []
    for command in ('set_max_delay', 'set_min_delay', 'set_multicycle_path', 'set_false_path'):
        for words in by_command.get(command, []):
            start = option(words, '-from') or []
            (resets if any(kind == 'ports' for kind, _ in start) else crossings).append(render(words))
    out += section('Resets', resets)
    out += section('Crossings', crossings)
    return '\n'.join(out) + '\n'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--raw', required=True)
    parser.add_argument('--gates', required=True, help='clock gates held open, one a line')
    parser.add_argument('--mode', required=True)
    parser.add_argument('--corner', required=True)
    parser.add_argument('--stage', required=True)
    parser.add_argument('--source', required=True, help='the database, for the banner')
    parser.add_argument('--spef', required=True, help='the parasitics, for the banner')
    parser.add_argument('--out', required=True)
    options = parser.parse_args()
    gates = [line.strip() for line in open(options.gates) if line.strip()]
    try:
        text = tidy(open(options.raw).read(), gates, options.mode, options.corner, options.stage,
                    options.source, options.spef)
    except ValueError as error:
        print(f'sdc_tidy: {options.raw}: {error}')
        return 1
    if re.search(r'^\s*(source|proc)\b|\$', text.replace('$_', ''), re.M):
        print(f'sdc_tidy: {options.out} would hold a source, proc or variable')
        return 1
    with open(options.out, 'w') as output:
        output.write(text)
    return 0


if __name__ == '__main__':
    sys.exit(main())
