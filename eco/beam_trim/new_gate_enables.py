#!/usr/bin/env python3
"""Test enable of each clock gate that the ECO added, traced as
scripts/check_gate_test_enable.py traces every gate of a netlist.
Usage: new_gate_enables.py NETLIST --added LIST --count N [--gate CELL] [--port test_mode]
"""
import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', '..', 'scripts'))
from check_gate_test_enable import origin, read  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('netlist')
    parser.add_argument('--added', required=True)
    parser.add_argument('--count', type=int, required=True, help='clock gates that the ECO adds')
    parser.add_argument('--gate', default='sg13g2_slgcp_1')
    parser.add_argument('--port', default='test_mode')
    args = parser.parse_args()

    cells, drivers, aliases = read(args.netlist)
    added = [line.strip().replace('\\', '') for line in open(args.added) if line.strip()]
    gates = [name for name in added if name in cells and cells[name][0] == args.gate]
    failures = []
    if len(gates) != args.count:
        failures.append(f'{len(gates)} added clock gates in {args.netlist}, {args.count} expected')
    for name in gates:
        pins = cells[name][1]
        found = origin(pins['SCE'], cells, drivers, aliases) if pins.get('SCE') else 'nothing'
        print(f'{name}: test enable from {found}')
        if found != args.port:
            failures.append(f'{name} takes its test enable from {found}')
    for failure in failures:
        print(f'FAIL  {failure}')
    if failures:
        return 1
    print(f'all {len(gates)} added clock gates take their test enable from {args.port}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
