#!/usr/bin/env python3
"""Idle standard-cell power against the workload's, from two power reports."""
import argparse
import re
import sys

LARGEST_SHARE = 15.0
GROUPS = ('Sequential', 'Combinational', 'Clock', 'Macro', 'Pad', 'Total')
NUMBER = r'(-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?)'


class ReportError(Exception):
    pass


def read_report(path):
    totals = {}
    annotated = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 2 and words[0] == 'vcd':
                annotated = int(words[1])
                continue
            if words and words[0] in GROUPS:
                found = re.fullmatch(rf'(\w+)\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}%', line.strip())
                if not found:
                    raise ReportError(f'{path}: unread line {line.strip()!r}')
                totals[found.group(1)] = float(found.group(5))
    missing = [group for group in GROUPS if group not in totals]
    if missing:
        raise ReportError(f'{path}: no {", ".join(missing)} power')
    if not annotated:
        raise ReportError(f'{path}: no pin took its activity from the dump')
    return totals, annotated


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--idle', required=True)
    parser.add_argument('--workload', required=True)
    args = parser.parse_args()

    cells = {}
    print(f'{"run":<10}{"pins from dump":>16}{"total mW":>10}{"macros mW":>11}{"cells mW":>10}')
    for run, path in (('workload', args.workload), ('idle', args.idle)):
        totals, annotated = read_report(path)
        cells[run] = totals['Total'] - totals['Macro'] - totals['Pad']
        print(f'{run:<10}{annotated:>16}{1e3 * totals["Total"]:>10.3f}{1e3 * totals["Macro"]:>11.3f}{1e3 * cells[run]:>10.3f}')
    if cells['workload'] <= 0:
        raise ReportError('no workload power')
    share = 100.0 * cells['idle'] / cells['workload']
    met = share <= LARGEST_SHARE
    print(f'{"ok   " if met else "FAIL "} idle standard-cell power {share:.1f}% of the workload\'s, at most {LARGEST_SHARE:.0f}%')
    return 0 if met else 1


if __name__ == '__main__':
    try:
        sys.exit(main())
    except (ReportError, OSError, ValueError) as error:
        print(f'FAIL  {error}')
        sys.exit(1)
