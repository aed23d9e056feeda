# ------------------------------------------------------------------
# check_signoff_run.py  The sign-off run that the hand-off takes its SPEF from
# ------------------------------------------------------------------
# The hand-off delivers the sign-off run's parasitics, so it needs a finished
# run of the very layout it hands off: report.json with a verdict, the SPEF
# of every corner, and the run's record of the stage's DEF equal to the DEF
# in the flow folder.

import argparse
import hashlib
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--run', required=True, help="the sign-off run's output folder")
    parser.add_argument('--report', required=True)
    parser.add_argument('--def', dest='layout', required=True, help="the stage's DEF in the flow folder")
    parser.add_argument('--corners', required=True)
    options = parser.parse_args()

    faults = []
    if not os.path.isfile(options.report):
        faults.append(f'no {options.report}: run the sign-off of this layout first (its signoff-run target)')
    else:
        report = json.load(open(options.report))
        if report.get('verdict') not in ('PASS', 'OPEN'):
            faults.append(f'{options.report} gives the verdict {report.get("verdict")}')
        stage = os.path.basename(options.layout)
        recorded = [digest for path, digest in report.get('inputs', {}).items() if os.path.basename(path) == stage]
        actual = hashlib.sha256(open(options.layout, 'rb').read()).hexdigest() if os.path.isfile(options.layout) else None
        if not recorded:
            faults.append(f'{options.report} records no {stage}: the run is of another stage')
        elif actual != recorded[0]:
            faults.append(f'{options.layout} is not the layout that the sign-off run read')
    for corner in options.corners.split():
        spef = os.path.join(options.run, 'parasitics', f'{corner}.spef')
        if not os.path.isfile(spef) or not os.path.getsize(spef):
            faults.append(f'no {spef}')
    for fault in faults:
        print(f'handoff: sign-off run: {fault}')
    if not faults:
        print(f'handoff: sign-off run {options.run}, verdict {report.get("verdict")}, of {options.layout}')
    return 1 if faults else 0


if __name__ == '__main__':
    sys.exit(main())
