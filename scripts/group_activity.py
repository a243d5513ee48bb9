#!/usr/bin/env python3
"""Flop power and data toggle rate of each register group, beam by beam, from one sign-off power run."""
import argparse
import re
import sys
from collections import defaultdict

FLOP = re.compile(r'sg13g2_s?df\w+$')
BEAM = re.compile(r'gen_beam\[(\d+)\]\.')

# beam groups: label, pattern of the register name after gen_beam[b].
BEAM_GROUPS = [
    ('dither above', r'u_beam\.u_dither\.above\[\d+\]'),
    ('dither residue choices', r'u_beam\.u_dither\.residue_choice(\[\d+\]){3}'),
    ('dither carry choices', r'u_beam\.u_dither\.carry_choice(\[\d+\]){2}'),
    ('dither code choices', r'u_beam\.u_dither\.code_(low|high)(\[\d+\]){2}'),
    ('dither precompute, other', r'u_beam\.u_dither\.(?!above|residue_choice|carry_choice|code_low|code_high'
     r'|residue\[|code\[|pixel_bit|loop_valid)\w+(\[\d+\])*'),
    ('dither loop residue', r'u_beam\.u_dither\.residue\[\d+\]'),
    ('dither loop code, bit', r'u_beam\.u_dither\.(code|pixel_bit)\[\d+\]'),
    ('position', r'u_beam\.u_mesh_interp\.position\[\d+\]'),
    ('fraction', r'u_beam\.u_mesh_interp\.fraction\[\d+\]'),
    ('accumulator', r'u_beam\.u_mesh_interp\.accumulator\[\d+\]'),
    ('mesh terms', r'u_beam\.u_mesh_interp\.(node0|node1|base|difference|column_new|column_old|step|step_triple'
     r'|row|fy|column_count)\[\d+\]'),
    ('trim copy', r'u_beam\.u_mesh_interp\.u_trim_copy\.\w+\[\d+\]'),
    ('window', r'u_beam\.u_bit_window\.window\[\d+\]'),
    ('window bits', r'u_beam\.u_bit_window\.bits\[\d+\]'),
    ('fetch, reads', r'u_beam\.u_bit_window\.(?!window|bits)\w+(\[\d+\])?'),
    ('beam cycle', r'u_beam\.cycle\[\d+\]'),
    ('strip read data', r'u_strip_(even|odd)\.b_dout\[\d+\]'),
    ('residue link', r'gen_link\.u_link\.\w+(\[\d+\])?'),
]
BLOCK_GROUPS = [
    ('residue store read data', r'u_residue_store\.gen_sram\[\d+\]\.u_sram\.[ab]_dout\[\d+\]'),
    ('residue store, other', r'u_residue_store\..*'),
    ('pixel bus registers', r'u_out_format\..*'),
    ('mesh store', r'u_mesh_store\..*'),
    ('strip fill', r'u_strip_fill\..*'),
    ('sweep sequencer', r'u_sweep_seq\..*'),
    ('register file', r'u_reg_file\..*'),
    ('BIST', r'u_mbist\..*'),
]


def fail(message):
    print(f'group_activity: {message}', file=sys.stderr)
    sys.exit(1)


def read_power(path):
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip('\n').split('\t')
        if header[:2] != ['instance', 'cell'] or 'total_w' not in header:
            fail(f'{path}: not a power table by instance')
        total = header.index('total_w')
        for number, line in enumerate(handle, 2):
            fields = line.rstrip('\n').split('\t')
            try:
                rows[fields[0]] = (fields[1], float(fields[total]))
            except (IndexError, ValueError):
                fail(f'{path} line {number}: cannot parse')
    if not rows:
        fail(f'{path}: no rows')
    return rows


def read_toggles(path, names):
    data = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    wanted = {f'{name}.Q' for name in names}
    toggles = {}
    with open(path) as handle:
        for line in handle:
            match = data.match(line.strip())
            if not match:
                continue
            pin = re.sub(r'\\(.)', r'\1', match[1])
            if pin in wanted:
                toggles[pin[:-2]] = float(match[2])
    missing = [name for name in names if name not in toggles]
    if missing:
        fail(f'{path}: no activity on the Q pin of {len(missing)} flops (first {missing[0]})')
    return toggles


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--instances', required=True, help='sign-off power per instance (TSV)')
    parser.add_argument('--activity', required=True, help='sign-off activity (Tcl)')
    parser.add_argument('--clock-period-ns', type=float, default=6.666)
    parser.add_argument('--title', default='')
    parser.add_argument('--tsv', help='the table as TSV')
    args = parser.parse_args()

    power = read_power(args.instances)
    flops = [name for name, (cell, _) in power.items() if FLOP.match(cell) and not name.startswith('spare_')]
    toggles = read_toggles(args.activity, flops)
    per_second = 1e9 / args.clock_period_ns

    beam_patterns = [(label, re.compile(pattern + '$')) for label, pattern in BEAM_GROUPS]
    block_patterns = [(label, re.compile(pattern + '$')) for label, pattern in BLOCK_GROUPS]
    table = defaultdict(lambda: [0, 0.0, 0.0])
    beams = set()
    for name in flops:
        register = name.partition('$_')[0]
        beam = BEAM.match(register)
        if beam:
            beams.add(int(beam[1]))
            rest = register[beam.end():]
            hits = [label for label, pattern in beam_patterns if pattern.match(rest)]
            key = (hits[0] if len(hits) == 1 else 'beam, other', int(beam[1]))
            if len(hits) > 1:
                fail(f'{register} matches {" and ".join(hits)}')
        else:
            hits = [label for label, pattern in block_patterns if pattern.match(register)]
            key = (hits[0] if hits else 'other', None)
        row = table[key]
        row[0] += 1
        row[1] += power[name][1]
        row[2] += toggles[name] / per_second

    beams = sorted(beams)
    labels = [label for label, _ in BEAM_GROUPS] + ['beam, other']
    lines = [f'register groups of {args.instances}', f'activity {args.activity}, clock period {args.clock_period_ns} ns',
             args.title, '',
             'Flop power (mW) and data toggles per core cycle of each group, summed over its bits, by beam', '']
    head = f'{"group":<24} {"flops":>5}' + ''.join(f' {"mW b" + str(b):>7}' for b in beams) + f' {"mW all":>7}' \
        + ''.join(f' {"tg b" + str(b):>6}' for b in beams)
    lines += [head, '-' * len(head)]
    tsv = ['group\tbeam\tflops\tpower_mw\ttoggles_per_cycle']
    for label in labels:
        cells = [table.get((label, b)) for b in beams]
        if not any(cells):
            continue
        count = max(cell[0] for cell in cells if cell)
        total = sum(cell[1] for cell in cells if cell)
        text = f'{label:<24} {count:>5}' + ''.join(f' {(cell[1] * 1e3 if cell else 0):>7.3f}' for cell in cells) \
            + f' {total * 1e3:>7.3f}' + ''.join(f' {(cell[2] if cell else 0):>6.2f}' for cell in cells)
        lines.append(text)
        for b, cell in zip(beams, cells):
            if cell:
                tsv.append(f'{label}\t{b}\t{cell[0]}\t{cell[1] * 1e3:.4f}\t{cell[2]:.3f}')
    lines += ['', f'{"block group":<28} {"flops":>5} {"mW":>7} {"toggles":>8}']
    for label in [label for label, _ in BLOCK_GROUPS] + ['other']:
        cell = table.get((label, None))
        if cell:
            lines.append(f'{label:<28} {cell[0]:>5} {cell[1] * 1e3:>7.3f} {cell[2]:>8.2f}')
            tsv.append(f'{label}\t-\t{cell[0]}\t{cell[1] * 1e3:.4f}\t{cell[2]:.3f}')
    all_power = sum(row[1] for row in table.values())
    lines += ['', f'flops {len(flops)}, flop power {all_power * 1e3:.3f} mW, '
              f'{sum(row[2] for row in table.values()):.1f} data toggles per core cycle']
    print('\n'.join(lines))
    if args.tsv:
        with open(args.tsv, 'w') as handle:
            handle.write('\n'.join(tsv) + '\n')


if __name__ == '__main__':
    main()
