#!/usr/bin/env python3
"""Scan chains after the ECO, from the reports of scripts/scan_chains.py.

Every chain must hold at most the limit of flops, every scan flop that the
ECO added must lie on a chain, and the tracer must have found no break.
Release 2.1's report gives each chain's length before the ECO.
Usage: check_chains.py REPORT --release REPORT --netlist NETLIST --added LIST [--limit N]
"""
import argparse
import re
import sys

SUMMARY = re.compile(r'^(\d+) scan flops in (\d+) chains$')
LENGTH = re.compile(r'^chain (\d+) length (\d+) inversions (\d+)$')
INSTANCE = re.compile(r'^\s*(sg13g2_\w+)\s+(\\\S+|[\w$.\[\]]+)\s*\(', re.M)


def read_report(path):
    lengths, members, errors = {}, {}, []
    chain = None
    lines = open(path).read().splitlines()
    summary = SUMMARY.match(lines[0]) if lines else None
    if not summary:
        raise SystemExit(f'{path}: no summary line')
    for number, line in enumerate(lines[1:], 2):
        length = LENGTH.match(line)
        if length:
            lengths[int(length.group(1))] = int(length.group(2))
        elif line.startswith('error: '):
            errors.append(line[len('error: '):])
        elif re.fullmatch(r'chain \d+', line):
            chain = int(line.split()[1])
            members[chain] = []
        elif line.startswith('  ') and chain is not None:
            members[chain].append(line.strip())
        elif line:
            raise SystemExit(f'{path}:{number}: unread line')
    if len(lengths) != int(summary.group(2)) or set(members) != set(lengths):
        raise SystemExit(f'{path}: {summary.group(2)} chains announced, {len(lengths)} lengths and {len(members)} lists read')
    for chain, names in members.items():
        if len(names) != lengths[chain]:
            raise SystemExit(f'{path}: chain {chain} lists {len(names)} flops, its length is {lengths[chain]}')
    return int(summary.group(1)), lengths, members, errors


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('report')
    parser.add_argument('--release', required=True, help="release 2.1's report")
    parser.add_argument('--netlist', required=True, help="the ECO's final netlist, for the added cells' masters")
    parser.add_argument('--added', required=True)
    parser.add_argument('--limit', type=int, default=850)
    parser.add_argument('--scan-flop', default=r'sg13g2_sdfrbp_\d+')
    args = parser.parse_args()

    flops, lengths, members, errors = read_report(args.report)
    _, old_lengths, _, old_errors = read_report(args.release)
    masters = {name.replace('\\', '').strip(): master for master, name in INSTANCE.findall(open(args.netlist).read())}
    added = [line.strip().replace('\\', '') for line in open(args.added) if line.strip()]
    if not added:
        raise SystemExit(f'{args.added}: empty')
    new_flops = [name for name in added if re.fullmatch(args.scan_flop, masters.get(name, ''))]
    chain_of = {name: chain for chain, names in members.items() for name in names}

    print(f'{"chain":>5}{"release 2.1":>13}{"after the ECO":>15}{"new flops":>11}')
    for chain in sorted(lengths):
        count = sum(1 for name in new_flops if chain_of.get(name) == chain)
        print(f'{chain:>5}{old_lengths.get(chain, 0):>13}{lengths[chain]:>15}{count:>11}')
    print(f'{flops} scan flops, {len(new_flops)} of them added by the ECO; longest chain {max(lengths.values())}, '
          f'limit {args.limit}')

    failures = [f'the tracer: {error}' for error in errors]
    failures += [f'release 2.1\'s chains: {error}' for error in old_errors]
    failures += [f'chain {chain}: {length} flops, over {args.limit}' for chain, length in sorted(lengths.items())
                 if length > args.limit]
    if not new_flops:
        failures.append(f'no scan flop among the cells of {args.added}')
    unchained = [name for name in new_flops if name not in chain_of]
    failures += [f'new flop {name} lies on no chain' for name in unchained[:10]]
    if len(unchained) > 10:
        failures.append(f'and {len(unchained) - 10} more new flops on no chain')
    for failure in failures:
        print(f'FAIL  {failure}')
    if failures:
        return 1
    print(f'every chain within {args.limit} flops, every new flop on a chain')
    return 0


if __name__ == '__main__':
    sys.exit(main())
