#!/usr/bin/env python3
"""Setup slack by path class, from the endpoint lists that flow/endpoint_slack.tcl writes.

The classes are those of the speed grade's plan (the architecture's section
on the 150 MHz grade, Timing at 150 MHz); an endpoint that no class takes is
counted under 'other'. Every line must parse, or the script fails.
Usage: path_classes.py [--under NS ...] [--rst] [--signoff] TSV...
"""
import argparse
import re
import sys

CLASSES = [
    ('clock gate enable', r'.', r'(clockgate\S*|u_cell)/GATE$'),
    ('core reset release', r'u_core_reset_ctrl\.reset_q_n', r'.'),
    ('mbist expected word to fail flag', r'u_mbist\.(expected|read_q|compare)', r'u_mbist\.(fail|compare|diff)'),
    ('residue_store position to res_in', r'u_residue_store\.(position|zero)', r'.'),
    ('strip SRAM B_DOUT to read register', r'u_strip_(even|odd)\.u_macro/B_DOUT', r'.'),
    ('mbist data to BIST_DIN', r'u_mbist\.', r'u_macro/\w*BIST_(D|A|W|M|CS|REN|WEN|ADDR)'),
    ('residue SRAM DOUT to read register', r'u_residue_store\.gen_sram\[\d+\]\.u_sram\.u_macro/[AB]_DOUT', r'.'),
    ('mesh_interp step to position and accumulator', r'u_mesh_interp\.(step|accumulator|position_valid|accumulate)', r'u_mesh_interp\.'),
    ('mesh_interp column terms', r'u_mesh_interp\.(fy|node0|column_old|column_new)', r'.'),
    ('bit_window cycle to window', r'u_beam\.(cycle|u_bit_window)', r'.'),
    ('dither residue loop', r'u_dither\.', r'.'),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('tsv', nargs='+')
    parser.add_argument('--under', type=float, nargs='*', default=[0.0, 0.333, 1.3])
    parser.add_argument('--rst', action='store_true', help='write an RST table')
    parser.add_argument('--signoff', action='store_true',
                        help="the files are sign-off's timing tables (timing/MODE/CORNER/sta.tsv), setup lines only")
    args = parser.parse_args()
    for path in args.tsv:
        stats = {name: [] for name, _, _ in CLASSES}
        stats['other'] = []
        header = None
        for number, line in enumerate(open(path), 1):
            if args.signoff:
                fields = line.rstrip('\n').split('\t')
                if fields[0] != 'slack' or fields[1:3] != ['max', 'setup']:
                    continue
                if len(fields) != 7:
                    sys.exit(f'{path}:{number}: unread line')
                header = f'sign-off setup slack'
                line = '\t'.join([fields[6], fields[5], fields[4]])
            if line.startswith('#'):
                header = line[1:].strip()
                continue
            fields = line.rstrip('\n').split('\t')
            if len(fields) != 3:
                sys.exit(f'{path}:{number}: unread line')
            start, end, slack = fields
            slack = float(slack)
            for name, start_re, end_re in CLASSES:
                if re.search(start_re, start) and re.search(end_re, end):
                    stats[name].append((slack, start, end))
                    break
            else:
                stats['other'].append((slack, start, end))
        if header is None:
            sys.exit(f'{path}: no header line')
        print(f'{header}  ({path})')
        heads = ['path class'] + [f'under {u:g} ns' for u in args.under] + ['worst slack', 'worst endpoint']
        rows = []
        for name in [c[0] for c in CLASSES] + ['other']:
            found = sorted(stats[name])
            counts = [str(sum(1 for s, _, _ in found if s < u)) for u in args.under]
            worst = f'{found[0][0]:+.3f}' if found else '-'
            where = found[0][2] if found else '-'
            rows.append([name] + counts + [worst, where])
        widths = [max(len(r[i]) for r in rows + [heads]) for i in range(len(heads))]
        if args.rst:
            rule = '  '.join('=' * w for w in widths)
            print(rule)
            print('  '.join(h.ljust(w) for h, w in zip(heads, widths)))
            print(rule)
            for row in rows:
                print('  '.join(c.ljust(w) for c, w in zip(row, widths)))
            print(rule)
        else:
            for row in [heads] + rows:
                print('  '.join(c.ljust(w) for c, w in zip(row, widths)))
        print()


main()
