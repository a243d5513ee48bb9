#!/usr/bin/env python3
"""Flow and sign-off extraction on the same routed database.

  wire_agreement.py pins RUN --mode M --corner C [--count N]
      the N worst setup endpoints of a sign-off run's mode and corner
  wire_agreement.py table RUN --mode M --corner C --flow NAME=REPORT ...
      slack, slew and wire capacitance of each flow report (flow/wire_report.tcl)
      against the sign-off run, and against the flow's timer on sign-off's own
      parasitics (the report named 'file')

Every file must be there and every line must parse, or the script fails.
"""
import argparse
import json
import statistics
import sys
from pathlib import Path


def fail(message):
    sys.exit(f'wire_agreement: {message}')


def read_lines(path):
    try:
        return Path(path).read_text().splitlines()
    except OSError as error:
        fail(f'cannot read {path}: {error.strerror}')


def endpoint_slacks(run, mode, corner):
    slacks = {}
    path = Path(run) / 'timing' / mode / corner / 'sta.tsv'
    for number, line in enumerate(read_lines(path), 1):
        fields = line.split('\t')
        if fields[0] != 'slack' or fields[1] != 'max' or fields[2] != 'setup':
            continue
        if len(fields) < 6:
            fail(f'{path}:{number}: short slack line')
        try:
            slack = float(fields[4])
        except ValueError:
            fail(f'{path}:{number}: slack {fields[4]!r} is not a number')
        slacks[fields[5]] = min(slack, slacks.get(fields[5], slack))
    if not slacks:
        fail(f'{path}: no setup slack lines')
    return slacks


def spef_caps(path):
    names, caps = {}, {}
    for line in read_lines(path):
        if line.startswith('*D_NET'):
            words = line.split()
            if len(words) != 3:
                fail(f'{path}: cannot read "{line[:60]}"')
            caps[names.get(words[1], words[1])] = float(words[2])
        elif line.startswith('*') and line[1:2].isdigit():
            index, _, name = line.partition(' ')
            names[index] = name
    scale = 1.0
    for line in read_lines(path)[:20]:
        if line.startswith('*C_UNIT'):
            scale = float(line.split()[1])
    if not caps:
        fail(f'{path}: no nets')
    return {name: cap * scale for name, cap in caps.items()}


def flow_report(path):
    worst, pins = {}, {}
    for number, line in enumerate(read_lines(path), 1):
        fields = line.split('\t')
        try:
            if fields[0] == 'worst' and len(fields) == 3:
                worst[fields[1]] = float(fields[2])
            elif fields[0] == 'pin' and len(fields) == 4:
                pins[fields[1]] = (float(fields[2]), float(fields[3]))
            else:
                raise ValueError
        except ValueError:
            fail(f'{path}:{number}: cannot read "{line[:60]}"')
    if set(worst) != {'setup', 'hold'} or not pins:
        fail(f'{path}: worst setup, worst hold or the pins are missing')
    return worst, pins


def summary(values):
    values = sorted(values)
    return (f'mean {statistics.fmean(values):+.3f}, median {statistics.median(values):+.3f}, '
            f'range {values[0]:+.3f} to {values[-1]:+.3f}')


def table(args):
    report = json.loads(Path(args.run, 'report.json').read_text())
    figures = report.get('figures', {})
    key = f'setup_slack_{args.mode}_{args.corner}_ns'
    if key not in figures:
        fail(f'{args.run}/report.json has no figure {key}')
    signoff_slack = endpoint_slacks(args.run, args.mode, args.corner)
    signoff_caps = spef_caps(Path(args.run) / 'parasitics' / f'{args.corner}.spef')
    flows = {}
    for item in args.flow:
        name, _, path = item.partition('=')
        flows[name] = (flow_report(path), path)
    if 'file' not in flows:
        fail('no report on sign-off\'s own parasitics (file=...)')
    reference_pins = flows['file'][0][1]

    print(f'{args.mode}, {args.corner}; sign-off run {args.run}')
    print(f'sign-off worst setup slack {figures[key]:+.3f} ns')
    for name, ((worst, pins), path) in flows.items():
        print(f'\n{name} ({path})')
        print(f'  worst setup {worst["setup"]:+.3f} ns, worst hold {worst["hold"]:+.3f} ns')
        common = [pin for pin in pins if pin in signoff_slack]
        if len(common) < len(pins) / 2:
            fail(f'{path}: only {len(common)} of {len(pins)} pins have a sign-off slack')
        print(f'  slack minus sign-off\'s at {len(common)} endpoints: '
              + summary([pins[pin][1] - signoff_slack[pin] for pin in common]))
        ratios = [pins[pin][0] / reference_pins[pin][0] for pin in pins if reference_pins.get(pin, (0,))[0] > 0]
        print(f'  slew over that on sign-off\'s parasitics: ' + summary(ratios))
        if name != 'file':
            caps = spef_caps(path + '.spef')
            shared = [net for net in caps if net in signoff_caps and signoff_caps[net] > 1e-4]
            if len(shared) < len(signoff_caps) / 2:
                fail(f'{path}.spef: only {len(shared)} nets in common with sign-off\'s parasitics')
            total = sum(caps[net] for net in shared) / sum(signoff_caps[net] for net in shared)
            print(f'  wire capacitance over sign-off\'s: total {total:.3f}, per net '
                  + summary([caps[net] / signoff_caps[net] for net in shared]))


def pins(args):
    slacks = endpoint_slacks(args.run, args.mode, args.corner)
    for pin, _ in sorted(slacks.items(), key=lambda item: item[1])[:args.count]:
        print(pin)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument('command', choices=['pins', 'table'])
    parser.add_argument('run')
    parser.add_argument('--mode', default='func')
    parser.add_argument('--corner', default='slow_1p08V_125C')
    parser.add_argument('--count', type=int, default=200)
    parser.add_argument('--flow', action='append', default=[])
    args = parser.parse_args()
    table(args) if args.command == 'table' else pins(args)


if __name__ == '__main__':
    main()
