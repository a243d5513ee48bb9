#!/usr/bin/env python3
"""Setup and hold slack per mode and corner of two sign-off runs, as an RST table."""
import argparse
import json
import re
import sys


def slacks(path):
    with open(path) as handle:
        report = json.load(handle)
    check = report['checks'].get('slack')
    if not check or 'items' not in check:
        raise SystemExit(f'{path}: no slack check in the report')
    found = {}
    for item in check['items']:
        match = re.fullmatch(r'(setup|hold)/(\w+)/(\w+)', item['name'])
        if not match:
            continue
        value = re.match(r'(-?[\d.]+) ns', item['text'])
        if not value:
            raise SystemExit(f'{path}: unread slack item {item["name"]}: {item["text"]}')
        found[match.groups()] = float(value.group(1))
    if not found:
        raise SystemExit(f'{path}: no setup or hold item')
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('before')
    parser.add_argument('after')
    parser.add_argument('--names', nargs=2, default=['before', 'after'])
    arguments = parser.parse_args()
    before, after = slacks(arguments.before), slacks(arguments.after)
    if set(before) != set(after):
        raise SystemExit('the two runs time different modes or corners')
    print('.. list-table::\n   :header-rows: 1\n')
    print(f'   * - check\n     - mode\n     - corner\n     - {arguments.names[0]} (ns)\n     - {arguments.names[1]} (ns)\n     - change (ns)')
    for key in sorted(before, key=lambda key: (key[0] != 'setup', key[1], key[2])):
        kind, mode, corner = key
        print(f'   * - {kind}\n     - {mode}\n     - {corner}\n     - {before[key]:.3f}\n     - {after[key]:.3f}\n'
              f'     - {after[key] - before[key]:+.3f}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
