#!/usr/bin/env python3
"""Cell count and area of a gate netlist by kind, from the Liberty areas."""
import re
import sys
from collections import Counter


def liberty_areas(paths):
    areas = {}
    for path in paths:
        cell = None
        with open(path) as handle:
            for line in handle:
                found = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
                if found:
                    cell = found.group(1)
                    continue
                found = re.match(r'\s*area\s*:\s*([\d.eE+-]+)', line)
                if found and cell and cell not in areas:
                    areas[cell] = float(found.group(1))
    return areas


def kind(cell):
    if cell.startswith('RM_'):
        return 'macros'
    if re.match(r'sg13g2_(buf|dlygate|clkbuf)', cell):
        return 'buffers'
    if re.match(r'sg13g2_tie', cell):
        return 'ties'
    if re.match(r'sg13g2_(s?dfr|dfbb|sdfbb|dll|dlh)', cell):
        return 'flops'
    if re.match(r'sg13g2_s?lgcp', cell):
        return 'clock gates'
    return 'logic'


def main():
    netlist, libraries = sys.argv[1], sys.argv[2:]
    areas = liberty_areas(libraries)
    counts = Counter()
    area = Counter()
    with open(netlist) as handle:
        for line in handle:
            found = re.match(r'\s*(\w+)\s+(\\\S+|\w+)\s*\(', line)
            if not found or found.group(1) in ('module', 'input', 'output', 'wire', 'assign'):
                continue
            cell = found.group(1)
            if cell not in areas:
                raise SystemExit(f'no Liberty area for {cell}')
            counts[kind(cell)] += 1
            area[kind(cell)] += areas[cell]
    kinds = ['logic', 'flops', 'clock gates', 'buffers', 'ties', 'macros']
    print(f"{'kind':<14}{'cells':>10}{'area um2':>14}")
    for name in kinds:
        print(f'{name:<14}{counts[name]:>10}{area[name]:>14.0f}')
    core = [name for name in kinds if name != 'macros']
    plain = [name for name in core if name not in ('buffers', 'ties')]
    print(f"{'cells without buffers and ties':<32}{sum(counts[n] for n in plain):>10}{sum(area[n] for n in plain):>14.0f}")
    print(f"{'standard cells':<32}{sum(counts[n] for n in core):>10}{sum(area[n] for n in core):>14.0f}")


if __name__ == '__main__':
    main()
