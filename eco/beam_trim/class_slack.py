#!/usr/bin/env python3
"""Slack of the trim's path classes, setup and hold at the slow and fast corners.

The flow's lists (path_classes.tcl) hold the worst path to each endpoint from
a group of start registers, through the adders where the group's paths pass
them. A sign-off run's timing tables give each endpoint's worst path alone,
so an endpoint counts there when its start is of the group and the final
database's list has it among the group's endpoints. Fails on negative slack
after routing, on a class without an endpoint, and on an unread line.
Usage: class_slack.py --flow TSV... --judged TSV... [--signoff RUN]
"""
import argparse
import glob
import os
import re
import sys

# the flow names a path's start by the register's clock pin, sign-off by its output
GROUPS = {
    'field': r'u_reg_file\.u_beam_trim\.trim\S*/(CLK|Q)$',
    'copy': r'u_trim_copy\.trim\S*/(CLK|Q)$',
    'column': r'u_mesh_interp\.column_(new|old)\S*/(CLK|Q)$',
}
CLASSES = [
    ('BEAM_TRIM to the trim copies', 'field', r'u_trim_copy\.trim\S*/D$'),
    ('BEAM_TRIM to the read data', 'field', r's_axi_rdata\S*/D$'),
    ('BEAM_TRIM, other ends', 'field', None),
    ('trim copy, adders to the accumulator', 'copy', r'u_mesh_interp\.accumulator\S*/D$'),
    ('trim copy, adders to the first word', 'copy', r'u_bit_window\.\S*/D$'),
    ('trim copy, adders to clock gate enables', 'copy', r'/GATE$'),
    ('trim copy, adders to other ends', 'copy', None),
    ('column registers to the adders', 'column', r'.'),
]
COLUMNS = [('setup', 'max', 'slow'), ('setup', 'max', 'fast'), ('hold', 'min', 'slow'), ('hold', 'min', 'fast')]


def class_of(group, end):
    for name, of, pattern in CLASSES:
        if of == group and (pattern is None or re.search(pattern, end)):
            return name
    raise SystemExit(f'no class for {group} {end}')


def read_flow(path):
    rows = []
    lines = open(path).read().splitlines()
    if not lines or not lines[0].startswith('# '):
        raise SystemExit(f'{path}: no title line')
    for number, line in enumerate(lines[1:], 2):
        fields = line.split('\t')
        if len(fields) != 6 or fields[0] not in GROUPS or fields[1] not in ('slow', 'fast') or fields[2] not in ('max', 'min'):
            raise SystemExit(f'{path}:{number}: unread line')
        try:
            slack = float(fields[5])
        except ValueError:
            raise SystemExit(f'{path}:{number}: unread slack')
        rows.append((fields[0], fields[1], fields[2], fields[3], fields[4], slack))
    return lines[0][2:], rows


def read_signoff(run, members):
    files = sorted(glob.glob(os.path.join(run, 'timing', '*', '*', 'sta.tsv')))
    if not files:
        raise SystemExit(f'{run}: no timing/MODE/CORNER/sta.tsv')
    tables = {}
    for path in files:
        mode, corner = path.split(os.sep)[-3:-1]
        short = 'slow' if corner.startswith('slow') else 'fast' if corner.startswith('fast') else None
        if short is None:
            continue
        rows = tables.setdefault(mode, [])
        for number, line in enumerate(open(path), 1):
            fields = line.rstrip('\n').split('\t')
            if fields[0] != 'slack':
                continue
            if len(fields) != 7 or fields[1] not in ('max', 'min'):
                raise SystemExit(f'{path}:{number}: unread line')
            # recovery and removal checks of the reset pins are no path class
            if fields[2] not in ('setup', 'hold'):
                continue
            start, end = fields[6], fields[5]
            try:
                slack = float(fields[4])
            except ValueError:
                raise SystemExit(f'{path}:{number}: unread slack')
            for group, pattern in GROUPS.items():
                if re.search(pattern, start) and end in members.get(group, ()):
                    rows.append((group, short, fields[1], start, end, slack))
    return tables


def table(title, rows):
    found = {}
    for group, corner, side, start, end, slack in rows:
        found.setdefault((class_of(group, end), side, corner), []).append((slack, end))
    print(title)
    head = f'{"path class":<42}' + ''.join(f'{f"{check} {corner}":>20}' for check, _, corner in COLUMNS)
    print(head)
    worst = {}
    for name, _, _ in CLASSES:
        cells = []
        for check, side, corner in COLUMNS:
            values = sorted(found.get((name, side, corner), []))
            worst[(name, side, corner)] = values
            cells.append(f'{values[0][0]:+8.3f} ({len(values):>4})' if values else '-')
        print(f'{name:<42}' + ''.join(f'{cell:>20}' for cell in cells))
    print('  slack in ns, worst first, with the number of endpoints in brackets')
    for name, _, _ in CLASSES:
        for check, side, corner in COLUMNS:
            values = worst[(name, side, corner)]
            if values and values[0][0] < 0:
                print(f'  {name}, {check} {corner}: {values[0][1]}')
    print()
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--flow', nargs='+', required=True, help="TSV of path_classes.tcl, insertion stage and final")
    parser.add_argument('--judged', nargs='+', default=[], help='which of them are judged: the final database')
    parser.add_argument('--signoff', help="a sign-off run's folder with timing tables")
    args = parser.parse_args()

    failures = []
    members = {}
    for path in args.flow:
        title, rows = read_flow(path)
        worst = table(f'{title}  ({path})', rows)
        if path not in args.judged:
            continue
        for group, corner, side, start, end, slack in rows:
            members.setdefault(group, set()).add(end)
        for name, of, pattern in CLASSES:
            if pattern is not None and not worst[(name, 'max', 'slow')]:
                failures.append(f'{path}: no endpoint of {name}')
        failures += [f'{path}: {name}, {side} {corner} slack {values[0][0]:+.3f} ns'
                     for (name, side, corner), values in worst.items() if values and values[0][0] < 0]
    if args.signoff:
        if not members:
            raise SystemExit('the sign-off tables need the final database\'s list among --judged')
        for mode, rows in sorted(read_signoff(args.signoff, members).items()):
            worst = table(f'sign-off {mode}  ({args.signoff})', rows)
            failures += [f'sign-off {mode}: {name}, {side} {corner} slack {values[0][0]:+.3f} ns'
                         for (name, side, corner), values in worst.items() if values and values[0][0] < 0]
    for failure in failures:
        print(f'FAIL  {failure}')
    if failures:
        return 1
    print('every path class of the trim has positive slack after routing')
    return 0


if __name__ == '__main__':
    sys.exit(main())
