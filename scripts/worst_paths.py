#!/usr/bin/env python3
"""Worst setup and hold path of each mode, and the worst recovery and removal
path where the reports hold one, from a sign-off run's timing reports, as
text for a run record."""
import argparse
import glob
import os
import re
import sys

SLACK = re.compile(r'^\s+(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)')
STAGE = re.compile(r'^\s+((?:-?\d+\.\d+\s+|\d+\s+)+)([\^v])\s+(\S+)\s+\((\S+)\)')


class ReportError(Exception):
    pass


def read_paths(path):
    if not os.path.isfile(path):
        raise ReportError(f'{path}: missing')
    text = open(path).read()
    paths = []
    for block in re.split(r'\n(?=Startpoint: )', text):
        if not block.startswith('Startpoint: '):
            continue
        lines = block.splitlines()
        slack = None
        for line in lines:
            found = SLACK.match(line)
            if found:
                slack = float(found.group(1))
        if slack is None:
            raise ReportError(f'{path}: a path without a slack line')
        paths.append((slack, lines))
    if not paths:
        raise ReportError(f'{path}: no path')
    return paths


def field(lines, name):
    for number, line in enumerate(lines):
        if line.startswith(name + ':'):
            value = line.split(':', 1)[1].strip()
            if number + 1 < len(lines) and lines[number + 1].startswith(' ' * 10) and '(' in lines[number + 1]:
                value += ' ' + lines[number + 1].strip()
            return value
    raise ReportError(f'no {name} line')


def stages(lines):
    """Pin lines of the arrival and the required sections: (delay, time, pin, cell)."""
    arrival, required = [], []
    section = arrival
    for line in lines:
        if 'data arrival time' in line:
            section = required
            continue
        found = STAGE.match(line)
        if found:
            numbers = [float(word) for word in found.group(1).split()]
            section.append((numbers[-2], numbers[-1], found.group(3), found.group(4)))
    if not arrival or not required:
        raise ReportError('a path without its arrival or required section')
    return arrival, required


def summary(mode, corner, kind, path):
    slack, lines = path
    start = field(lines, 'Startpoint').split()[0]
    end = field(lines, 'Endpoint').split()[0]
    arrival, required = stages(lines)
    launch = 0
    for index, (_, _, pin, cell) in enumerate(arrival):
        if pin in (f'{start}/CLK', start) or cell == 'in' and pin == start:
            launch = index
    launch_time = arrival[launch][1]
    data = arrival[launch + 1:]
    capture_time = required[-1][1]
    buffers = sum(1 for _, _, _, cell in data if re.match(r'sg13g2_(buf|dly)', cell))
    largest = sorted(data, key=lambda stage: -stage[0])[:3]
    out = [f'{kind} {mode} {corner}: slack {slack:.3f} ns',
           f'  from {field(lines, "Startpoint")}',
           f'  to   {field(lines, "Endpoint")}',
           f'  group {field(lines, "Path Group")}; launch clock at {launch_time:.3f} ns, capture clock at {capture_time:.3f} ns',
           f'  data path {data[-1][1] - launch_time:.3f} ns in {len(data)} pins, {buffers} on buffers or delay cells; largest steps:']
    out += [f'    {delay:.3f} ns  {pin} ({cell})' for delay, _, pin, cell in largest]
    return '\n'.join(out)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('timing', help="a sign-off run's timing folder (OUT/timing)")
    args = parser.parse_args()
    modes = sorted(os.listdir(args.timing)) if os.path.isdir(args.timing) else []
    if not modes:
        raise ReportError(f'{args.timing}: no modes')
    for mode in modes:
        for kind, prefix in (('setup', 'slow'), ('hold', 'fast')):
            corners = glob.glob(os.path.join(args.timing, mode, prefix + '_*'))
            if len(corners) != 1:
                raise ReportError(f'{mode}: {len(corners)} {prefix} corners')
            # the report holds the asynchronous checks too, which are named as such
            paths = read_paths(os.path.join(corners[0], kind + '.rpt'))
            asynchronous = 'recovery' if kind == 'setup' else 'removal'
            checks = {kind: [], asynchronous: []}
            for path in paths:
                endpoint = field(path[1], 'Endpoint')
                checks[asynchronous if f'({asynchronous} check' in endpoint else kind].append(path)
            if not checks[kind]:
                raise ReportError(f'{mode}: no {kind} path in {corners[0]}')
            for name, found in checks.items():
                if found:
                    print(summary(mode, os.path.basename(corners[0]), name, min(found, key=lambda path: path[0])))
                    print()
    return 0


if __name__ == '__main__':
    try:
        sys.exit(main())
    except (ReportError, OSError) as error:
        print(f'FAIL  {error}')
        sys.exit(1)
