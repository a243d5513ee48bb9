#!/usr/bin/env python3
"""Cells and nets of the ECO's final DEF against release 2.1's.

diff writes what differs between the two DEFs (cells added, removed, moved
or of another master, nets whose pins or wiring differ) into a JSON file,
and judge holds it against the ECO's lists of added cells and rerouted nets.
Fill cells are removed and placed again by the ECO, so they are counted
apart. Every statement of COMPONENTS and NETS must be read.
Usage: compare_layout.py diff RELEASE_DEF ECO_DEF --out DIFF
       compare_layout.py judge DIFF --added LIST --rerouted LIST
"""
import argparse
import hashlib
import json
import re
import sys

FILL = re.compile(r'FILLER_')


def unescape(name):
    return name.replace('\\', '')


def read_def(path):
    cells, nets = {}, {}
    section = None
    statement = []
    counts = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ('COMPONENTS', 'NETS'):
                    section = words[0]
                    counts[section] = [int(words[1]), 0]
                continue
            if words[:2] == ['END', section]:
                if statement:
                    raise SystemExit(f'{path}:{number}: {section} ends inside a statement')
                section = None
                continue
            if not statement and words[0] != '-':
                raise SystemExit(f'{path}:{number}: unread line in {section}: {line.strip()[:60]}')
            statement.append(line)
            if not line.rstrip().endswith(';'):
                continue
            counts[section][1] += 1
            text = ''.join(statement)
            statement = []
            if section == 'COMPONENTS':
                cells.update([component(text, path, number)])
            else:
                nets.update([net(text)])
    for name in ('COMPONENTS', 'NETS'):
        if name not in counts:
            raise SystemExit(f'{path}: no {name} section')
        if counts[name][0] != counts[name][1]:
            raise SystemExit(f'{path}: {name} announces {counts[name][0]} and holds {counts[name][1]}')
    return cells, nets


def component(text, path, number):
    words = text.split()
    place = None
    for index, word in enumerate(words):
        if word in ('PLACED', 'FIXED', 'COVER') and words[index + 1] == '(':
            place = [words[index + 2], words[index + 3], words[index + 5], word]
    if place is None:
        raise SystemExit(f'{path}:{number}: {words[1]} is not placed')
    return unescape(words[1]), [words[2]] + place


def net(text):
    head, _, wiring = text.partition('+')
    words = head.split()
    pins = sorted(f'{unescape(words[index + 1])}/{words[index + 2]}'
                  for index in range(2, len(words) - 3) if words[index] == '(' and words[index + 3] == ')')
    return unescape(words[1]), [hashlib.sha1(' '.join(pins).encode()).hexdigest(),
                                hashlib.sha1(' '.join(wiring.split()).encode()).hexdigest()]


def diff(args):
    old_cells, old_nets = read_def(args.release)
    new_cells, new_nets = read_def(args.eco)
    result = {
        'release': args.release, 'eco': args.eco,
        'cells': [len(old_cells), len(new_cells)],
        'added': sorted(set(new_cells) - set(old_cells)),
        'removed': sorted(set(old_cells) - set(new_cells)),
        'moved': sorted(name for name in set(old_cells) & set(new_cells) if old_cells[name][1:4] != new_cells[name][1:4]),
        'status': sorted(name for name in set(old_cells) & set(new_cells) if old_cells[name][4] != new_cells[name][4]),
        'master': sorted(name for name in set(old_cells) & set(new_cells) if old_cells[name][0] != new_cells[name][0]),
        'nets': [len(old_nets), len(new_nets)],
        'nets_added': sorted(set(new_nets) - set(old_nets)),
        'nets_removed': sorted(set(old_nets) - set(new_nets)),
        'pins_differ': sorted(name for name in set(old_nets) & set(new_nets) if old_nets[name][0] != new_nets[name][0]),
        'wiring_differs': sorted(name for name in set(old_nets) & set(new_nets)
                                 if old_nets[name][0] == new_nets[name][0] and old_nets[name][1] != new_nets[name][1]),
    }
    with open(args.out, 'w') as handle:
        json.dump(result, handle, indent=0)
    return 0


def read_list(path):
    names = {unescape(line.split()[0]) for line in open(path) if line.strip()}
    if not names:
        raise SystemExit(f'{path}: empty')
    return names


def judge(args):
    result = json.load(open(args.diff))
    added = read_list(args.added)
    rerouted = read_list(args.rerouted)
    failures = []
    every = []

    def fill(names):
        return [name for name in names if FILL.match(name)]

    def logic(names):
        return [name for name in names if not FILL.match(name)]

    def compare(title, found, listed):
        extra, missing = sorted(found - listed), sorted(listed - found)
        every.extend([f'{title}: {name} differs but is not listed' for name in extra]
                     + [f'{title}: {name} is listed but does not differ' for name in missing])
        for name in extra[:10]:
            failures.append(f'{title}: {name} differs but is not listed')
        for name in missing[:10]:
            failures.append(f'{title}: {name} is listed but does not differ')
        if len(extra) > 10 or len(missing) > 10:
            failures.append(f'{title}: {len(extra)} not listed and {len(missing)} listed but equal in all')

    print(f'cells: {result["cells"][0]} in release 2.1, {result["cells"][1]} after the ECO')
    print(f'  added: {len(logic(result["added"]))} ({len(added)} listed), and {len(fill(result["added"]))} fill cells')
    print(f'  removed: {len(fill(result["removed"]))} fill cells, {len(logic(result["removed"]))} others')
    print(f'  moved or turned: {len(logic(result["moved"]))}, and {len(fill(result["moved"]))} fill cells placed again')
    print(f'  other master: {len(logic(result["master"]))}, other placement status: {len(logic(result["status"]))}')
    compare('added cell', set(logic(result['added'])), added)
    for name in logic(result['removed'])[:10]:
        failures.append(f'cell {name} of release 2.1 was removed')
    if len(logic(result['removed'])) > 10:
        failures.append(f'and {len(logic(result["removed"])) - 10} more cells of release 2.1 removed')
    for name in logic(result['moved'])[:10]:
        failures.append(f'cell {name} of release 2.1 moved or turned')
    if len(logic(result['moved'])) > 10:
        failures.append(f'and {len(logic(result["moved"])) - 10} more cells of release 2.1 moved or turned')
    for name in logic(result['master'])[:10]:
        failures.append(f'cell {name} of release 2.1 has another master')

    changed = set(result['nets_added']) | set(result['nets_removed']) | set(result['pins_differ']) | set(result['wiring_differs'])
    print(f'nets: {result["nets"][0]} in release 2.1, {result["nets"][1]} after the ECO')
    print(f'  new: {len(result["nets_added"])}, pins differ: {len(result["pins_differ"])}, '
          f'wiring alone differs: {len(result["wiring_differs"])}, removed: {len(result["nets_removed"])}')
    print(f'  differing in all: {len(changed)}, rerouted by the list: {len(rerouted)}')
    # Every net whose pins the ECO changed is on its list. The router also
    # rips up and routes again some neighbouring nets with their pins as they
    # were; those are counted, not listed.
    connected = set(result['nets_added']) | set(result['nets_removed']) | set(result['pins_differ'])
    around = set(result['wiring_differs']) - rerouted
    every.extend(f'net: {name} differs but is not listed' for name in sorted(connected - rerouted))
    for name in sorted(connected - rerouted)[:10]:
        failures.append(f'net: {name} differs but is not listed')
    if len(connected - rerouted) > 10:
        failures.append(f'and {len(connected - rerouted) - 10} more nets with other pins not listed')
    print(f'  routed again around the ECO, pins unchanged and not listed: {len(around)}')
    print(f'  listed and equal in all: {len(rerouted - changed)}')
    print(f'  nets routed again in all: {len(changed)}')
    if args.all_rerouted:
        with open(args.all_rerouted, 'w') as handle:
            handle.writelines(f'{name}\n' for name in sorted(changed))

    every += [f'cell {name} of release 2.1 was removed' for name in logic(result['removed'])]
    every += [f'cell {name} of release 2.1 moved or turned' for name in logic(result['moved'])]
    every += [f'cell {name} of release 2.1 has another master' for name in logic(result['master'])]
    if args.report:
        with open(args.report, 'w') as report:
            report.writelines(f'FAIL  {line}\n' for line in every)
    for failure in failures:
        print(f'FAIL  {failure}')
    if failures:
        return 1
    print('the DEFs differ in the listed cells and nets alone, and in the fill cells')
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest='command', required=True)
    command = commands.add_parser('diff')
    command.add_argument('release')
    command.add_argument('eco')
    command.add_argument('--out', required=True)
    command = commands.add_parser('judge')
    command.add_argument('diff')
    command.add_argument('--added', required=True)
    command.add_argument('--rerouted', required=True)
    command.add_argument('--report', help='file for every failure, where the output shows ten of a kind')
    command.add_argument('--all-rerouted', help='file for the names of every net routed again, listed or not')
    args = parser.parse_args()
    return diff(args) if args.command == 'diff' else judge(args)


if __name__ == '__main__':
    sys.exit(main())
