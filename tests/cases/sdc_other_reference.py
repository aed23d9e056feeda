# ------------------------------------------------------------------
# sdc_other_reference.py  Bad case of the hand-off SDC check
# ------------------------------------------------------------------
# Copies a hand-off SDC with one clock's reference pin replaced by the pin
# that another corner's SDC gives that clock: the mistake of one SDC for
# every corner. The pins must differ, or the case would prove nothing.
#   sdc_other_reference.py --clock CLOCK --from OTHER.sdc GOOD.sdc BAD.sdc

import argparse
import re
import sys


def reference(text, clock):
    pins = set(re.findall(r'-clock \[get_clocks \{' + re.escape(clock) + r'\}\][^\n]*\\?\n?\s*-reference_pin \[get_pins \{([^}]*)\}\]', text))
    if len(pins) != 1:
        raise SystemExit(f'sdc_other_reference: {len(pins)} reference pins of {clock}, not one')
    return pins.pop()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--clock', required=True)
    parser.add_argument('--from', dest='other', required=True)
    parser.add_argument('good')
    parser.add_argument('bad')
    options = parser.parse_args()
    text = open(options.good).read()
    right, wrong = reference(text, options.clock), reference(open(options.other).read(), options.clock)
    if right == wrong:
        print(f'sdc_other_reference: both files give {options.clock} the pin {right}')
        return 1
    count = text.count('{' + right + '}')
    open(options.bad, 'w').write(text.replace('{' + right + '}', '{' + wrong + '}'))
    print(f'sdc_other_reference: {options.clock} counts from {wrong} in place of {right} ({count} places)')
    return 0


if __name__ == '__main__':
    sys.exit(main())
