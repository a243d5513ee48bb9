#!/usr/bin/env python3
"""Power of two parts on each workload, by class and register group, and the checks of the power recovery."""
import argparse
import json
import sys
from collections import defaultdict
from pathlib import Path

# the register groups that the power patch changes, each of several table rows
CHANGED = {
    'dither precompute': ['dither residue choices', 'dither carry choices', 'dither code choices',
                          'dither precompute, other'],
    'strip read data': ['strip read data'],
    'mesh store': ['mesh store'],
}
JUDGED = ('workload_trim', 'active')
NOT_ABOVE = ('less_steep', 'active')


def fail(message):
    print(f'measure_table: {message}', file=sys.stderr)
    sys.exit(2)


def figures(folder):
    path = folder / 'report.json'
    if not path.is_file():
        fail(f'no {path}')
    values = json.loads(path.read_text()).get('figures', {})
    for key in ('power_mw', 'ir_drop_pct'):
        if key not in values:
            fail(f'{path} has no {key}')
    return values


def groups(path):
    if not path.is_file():
        fail(f'no {path}')
    table = defaultdict(dict)
    lines = path.read_text().splitlines()
    if not lines or lines[0].split('\t') != ['group', 'beam', 'flops', 'power_mw', 'toggles_per_cycle']:
        fail(f'{path}: not a group table')
    for number, line in enumerate(lines[1:], 2):
        try:
            group, beam, flops, power, toggles = line.split('\t')
            table[group][beam] = (int(flops), float(power), float(toggles))
        except ValueError:
            fail(f'{path} line {number}: cannot parse')
    return table


def changed_group(table, name):
    """mW and toggles of a changed group by beam ('-' for a block group)."""
    result = defaultdict(lambda: [0, 0.0, 0.0])
    for row in CHANGED[name]:
        for beam, (flops, power, toggles) in table.get(row, {}).items():
            cell = result[beam]
            cell[0] += flops
            cell[1] += power
            cell[2] += toggles
    if not result:
        fail(f'no rows of {name}')
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--dir', type=Path, required=True)
    parser.add_argument('--parts', nargs=2, required=True, help='before and after')
    parser.add_argument('--workloads', nargs='+', required=True)
    options = parser.parse_args()
    before, after = options.parts

    lines = [f'Power at the slow corner, sign-off runs in {options.dir}', '',
             f'{"workload":<14} {before + " mW":>10} {after + " mW":>10} {"change":>8} '
             f'{before + " drop %":>12} {after + " drop %":>12}']
    totals = {}
    for load in options.workloads:
        first, second = figures(options.dir / f'{before}_{load}'), figures(options.dir / f'{after}_{load}')
        totals[load] = (first['power_mw'], second['power_mw'])
        lines.append(f'{load:<14} {first["power_mw"]:>10.2f} {second["power_mw"]:>10.2f} '
                     f'{second["power_mw"] - first["power_mw"]:>+8.2f} {first["ir_drop_pct"]:>12.3f} '
                     f'{second["ir_drop_pct"]:>12.3f}')
        for key in ('clock_power_mw', 'sequential_power_mw', 'combinational_power_mw', 'macro_power_mw'):
            if key in first and key in second:
                lines.append(f'  {key[:-9]:<12} {first[key]:>10.2f} {second[key]:>10.2f} {second[key] - first[key]:>+8.2f}')

    checks = []
    lines += ['', 'Changed register groups: flop mW and data toggles per core cycle, by beam', '']
    for load in options.workloads:
        first = groups(options.dir / f'{before}_{load}_groups.tsv')
        second = groups(options.dir / f'{after}_{load}_groups.tsv')
        for name in CHANGED:
            old, new = changed_group(first, name), changed_group(second, name)
            beams = sorted(set(old) | set(new))
            cells = []
            for beam in beams:
                if beam not in old or beam not in new:
                    fail(f'{name} beam {beam} is missing from one part on {load}')
                cells.append(f'{beam}: {old[beam][1]:.3f}>{new[beam][1]:.3f} ({old[beam][2]:.1f}>{new[beam][2]:.1f})')
                if load in JUDGED:
                    checks.append((new[beam][1] <= old[beam][1],
                                   f'{name}, beam {beam}, {load}: {old[beam][1]:.3f} -> {new[beam][1]:.3f} mW'))
            lines.append(f'{load:<14} {name:<24} ' + '  '.join(cells))
    for load in NOT_ABOVE:
        if load in totals:
            checks.append((totals[load][1] <= totals[load][0],
                           f'total on {load}: {totals[load][0]:.2f} -> {totals[load][1]:.2f} mW'))
    if not checks:
        fail('nothing to check')
    lines += ['', 'Checks: a changed group lowers its power per beam on workload_trim and active; '
              'less_steep and active not above the earlier part', '']
    lines += [f'{"PASS" if good else "FAIL"}  {text}' for good, text in checks]
    missed = sum(not good for good, _ in checks)
    lines.append('')
    lines.append(f'measure table: {len(checks) - missed} of {len(checks)} checks pass')
    print('\n'.join(lines))
    return 1 if missed else 0


if __name__ == '__main__':
    sys.exit(main())
