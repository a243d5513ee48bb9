#!/usr/bin/env python3
"""Insertion delay and skew of each clock tree from the propagated arrivals."""
import argparse
import math
import re
import sys

from layout_files import LayoutError, read_def, read_lef

LARGEST_SKEW_NS = 0.5

# a tree is named after the cell at its root, found through the tree's buffers
TREE_BUFFER = re.compile(r'sg13g2_(buf|clkbuf|inv|clkinv)_\d+$')
TREES = [
    (re.compile(r'gen_beam\[(\d+)\]\.u_clock_gate\.'), 'beam {}'),
    (re.compile(r'u_mesh_gate\.'), 'mesh_store'),
    (re.compile(r'u_residue_gate\.'), 'residue_store'),
    (re.compile(r'u_mbist_gate\.'), 'mbist'),
    (re.compile(r'u_strip_gate\.'), 'strip_fill'),
    (re.compile(r'u_reg_clock_mux\.'), 'reg_clk'),
    (re.compile(r'u_strip_clock_mux\.'), 'strip_clk'),
    (re.compile(r'PIN core_clk$'), 'core_clk'),
]
# gates of the RTL inside a tree: BEAM_TRIM's byte gates and the mesh captures' gates
BYTE_GATE = re.compile(r'u_beam_trim\.gen_byte\\?\[\d+\\?\]\.u_clock_gate\.|u_sram\.u_capture_gate\.')
EXPECTED = ['beam 0', 'mesh_store', 'residue_store', 'mbist', 'strip_fill', 'reg_clk', 'strip_clk', 'core_clk']


def read_arrivals(path):
    arrivals = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip('\n').split('\t')
            if len(fields) != 3 or '/' not in fields[0]:
                raise LayoutError(f'{path}:{number}: unread line')
            try:
                arrival = float(fields[1])
            except ValueError:
                raise LayoutError(f'{path}:{number}: unread arrival {fields[1]!r}')
            arrivals[fields[0]] = (arrival, fields[2])
    if not arrivals:
        raise LayoutError(f'{path}: no clock pin')
    return arrivals


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--slow', required=True)
    parser.add_argument('--fast', required=True)
    parser.add_argument('--typ', help='arrivals at the typical corner, reported too')
    parser.add_argument('def_file')
    parser.add_argument('lef', nargs='+')
    args = parser.parse_args()

    masters = read_lef(args.lef)
    design = read_def(args.def_file, ('COMPONENTS', 'NETS'))
    corners = {'slow': read_arrivals(args.slow)}
    if args.typ:
        corners['typ'] = read_arrivals(args.typ)
    corners['fast'] = read_arrivals(args.fast)
    if any(set(arrivals) != set(corners['slow']) for arrivals in corners.values()):
        raise LayoutError('the corners list different clock pins')

    net_of = {}
    driver_of = {}
    for name, net in design['nets'].items():
        for inst, pin in net['terms']:
            net_of[(inst, pin)] = name
            if inst == 'PIN':
                driver_of.setdefault(name, []).append(('PIN', pin))
            elif masters[design['components'][inst]['master']]['pins'][pin]['direction'] == 'OUTPUT':
                driver_of.setdefault(name, []).append((inst, pin))

    roots = {}
    gated_pins = set()

    def root_of(net):
        seen = []
        while net not in roots:
            seen.append(net)
            drivers = driver_of.get(net, [])
            if len(drivers) != 1:
                roots[net] = f'{len(drivers)} drivers on {net}'
                break
            inst, pin = drivers[0]
            master = design['components'][inst]['master'] if inst != 'PIN' else None
            inputs = [name for name, view in masters[master]['pins'].items()
                      if view['direction'] == 'INPUT'] if master else []
            if master and TREE_BUFFER.match(master) and len(inputs) == 1 and (inst, inputs[0]) in net_of:
                net = net_of[(inst, inputs[0])]
                if net in seen:
                    raise LayoutError(f'clock loop through {inst}')
                continue
            # a gate of synthesis, or a byte gate of release 2.2's BEAM_TRIM,
            # belongs to the tree that clocks it
            if (inst.startswith('clockgate') or BYTE_GATE.search(inst)) and pin == 'GCLK' and (inst, 'CLK') in net_of:
                net = net_of[(inst, 'CLK')]
                gated_pins.add(net)
                continue
            root = f'{inst} {pin}'
            roots[net] = next((label.format(*found.groups()) for pattern, label in TREES
                               for found in [pattern.search(root)] if found), root)
        for passed in seen:
            roots[passed] = roots[net]
        return roots[net]

    # group the pins by tree, registers and macros apart
    groups = {}
    unclocked = []
    for path in sorted(corners['slow']):
        inst, pin = path.rsplit('/', 1)
        if inst not in design['components']:
            raise LayoutError(f'{path} is not in the DEF')
        if inst.startswith('spare_'):
            continue
        kind = 'macros' if masters[design['components'][inst]['master']]['class'] == 'BLOCK' else 'registers'
        net = net_of.get((inst, pin))
        tree = root_of(net) if net else 'no net'
        for corner, arrivals in corners.items():
            arrival, clocks = arrivals[path]
            if not clocks or not math.isfinite(arrival):
                unclocked.append(f'{path} at {corner} ({tree})')
                continue
            groups.setdefault((tree, kind, corner), []).append(arrival)

    failures = [f'unclocked {text}' for text in unclocked]
    print(f'{"tree":<16}{"pins":<10}{"corner":<7}{"count":>6}{"min ns":>9}{"max ns":>9}{"mean ns":>9}{"skew ns":>9}')
    for (tree, kind, corner), values in sorted(groups.items()):
        skew = max(values) - min(values)
        print(f'{tree:<16}{kind:<10}{corner:<7}{len(values):>6}{min(values):>9.3f}{max(values):>9.3f}'
              f'{sum(values) / len(values):>9.3f}{skew:>9.3f}')
        if kind == 'registers' and skew > LARGEST_SKEW_NS:
            failures.append(f'{tree} registers at {corner}: skew {skew:.3f} ns over {LARGEST_SKEW_NS} ns')
    for tree in EXPECTED:
        for corner in corners:
            if (tree, 'registers', corner) not in groups:
                failures.append(f'no register below {tree} at {corner}')
    known = {label.split()[0] for pattern, label in TREES}
    for tree in sorted({tree for tree, kind, corner in groups if tree.split()[0] not in known}):
        failures.append(f'clock pins below {tree}, which is no known root')

    for failure in failures[:40]:
        print(f'FAIL  {failure}')
    if len(failures) > 40:
        print(f'FAIL  and {len(failures) - 40} more')
    print(f'{len(failures)} failed' if failures else 'clock trees within bounds')
    return 1 if failures else 0


if __name__ == '__main__':
    try:
        sys.exit(main())
    except KeyError as error:
        print(f'FAIL  {error} is named but not defined')
        sys.exit(1)
    except (LayoutError, OSError, ValueError) as error:
        print(f'FAIL  {error}')
        sys.exit(1)
