#!/usr/bin/env python3
"""Fractions, codes and residues of the peak case's second sweep, from the model, at trims 0 and at peak_trim's trims."""
import argparse
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--source', type=Path, required=True, help='a source copy with model/ and tests/')
    parser.add_argument('--first', type=int, default=4096, help='first pixel of the excerpt')
    parser.add_argument('--pixels', type=int, default=8)
    options = parser.parse_args()
    sys.path.insert(0, str(options.source / 'model'))
    sys.path.insert(0, str(options.source / 'tests'))
    import gen_cases
    import spot_model as model

    mesh, stream = gen_cases.peak_inputs()
    line_start = 32752
    runs = {'trims 0': ([0] * model.BEAMS, [0] * model.BEAMS),
            'peak_trim': ([5, -8, 7, -1, 1, -3, 2, -6], [-8, 7, -1, 1, 3, -5, 6, 0])}
    rule = model.Rule()
    for title, trims in runs.items():
        residues = [0] * model.LINE_PIXELS
        trace = []
        for sweep in range(2):
            for beam in range(model.BEAMS):
                line = line_start + 8 * sweep + beam
                trim = trims[sweep][beam]
                columns = model.column_values(mesh, line)
                above = residues
                groups, residues = model.print_line(mesh, line, stream[0][beam], above, rule, trim)
                if sweep == 1:
                    fractions = [model.position(columns, x, trim) & 255 for x in range(model.LINE_PIXELS)]
                    trace.append((beam, trim, fractions, above, residues, groups))
        print(f'{title}, second sweep: beam, trim, mean bits changed per core cycle of the 16 residue bits and of the 20 bus bits')
        for beam, trim, fractions, above, residues, groups in trace:
            words = [sum((residues[4 * g + k] & 15) << (4 * k) for k in range(4)) for g in range(model.LINE_PIXELS // 4)]
            residue_flips = sum(bin(a ^ b).count('1') for a, b in zip(words, words[1:])) / (len(words) - 1)
            bus_flips = sum(bin(a ^ b).count('1') for a, b in zip(groups, groups[1:])) / (len(groups) - 1)
            print(f'  beam {beam} trim {trim:+d}: residue bits {residue_flips:5.2f}, bus bits {bus_flips:5.2f}')
        beam, trim, fractions, above, residues, groups = trace[2]
        span = range(options.first, options.first + options.pixels)
        print(f'  beam {beam} pixels {options.first} to {options.first + options.pixels - 1}:')
        print('    fraction    ' + ' '.join(f'{fractions[x]:4d}' for x in span))
        print('    residue up  ' + ' '.join(f'{above[x]:+4d}' for x in span))
        print('    residue     ' + ' '.join(f'{residues[x]:+4d}' for x in span))
        print()
    return 0


if __name__ == '__main__':
    sys.exit(main())
