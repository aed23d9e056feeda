# ------------------------------------------------------------------
# check_sdc.py  The hand-off SDC in a plain timing session, against sign-off
# ------------------------------------------------------------------
# For each mode and corner, one OpenSTA session reads only what the hand-off
# delivers and the kit ships: the kit's Liberty for the corner (macros
# included), the views' netlist, the views' SPEF of the corner and the
# hand-off SDC of the mode and corner. Its worst setup and hold slack must
# match the sign-off run's figures (report.json) within the tolerance.
#
# The session sets two switches of the timer as sign-off does, recovery and
# removal checks and gated-clock checks, since sign-off's setup and hold
# figures take the worst over those checks too. It fails on any error, on
# any warning but two that are known and named below, on a missing file or
# figure, and on a difference over the tolerance. One line per mode and
# corner and check.
#
# Every driver that the SPEF leaves without parasitics must drive nothing:
# the router draws no wire for a net of one pin, and extraction writes no
# net for it. Such drivers are counted by kind; a driver with loads, or one
# annotated for only some of its loads, fails the check.

import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys

# The kit's Liberty puts a timing group on some cells' outputs (read, and
# ignored, by every OpenSTA; sign-off suppresses it too).
KIT_WARNING = '1212'
# A clock gate whose SE pin the shift SDC holds at 0 against scan_en (see the
# comment in that SDC).
GATE_WARNING = '1521'

SESSION = r'''
set lib_dir {LIB_DIR}
set corner {CORNER}
foreach vt {{RVT LVT SLVT}} {{
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${{vt}}_${{corner}}_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${{vt}}_${{corner}}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${{vt}}_${{corner}}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${{vt}}_${{corner}}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${{vt}}_${{corner}}_nldm_211120.lib.gz
}}
foreach macro {{fakeram7_128x64 fakeregfile_128x64}} {{
    read_liberty $lib_dir/$macro.lib
}}
puts "STEP netlist"
read_verilog {NETLIST}
link_design {DESIGN}
puts "STEP sdc"
read_sdc {SDC}
puts "STEP spef"
read_spef {SPEF}
puts "STEP parasitics"
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [split [sta::redirect_string_end] \n]
set section ""
foreach line $annotation {{
    if {{[regexp {{^Found (\d+) (unannotated|partially unannotated) drivers}} $line all count section]}} {{
        puts "ANNOTATION $section $count"
        continue
    }}
    set name [string trim $line]
    if {{$section ne "unannotated" || $name eq ""}} continue
    set pin [sta::find_pin $name]
    if {{$pin eq "NULL" || $pin eq ""}} {{
        puts "UNANNOTATED - unknown - $name"
        continue
    }}
    set loads 0
    set others [$pin connected_pin_iterator]
    while {{[$others has_next]}} {{
        if {{[$others next] ne $pin}} {{ incr loads }}
    }}
    $others finish
    if {{[$pin is_top_level_port]}} {{
        puts "UNANNOTATED $loads port - $name"
    }} else {{
        set where [expr {{[$pin net] eq "NULL" ? "unconnected" : "net"}}]
        set cell [get_property [$pin instance] ref_name]/[get_property $pin lib_pin_name]
        puts "UNANNOTATED $loads $where $cell $name"
    }}
}}
puts "STEP timing"
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
report_worst_slack -max -digits 4
report_worst_slack -min -digits 4
report_checks -path_delay max -format full_clock_expanded -digits 4
report_checks -path_delay min -format full_clock_expanded -digits 4
puts "STEP done"
'''


def annotation(text, faults):
    """Drivers without parasitics from the session's log, as {kind: [names]},
    or None without a count; a loaded one or a partly annotated one is a fault."""
    counts = dict((section, int(count)) for section, count in
                  re.findall(r'^ANNOTATION (unannotated|partially unannotated) (\d+)$', text, re.M))
    if set(counts) != {'unannotated', 'partially unannotated'}:
        faults.append('no parasitic annotation report')
        return None
    kinds = {}
    drivers = re.findall(r'^UNANNOTATED (\S+) (\S+) (\S+) (.+)$', text, re.M)
    for loads, where, cell, name in drivers:
        if where == 'unknown':
            faults.append(f'{name}, a driver without parasitics, is not in the netlist')
        elif int(loads):
            faults.append(f'{name} drives {loads} {"pin" if loads == "1" else "pins"} without parasitics')
        elif where == 'port':
            kinds.setdefault('input ports without a load', []).append(name)
        else:
            master, pin = cell.split('/')
            master = re.sub(r'_ASAP7_75t_\w+$', '', master)
            place = 'on a net of its own' if where == 'net' else 'unconnected'
            kinds.setdefault(f'{master} {pin} {place}', []).append(name)
    if len(drivers) != counts['unannotated']:
        faults.append(f'{counts["unannotated"]} drivers without parasitics, {len(drivers)} listed')
    if counts['partially unannotated']:
        faults.append(f'{counts["partially unannotated"]} drivers with parasitics for only some of their loads')
    return kinds


def session(options, mode, corner, sdc_dir, log_dir):
    """Runs one session; returns {setup, hold, unannotated, faults, log}."""
    files = {
        'NETLIST': os.path.join(options.dir, f'{options.design}.v'),
        'SPEF': os.path.join(options.spef_dir or options.dir, f'{options.design}_{corner}.spef'),
        'SDC': os.path.join(sdc_dir, f'{options.design}_{mode}_{corner}.sdc'),
    }
    result = {'setup': None, 'hold': None, 'unannotated': None, 'faults': [],
              'log': os.path.join(log_dir, f'sta_{mode}_{corner}.log')}
    missing = [path for path in files.values() if not os.path.isfile(path) or not os.path.getsize(path)]
    if missing:
        result['faults'].append(f'no {", ".join(missing)}')
        return result
    script = os.path.join(log_dir, f'sta_{mode}_{corner}.tcl')
    with open(script, 'w') as output:
        output.write(SESSION.format(LIB_DIR=options.lib_dir, CORNER=corner, DESIGN=options.design,
                                    **{key: os.path.abspath(path) for key, path in files.items()}))
    with open(result['log'], 'w') as log:
        done = subprocess.run([options.sta, '-no_init', '-exit', script], stdout=log, stderr=subprocess.STDOUT)
    text = open(result['log']).read()
    gates = set(re.findall(r'([^\s{}]+/SE)\b', open(files['SDC']).read().split('set_case_analysis 0', 1)[1].split('\n\n')[0])) \
        if 'Clock gates held open' in open(files['SDC']).read() else set()
    for line in text.splitlines():
        if re.match(r'\s*(Error|\[ERROR)', line):
            result['faults'].append(line.strip())
        elif warning := re.match(r'\s*Warning:?\s*(\d+)?', line):
            number = warning[1] or ''
            if number == KIT_WARNING and '.lib' in line:
                continue
            if number == GATE_WARNING and any(f'pin {gate}.' in line for gate in gates):
                continue
            result['faults'].append(line.strip())
    result['unannotated'] = annotation(text, result['faults'])
    if done.returncode or 'STEP done' not in text:
        steps = re.findall(r'^STEP (\w+)', text, re.M) or ['start']
        result['faults'].append(f'the session stopped (exit {done.returncode}) at {steps[-1]}')
    for check, side in (('setup', 'max'), ('hold', 'min')):
        if match := re.search(rf'^worst slack {side} (\S+)$', text, re.M):
            try:
                result[check] = float(match[1])
            except ValueError:
                result['faults'].append(f'worst {check} slack reads {match[1]}')
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--dir', required=True, help='hand-off folder: netlist and SPEF, and SDC unless --sdc-dir')
    parser.add_argument('--sdc-dir', help='folder of the SDC files, if not the hand-off folder')
    parser.add_argument('--spef-dir', help='folder of the SPEF files, if not the hand-off folder')
    parser.add_argument('--report', required=True, help="the sign-off run's report.json")
    parser.add_argument('--design', default='thirsk_sic')
    parser.add_argument('--modes', default='func shift')
    parser.add_argument('--corners', default='SS TT FF')
    parser.add_argument('--lib-dir', default=os.path.join(os.environ.get('FLOW_HOME', ''), 'platforms/asap7/lib/NLDM'))
    parser.add_argument('--sta', default='sta')
    parser.add_argument('--jobs', type=int, default=4)
    parser.add_argument('--tolerance', type=float, default=1.0, help='ps')
    parser.add_argument('--log-dir', required=True)
    parser.add_argument('--out', help='report file')
    options = parser.parse_args()

    lines, faults = [], []
    figures = {}
    if not os.path.isfile(options.report):
        faults.append(f'no sign-off report {options.report}')
    else:
        report = json.load(open(options.report))
        figures = report.get('figures', {})
        lines.append(f'sign-off   {options.report}: {report.get("name")}, verdict {report.get("verdict")}')
    os.makedirs(options.log_dir, exist_ok=True)
    pairs = [(mode, corner) for mode in options.modes.split() for corner in options.corners.split()]
    with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
        runs = dict(zip(pairs, pool.map(lambda pair: session(options, *pair, options.sdc_dir or options.dir, options.log_dir), pairs)))

    lines.append(f'{"mode":<6} {"corner":<6} {"check":<6} {"sign-off (ps)":>14} {"plain (ps)":>11} {"diff (ps)":>10}  verdict')
    for (mode, corner), run in runs.items():
        for fault in run['faults'][:5]:
            faults.append(f'{mode} {corner}: {fault} (see {run["log"]})')
        if len(run['faults']) > 5:
            faults.append(f'{mode} {corner}: and {len(run["faults"]) - 5} more faults (see {run["log"]})')
        for check in ('setup', 'hold'):
            key = f'{check}_slack_{mode}_{corner}_ns'
            signoff = figures.get(key)
            signoff = signoff * 1000 if isinstance(signoff, (int, float)) else None
            plain = run[check]
            if signoff is None or plain is None:
                verdict = 'FAIL: ' + ('no sign-off figure ' + key if signoff is None else 'no figure from the session')
                shown = ['--' if value is None else f'{value:.3f}' for value in (signoff, plain)]
                lines.append(f'{mode:<6} {corner:<6} {check:<6} {shown[0]:>14} {shown[1]:>11} {"--":>10}  {verdict}')
                faults.append(f'{mode} {corner} {check}: {verdict[6:]}')
                continue
            difference = plain - signoff
            verdict = 'ok' if abs(difference) <= options.tolerance and not run['faults'] else \
                'FAIL' if abs(difference) > options.tolerance else 'FAIL: session faults'
            if abs(difference) > options.tolerance:
                faults.append(f'{mode} {corner} {check}: {difference:+.3f} ps from sign-off, over {options.tolerance} ps')
            lines.append(f'{mode:<6} {corner:<6} {check:<6} {signoff:>14.3f} {plain:>11.3f} {difference:>+10.3f}  {verdict}')

    # Drivers without parasitics, by kind, for the sessions that agree
    groups = {}
    for (mode, corner), run in runs.items():
        if run['unannotated'] is None:
            continue
        key = tuple((kind, tuple(names)) for kind, names in sorted(run['unannotated'].items()))
        groups.setdefault(key, []).append(f'{mode} {corner}')
    for key, sessions in groups.items():
        total = sum(len(names) for _, names in key)
        lines += ['', f'parasitics  {", ".join(sessions)}: {total} drivers without a load and without parasitics']
        for kind, names in key:
            shown = ', '.join(names[:4]) + (f' and {len(names) - 4} more' if len(names) > 4 else '')
            lines.append(f'  {len(names):>5}  {kind}: {shown}')
    lines.append('')

    lines += [f'FAIL {fault}' for fault in faults]
    lines.append('check_sdc: ' + ('FAIL, ' + str(len(faults)) + ' faults' if faults else
                                  f'every mode and corner within {options.tolerance} ps of sign-off, '
                                  'every loaded net annotated'))
    text = '\n'.join(lines) + '\n'
    if options.out:
        with open(options.out, 'w') as output:
            output.write(text)
    print(text, end='')
    return 1 if faults else 0


if __name__ == '__main__':
    sys.exit(main())
