#!/usr/bin/env python3
"""Compare the ECO's abstract with release 2.1's, block for block.

Pins (names, direction, use, layers and shapes) and everything outside the
PIN blocks must be equal. A pin's antenna data may differ only where the ECO
routed the pin's net again, and every such difference is listed.
Usage: compare_abstract.py RELEASE_LEF ECO_LEF --def ECO_DEF --rerouted LIST
"""
import argparse
import re
import sys

PIN_BLOCK = re.compile(r'^  PIN (\S+)\n(.*?)^  END \1\n', re.S | re.M)
ANTENNA = re.compile(r'^\s*ANTENNA\S*\s.*;\s*$')


def unescape(name):
    return name.replace('\\', '')


def read_abstract(path):
    text = open(path).read()
    pins, antenna, order = {}, {}, []
    for match in PIN_BLOCK.finditer(text):
        lines = match.group(2).splitlines()
        pins[match.group(1)] = [line for line in lines if not ANTENNA.match(line)]
        antenna[match.group(1)] = [line.split() for line in lines if ANTENNA.match(line)]
        order.append(match.group(1))
    headers = len(re.findall(r'^  PIN \S+\s*$', text, re.M))
    if headers != len(order):
        raise SystemExit(f'FAIL  {path}: {headers} PIN lines, {len(order)} PIN blocks read')
    # the first line names the writing tool's build
    rest = [line for line in PIN_BLOCK.sub('', text).splitlines() if not line.startswith('#')]
    if not order or not any(line.startswith('MACRO ') for line in rest):
        raise SystemExit(f'FAIL  {path}: no MACRO with PIN blocks')
    return pins, antenna, order, rest


def pin_nets(path):
    nets = {}
    section = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ['PINS']:
                section = True
            elif words[:2] == ['END', 'PINS']:
                return nets
            elif section and words[:1] == ['-']:
                if 'NET' not in words:
                    raise SystemExit(f'FAIL  {path}: pin {words[1]} names no net')
                nets[unescape(words[1])] = unescape(words[words.index('NET') + 1])
    raise SystemExit(f'FAIL  {path}: no PINS section')


def read_list(path):
    names = {unescape(line.split()[0]) for line in open(path) if line.strip()}
    if not names:
        raise SystemExit(f'FAIL  {path}: empty')
    return names


def difference(before, after):
    gone = [' '.join(words) for words in before if words not in after]
    new = [' '.join(words) for words in after if words not in before]
    return gone, new


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('release')
    parser.add_argument('eco')
    parser.add_argument('--def', dest='def_file', required=True, help="the ECO's final DEF, for each pin's net")
    parser.add_argument('--rerouted', required=True, help='nets that the ECO routed again')
    parser.add_argument('--report', help='file for the antenna lines of each pin that differs')
    args = parser.parse_args()

    release_pins, release_antenna, release_order, release_rest = read_abstract(args.release)
    eco_pins, eco_antenna, eco_order, eco_rest = read_abstract(args.eco)
    nets = pin_nets(args.def_file)
    rerouted = read_list(args.rerouted)

    failures = []
    missing = sorted(set(release_pins) - set(eco_pins))
    extra = sorted(set(eco_pins) - set(release_pins))
    if missing or extra:
        failures.append(f'pins missing {missing[:5]}, extra {extra[:5]}')
    common = sorted(set(release_pins) & set(eco_pins))
    for name in common:
        if release_pins[name] != eco_pins[name]:
            gone, new = difference([line.split() for line in release_pins[name]], [line.split() for line in eco_pins[name]])
            failures.append(f'pin {name} differs in direction, use, layer or shape: {gone[:2]} against {new[:2]}')
    if release_rest != eco_rest:
        changed = len(set(release_rest) ^ set(eco_rest))
        failures.append(f'the abstract differs outside the PIN blocks (class, size, site or obstructions), {changed} lines')
    unnamed = [name for name in eco_order if name not in nets]
    if unnamed:
        failures.append(f'{len(unnamed)} pins are not in the DEF, first {unnamed[0]}')

    antenna_changes = 0
    details = []
    print(f'{"pin":<20}{"net routed again":<18}antenna lines')
    for name in common:
        if release_antenna[name] == eco_antenna[name]:
            continue
        antenna_changes += 1
        net = nets.get(name, name)
        again = net in rerouted
        gone, new = difference(release_antenna[name], eco_antenna[name])
        print(f'{name:<20}{"yes" if again else "no":<18}{len(gone)} gone, {len(new)} new')
        details += [f'{name} (net {net})'] + [f'  - {line}' for line in gone] + [f'  + {line}' for line in new]
        if not again:
            failures.append(f'antenna data of {name} differ, but its net {net} was not routed again')

    if args.report:
        with open(args.report, 'w') as report:
            report.write('\n'.join(details) + '\n')
    order = 'in the same order' if release_order == eco_order else 'in another order'
    print(f'{len(eco_pins)} PIN blocks {order}, {antenna_changes} with other antenna data')
    for failure in failures:
        print(f'FAIL  {failure}')
    if failures:
        return 1
    print(f'{args.eco} equals {args.release} block for block; antenna data differ only on pins whose nets the ECO routed again')
    return 0


if __name__ == '__main__':
    sys.exit(main())
