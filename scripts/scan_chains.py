#!/usr/bin/env python3

import argparse
import re
import sys
from collections import defaultdict

STATEMENT = re.compile(r'^\s*(\\\S+|\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$', re.S)
PIN = re.compile(r'\.(\w+)\s*\(\s*(\\\S+\s|[^(){}]*?)\s*\)', re.S)
ASSIGN = re.compile(r'^\s*assign\s+(\\\S+\s|[\w\[\]]+)\s*=\s*(\\\S+\s|[\w\[\]]+)\s*$', re.S)
# a flop without scan joins a chain through a multiplexer ahead of its D
PLAIN_FLOP = re.compile(r'sg13g2_dfrbp_\d+')
MULTIPLEXER = re.compile(r'sg13g2_mux2_\d+')
PORT_BUS = re.compile(r'^\s*(input|output|inout)\s+\[(\d+):(\d+)\]\s+(\S+)', re.M)


def net_name(text):
    text = text.strip()
    return text[1:] if text.startswith('\\') else text


def read_directions(lef_files):
    directions = defaultdict(dict)
    for path in lef_files:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == 'MACRO':
                    macro = words[1]
                elif words[0] == 'PIN' and macro:
                    pin = words[1]
                elif words[0] == 'DIRECTION' and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == 'END' and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


def read_netlist(path, directions):
    with open(path) as source:
        text = re.sub(r'//[^\n]*|/\*.*?\*/', '', source.read(), flags=re.S)
    buses = {}
    for _, high, low, name in PORT_BUS.findall(text):
        buses[name.rstrip(';,')] = (int(high), int(low))

    cells = {}
    drivers = {}
    loads = defaultdict(list)
    aliases = []
    for statement in text.split(';'):
        match = ASSIGN.match(statement)
        if match:
            aliases.append((net_name(match.group(1)), net_name(match.group(2))))
            continue
        match = STATEMENT.match(statement)
        if not match or match.group(1) in ('module', 'input', 'output', 'inout', 'wire', 'reg'):
            continue
        master, name = match.group(1), net_name(match.group(2))
        if master not in directions:
            raise SystemExit(f'scan chains: no pin directions for cell {master} ({name})')
        pins = {}
        for pin, net in PIN.findall(match.group(3)):
            net = net.strip()
            if not net or net.startswith("1'b"):
                continue
            pins[pin] = net_name(net)
            direction = directions[master].get(pin)
            if direction is None:
                raise SystemExit(f'scan chains: cell {master} has no pin {pin}')
            if direction == 'OUTPUT':
                drivers[pins[pin]] = (name, pin)
            else:
                loads[pins[pin]].append((name, pin))
        cells[name] = (master, pins)
    outputs = defaultdict(list)
    for port, source in aliases:
        outputs[source].append(port)
    return cells, loads, outputs, buses


def next_stage(net, cells, loads, outputs, buffer, scan_flop):
    """Follow buffers and inverters from a net to the scan inputs and ports it reaches."""
    reached = []
    pending = [(net, 0, False)]
    seen = set()
    while pending:
        net, inversions, muxed = pending.pop()
        if (net, muxed) in seen:
            continue
        seen.add((net, muxed))
        for port in outputs.get(net, []):
            reached.append(('port', port, inversions))
        if re.fullmatch(r'scan_out\[\d+\]', net):
            reached.append(('port', net, inversions))
        for name, pin in loads.get(net, []):
            master, pins = cells[name]
            if scan_flop.fullmatch(master) and pin == 'SCD':
                reached.append(('flop', name, inversions))
            elif muxed and pin == 'D' and PLAIN_FLOP.fullmatch(master):
                reached.append(('flop', name, inversions))
            elif MULTIPLEXER.fullmatch(master) and pin == 'A1' and 'X' in pins:
                pending.append((pins['X'], inversions, True))
            elif buffer.fullmatch(master):
                for out_pin in ('X', 'Y'):
                    if out_pin in pins:
                        pending.append((pins[out_pin], inversions + (master.startswith('sg13g2_inv')), muxed))
    return reached


def trace(cells, loads, outputs, chain_count, buffer, scan_flop):
    chains = []
    errors = []
    for chain in range(chain_count):
        members = []
        inversions = 0
        net = f'scan_in[{chain}]'
        visited = set()
        while True:
            reached = next_stage(net, cells, loads, outputs, buffer, scan_flop)
            if len(reached) != 1:
                where = members[-1] if members else f'scan_in[{chain}]'
                found = ', '.join(f'{kind} {name}' for kind, name, _ in reached) or 'nothing'
                errors.append(f'chain {chain}: after {len(members)} flops ({where}) the path reaches {found}')
                break
            kind, name, count = reached[0]
            inversions += count
            if kind == 'port':
                if name != f'scan_out[{chain}]':
                    errors.append(f'chain {chain}: ends at {name}')
                break
            if name in visited:
                errors.append(f'chain {chain}: loops back to {name}')
                break
            visited.add(name)
            members.append(name)
            pins = cells[name][1]
            if 'Q' in pins:
                net = pins['Q']
            elif 'Q_N' in pins:
                net = pins['Q_N']
                inversions += 1
            else:
                errors.append(f'chain {chain}: {name} drives no net')
                break
        chains.append((members, inversions))
    return chains, errors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('netlist')
    parser.add_argument('--lef', nargs='+', required=True)
    parser.add_argument('--lengths', required=True, help='hex file of chain lengths for the testbench')
    parser.add_argument('--report', required=True)
    parser.add_argument('--scan-flop', default=r'sg13g2_sdfrbp_\d+')
    parser.add_argument('--buffer', default=r'sg13g2_(buf|inv|dlygate\w*)_\d+')
    args = parser.parse_args()

    directions = read_directions(args.lef)
    cells, loads, outputs, buses = read_netlist(args.netlist, directions)
    if 'scan_in' not in buses or 'scan_out' not in buses:
        raise SystemExit('scan chains: the netlist has no scan_in and scan_out buses')
    high, low = buses['scan_in']
    chain_count = high - low + 1
    scan_flop = re.compile(args.scan_flop)
    buffer = re.compile(args.buffer)

    chains, errors = trace(cells, loads, outputs, chain_count, buffer, scan_flop)

    chained = {name for members, _ in chains for name in members}
    scan_flops = [name for name, (master, _) in cells.items() if scan_flop.fullmatch(master)]
    unchained = sorted(set(scan_flops) - chained)
    if unchained:
        errors.append(f'{len(unchained)} scan flops lie on no chain, first {unchained[0]}')
    for chain, (members, inversions) in enumerate(chains):
        if not members:
            errors.append(f'chain {chain}: no flops')
        if inversions % 2:
            print(f'scan chains: chain {chain} inverts its data ({inversions} inversions)')

    with open(args.report, 'w') as report:
        report.write(f'{len(scan_flops)} scan flops in {chain_count} chains\n')
        for chain, (members, inversions) in enumerate(chains):
            report.write(f'chain {chain} length {len(members)} inversions {inversions}\n')
        for error in errors:
            report.write(f'error: {error}\n')
        for chain, (members, _) in enumerate(chains):
            report.write(f'\nchain {chain}\n')
            report.writelines(f'  {name}\n' for name in members)
    with open(args.lengths, 'w') as lengths:
        lengths.writelines(f'{len(members):x}\n' for members, _ in chains)

    print(f'scan chains: {len(scan_flops)} scan flops, lengths '
          + ' '.join(str(len(members)) for members, _ in chains))
    for error in errors:
        print(f'scan chains: error: {error}')
    return 1 if errors else 0


if __name__ == '__main__':
    sys.exit(main())
