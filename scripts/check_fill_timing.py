"""Check the setup and hold slack of each mode and corner with the GDS metal fill in place."""
import argparse
import math
import os
import re
import sys

STATES = {'without GDS fill': 'without', 'with GDS fill': 'with'}
CAPACITANCE = re.compile(r'^wire capacitance (\S+) pF$')
SLACK = re.compile(r'^worst slack (max|min) (\S+)$')
BOXES = re.compile(r'^fill boxes (\d+)$')


def number(text):
    value = float(text)
    if not math.isfinite(value):
        raise ValueError(text)
    return value


def read_report(path):
    with open(path) as report:
        lines = [line.strip() for line in report]
    if not lines or len(lines[0].split()) != 3 or lines[0].split()[0] != 'fill_timing':
        raise ValueError('no title line')
    _, mode, corner = lines[0].split()
    values = {'mode': mode, 'corner': corner}
    state = None
    for line in lines[1:]:
        if line in STATES:
            state = STATES[line]
            continue
        match = BOXES.match(line)
        if match:
            values['boxes'] = int(match.group(1))
            continue
        if state is None:
            continue
        match = CAPACITANCE.match(line)
        if match:
            values.setdefault((state, 'capacitance'), number(match.group(1)))
            continue
        match = SLACK.match(line)
        if match:
            values.setdefault((state, match.group(1)), number(match.group(2)))
    missing = [f'{state} {item}' for state in STATES.values() for item in ('capacitance', 'max', 'min')
               if (state, item) not in values]
    if 'boxes' not in values:
        missing.append('fill boxes')
    if missing:
        raise ValueError(f'missing {", ".join(missing)}')
    return values


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('reports', nargs='+')
    parser.add_argument('--setup-min', type=float, default=0.0, help='least setup slack with the fill, ns')
    arguments = parser.parse_args()

    failures = []
    rows = []
    for path in arguments.reports:
        name = os.path.basename(path)
        try:
            values = read_report(path)
        except (OSError, ValueError) as error:
            failures.append(f'{path}: unreadable ({error})')
            continue
        if name != f'fill_timing_{values["mode"]}_{values["corner"]}.rpt':
            failures.append(f'{path}: holds {values["mode"]} {values["corner"]}')
        if values['boxes'] == 0:
            failures.append(f'{path}: no fill boxes were added')

        # A fill that adds no capacitance was not seen by the extraction, and
        # the slack with it would only repeat the one without.
        before = values[('without', 'capacitance')]
        after = values[('with', 'capacitance')]
        if after <= before:
            failures.append(f'{path}: wire capacitance {before:.3f} pF without fill, {after:.3f} pF with it')
        for check, side, least in (('setup', 'max', arguments.setup_min), ('hold', 'min', 0.0)):
            slack = values[('with', side)]
            if slack < least:
                failures.append(f'{path}: {check} slack {slack:.4f} ns with the GDS fill, under {least} ns')
        rows.append((values['mode'], values['corner'],
                     values[('without', 'max')], values[('with', 'max')],
                     values[('without', 'min')], values[('with', 'min')],
                     before, after, 100 * (after - before) / before if before else math.nan))

    print(f'{"mode":6s} {"corner":6s} {"setup ns":>17s} {"hold ns":>17s} {"wire cap pF":>19s} {"change":>7s}')
    print(f'{"":13s} {"without":>8s} {"with":>8s} {"without":>8s} {"with":>8s} {"without":>9s} {"with":>9s}')
    for mode, corner, setup_before, setup_after, hold_before, hold_after, before, after, change in rows:
        print(f'{mode:6s} {corner:6s} {setup_before:8.4f} {setup_after:8.4f} {hold_before:8.4f} {hold_after:8.4f} '
              f'{before:9.3f} {after:9.3f} {change:6.2f}%')
    for failure in failures:
        print(f'FAIL {failure}')
    if failures:
        return 1
    print(f'fill timing passed: {len(rows)} reports')
    return 0


if __name__ == '__main__':
    sys.exit(main())
