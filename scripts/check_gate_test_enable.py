#!/usr/bin/env python3
"""Every clock gate's test enable is the test_mode port, through buffers and pairs of inverters.

Counts the gates of the RTL (u_cell) and those of synthesis apart, and fails
on a gate whose test enable is tied, floating or driven by logic, on a netlist
without gates, or on a statement that it cannot read.
Usage: check_gate_test_enable.py NETLIST [--gate CELL] [--port test_mode] [--least N]
"""
import argparse
import re
import sys

BUFFER = re.compile(r'sg13g2_(buf|dlygate)\w*$')
INVERTER = re.compile(r'sg13g2_inv_\w+$')
INSTANCE = re.compile(r'\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*)\)\s*$', re.S)
CONNECTION = re.compile(r'\.(\w+)\s*\(\s*([^()]*?)\s*\)')


def name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith('\\') else text


def read(path):
    cells, drivers, aliases = {}, {}, {}
    text = re.sub(r'/\*.*?\*/|//[^\n]*', '', open(path).read(), flags=re.S)
    for statement in text.split(';'):
        words = statement.split()
        if not words or words[0] in ('module', 'endmodule', 'input', 'output', 'inout', 'wire'):
            continue
        if words[0] == 'assign':
            target, _, source = statement.strip()[len('assign'):].partition('=')
            aliases[name(target)] = name(source)
            continue
        match = INSTANCE.match(statement)
        if not match:
            sys.exit(f'{path}: cannot read "{" ".join(words)[:80]}"')
        pins = {pin: name(net) for pin, net in CONNECTION.findall(match[3])}
        cells[name(match[2])] = (match[1], pins)
        for pin in ('X', 'Y', 'Q', 'GCLK', 'L_HI', 'L_LO'):
            if pins.get(pin):
                drivers[pins[pin]] = name(match[2])
    return cells, drivers, aliases


def origin(net, cells, drivers, aliases):
    inverted = False
    for _ in range(100):
        net = aliases.get(net, net)
        driver = drivers.get(net)
        if driver is None:
            return f'the complement of {net}' if inverted else net
        cell, pins = cells[driver]
        if INVERTER.match(cell):
            inverted = not inverted
        elif not BUFFER.match(cell):
            return f'{driver} ({cell})'
        net = pins.get('A')
    return 'a loop of buffers'


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('netlist')
    parser.add_argument('--gate', default='sg13g2_slgcp_1')
    parser.add_argument('--port', default='test_mode')
    parser.add_argument('--least', type=int, default=1, help='fewest gates expected')
    args = parser.parse_args()
    cells, drivers, aliases = read(args.netlist)
    counts = {'rtl': 0, 'synthesis': 0}
    wrong = []
    for instance, (cell, pins) in sorted(cells.items()):
        # spare gates stay tied until an ECO takes them
        if cell != args.gate or instance.startswith('spare_'):
            continue
        counts['rtl' if instance.endswith('u_cell') else 'synthesis'] += 1
        found = origin(pins.get('SCE', ''), cells, drivers, aliases) if pins.get('SCE') else 'nothing'
        if found != args.port:
            wrong.append(f'{instance}: test enable from {found}')
    total = counts['rtl'] + counts['synthesis']
    print(f'{args.netlist}: {total} clock gates ({counts["rtl"]} of the RTL, {counts["synthesis"]} of synthesis), '
          f'{total - len(wrong)} with the test enable on {args.port}')
    for line in wrong[:10]:
        print('  ' + line)
    if len(wrong) > 10:
        print(f'  and {len(wrong) - 10} more')
    if total < args.least:
        sys.exit(f'fewer than {args.least} clock gates')
    sys.exit(1 if wrong else 0)


if __name__ == '__main__':
    main()
