#!/usr/bin/env python3
"""Clock leaves that the ECO loaded or added, against release 2.1's.

list reads the insertion report's clock lines (and the added cells, for the
byte gates' own leaves) and writes each leaf with the net of release 2.1 it
is compared with: the same leaf, or the net above a new leaf buffer.
table reads the sink pins of each leaf that flow/clock_leaves.tcl writes,
prints a table of fanout, sinks, slew and skew, and fails on a leaf over a
limit or on a line that it cannot read.
Usage: clock_leaves.py list INSERT_REPORT ADDED --out LEAVES --references NETS
       clock_leaves.py table LEAVES --eco CORNER=TSV... --release TSV --out TABLE
"""
import argparse
import math
import re
import sys

TAKEN = re.compile(r'^clock (\S+): (\d+) sinks on leaf (\S+) \(now \d+, ([\d.]+) um from the anchor\)$')
BUFFER = re.compile(r'^clock (\S+): new leaf buffer (\S+) \((\S+)\) on (\S+) \(now \d+ sinks\) for (\d+) sinks$')
GATE = re.compile(r'^(\S+\.u_clock_gate\.u_cell)$')
PARENT = re.compile(r'^clock (\S+): (\d+) gates on (\S+) \(now \d+\), above the leaf buffers$')


def leaves(args):
    found = {}
    clock_lines = 0
    for number, line in enumerate(open(args.report), 1):
        line = line.rstrip('\n')
        if not line.startswith('clock '):
            continue
        clock_lines += 1
        taken, buffer, parent = TAKEN.match(line), BUFFER.match(line), PARENT.match(line)
        if parent:
            group, count, net = parent.groups()
            entry = found.setdefault(net, {'reference': net, 'groups': set(), 'sinks': 0, 'how': 'above the leaves'})
            entry['groups'].add(group)
            entry['sinks'] += int(count)
        elif taken:
            group, count, net, distance = taken.groups()
            entry = found.setdefault(net, {'reference': net, 'groups': set(), 'sinks': 0, 'how': 'leaf'})
            entry['groups'].add(group)
            entry['sinks'] += int(count)
            entry['distance'] = max(float(distance), entry.get('distance', 0.0))
        elif buffer:
            group, name, master, parent, count = buffer.groups()
            found[f'{name}_leaf'] = {'reference': parent, 'groups': {group}, 'sinks': int(count),
                                     'how': master}
        else:
            raise SystemExit(f'{args.report}:{number}: unread clock line')
    if not clock_lines:
        raise SystemExit(f'{args.report}: no clock lines')
    gates = [line.strip().replace('\\', '') for line in open(args.added) if GATE.match(line.strip().replace('\\', ''))]
    for gate in gates:
        # each new gate drives its registers through a leaf buffer of its own
        leaf = 'eco_trim_clock.' + re.sub(r'[.\[\]]', '_', gate) + '_leaf'
        found[leaf] = {'reference': '-', 'groups': {gate.rsplit('.', 2)[0]}, 'sinks': 0, 'how': 'gate'}
    with open(args.out, 'w') as out:
        for name, entry in found.items():
            note = f'{entry["sinks"]} new sinks' if entry['sinks'] else 'the new gate\'s own leaf'
            if entry['how'].startswith('sg13g2_'):
                note += f' on a new leaf buffer below {entry["reference"]}'
            if 'distance' in entry:
                note += f', driver {entry["distance"]:.0f} um from the anchor'
            out.write('\t'.join([name, entry['reference'], ','.join(sorted(entry['groups'])), entry['how'], note]) + '\n')
    with open(args.references, 'w') as out:
        out.writelines(f'{name}\n' for name in sorted({entry['reference'] for entry in found.values()} - {'-'}))
    print(f'{args.out}: {len(found)} leaves, {len(gates)} of them behind new gates')
    return 0


def read_table(path):
    fanout, sinks = {}, {}
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip('\n').split('\t')
        try:
            if fields[0] == 'leaf' and len(fields) == 4:
                fanout[fields[1]] = int(fields[3])
                sinks.setdefault(fields[1], [])
            elif fields[0] == 'sink' and len(fields) == 6:
                arrival, slew = float(fields[3]), float(fields[4])
                if not (math.isfinite(arrival) and math.isfinite(slew)):
                    raise ValueError
                sinks[fields[1]].append((fields[2], arrival, slew))
            else:
                raise ValueError
        except (ValueError, KeyError):
            raise SystemExit(f'{path}:{number}: unread line')
    if not fanout:
        raise SystemExit(f'{path}: no leaf')
    return fanout, sinks


def figures(name, table):
    fanout, sinks = table
    if name not in fanout:
        raise SystemExit(f'no figures for {name}')
    pins = sinks[name]
    if not pins:
        return fanout[name], 0, math.nan, math.nan, math.nan, math.nan
    arrivals = [arrival for _, arrival, _ in pins]
    return (fanout[name], len(pins), max(slew for _, _, slew in pins), min(arrivals), max(arrivals),
            max(arrivals) - min(arrivals))


def table(args):
    listed = [line.rstrip('\n').split('\t') for line in open(args.leaves) if line.strip()]
    if not listed or any(len(fields) != 5 for fields in listed):
        raise SystemExit(f'{args.leaves}: unread leaf list')
    eco = {}
    for item in args.eco:
        corner, _, path = item.partition('=')
        eco[corner] = read_table(path)
    if args.slew_corner not in eco or args.corner not in eco:
        raise SystemExit(f'figures of corners {args.corner} and {args.slew_corner} are needed')
    release = read_table(args.release)

    width = max(len(fields[0].replace('pin:', '')) for fields in listed) + 2
    head = (f'{"leaf":<{width}}{"driver":<16}{"fanout":>7}{"sinks":>7}{args.corner + " slew":>12}{args.slew_corner + " slew":>10}'
            f'{"arrival":>16}{"skew":>8}  release 2.1: net, fanout, sinks, slew, arrival, skew')
    rows = [f'{args.corner} corner unless named, sign-off wires, times in ns; slew limit {args.slew_limit:.3f} ns at the {args.slew_corner} corner, '
            f'fanout at most {args.max_fanout}, skew among a leaf\'s sinks at most {args.max_skew:.3f} ns', head]
    failures = []
    for name, reference, groups, how, note in listed:
        fanout, count, slew, first, last, skew = figures(name, eco[args.corner])
        slew_other = figures(name, eco[args.slew_corner])[2]
        label = name.replace('pin:', '')
        row = (f'{label:<{width}}{how:<16}{fanout:>7}{count:>7}{slew:>12.3f}{slew_other:>10.3f}'
               f'{first:>8.3f}{last:>8.3f}{skew:>8.3f}  ')
        if reference != '-':
            old = figures(reference, release)
            row += f'{reference}, {old[0]}, {old[1]}, {old[2]:.3f}, {old[3]:.3f}-{old[4]:.3f}, {old[5]:.3f}'
        else:
            row += '-'
        rows.append(row)
        rows.append(f'{"":<4}{groups}: {note}')
        if count == 0:
            failures.append(f'{label}: no clock pin behind the leaf')
        if fanout > args.max_fanout:
            failures.append(f'{label}: fanout {fanout} over {args.max_fanout}')
        if slew_other > args.slew_limit:
            failures.append(f'{label}: slew {slew_other:.3f} ns at the {args.slew_corner} corner, over {args.slew_limit:.3f} ns')
        if skew > args.max_skew:
            failures.append(f'{label}: skew {skew:.3f} ns among its sinks, over {args.max_skew:.3f} ns')
    with open(args.out, 'w') as out:
        out.write('\n'.join(rows) + '\n')
    print('\n'.join(rows))
    for failure in failures:
        print(f'FAIL  {failure}')
    if failures:
        return 1
    print(f'{len(listed)} clock leaves within the limits')
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest='command', required=True)
    command = commands.add_parser('list')
    command.add_argument('report')
    command.add_argument('added')
    command.add_argument('--out', required=True)
    command.add_argument('--references', required=True, help="release 2.1's nets to compare with")
    command = commands.add_parser('table')
    command.add_argument('leaves')
    command.add_argument('--eco', nargs='+', required=True, help='CORNER=TSV of the ECO')
    command.add_argument('--release', required=True, help="release 2.1's TSV at the main corner")
    command.add_argument('--corner', default='slow')
    command.add_argument('--slew-corner', default='typ')
    command.add_argument('--slew-limit', type=float, default=0.150)
    command.add_argument('--max-fanout', type=int, default=8)
    command.add_argument('--max-skew', type=float, default=0.5)
    command.add_argument('--out', required=True)
    args = parser.parse_args()
    return leaves(args) if args.command == 'list' else table(args)


if __name__ == '__main__':
    sys.exit(main())
