#!/usr/bin/env python3
"""Lists the spare groups of a placed DEF, with their cells, for a later metal-only change."""
import argparse
import re
import sys

from layout_files import LayoutError, cell_box, read_def, read_lef

SPARE = re.compile(r'(spare_.+)_[a-z]+_\d+$')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('def_file')
    parser.add_argument('output')
    parser.add_argument('lef', nargs='+')
    args = parser.parse_args()

    masters = read_lef(args.lef)
    design = read_def(args.def_file)
    dbu = design['dbu']
    groups = {}
    for name, component in design['components'].items():
        if not name.startswith('spare_'):
            continue
        found = SPARE.match(name)
        if not found:
            raise LayoutError(f'{name}: a spare name without group, kind and index')
        if component['place'] is None:
            raise LayoutError(f'{name} is not placed')
        groups.setdefault(found.group(1), []).append((name, component['master'], cell_box(component, masters, dbu)))
    if not groups:
        raise LayoutError('no spare cell (instance names spare_*)')

    lines = [f'# spare groups of {args.def_file}, written by scripts/spare_list.py',
             'group,x_um,y_um,width_um,height_um,cells']
    for group, cells in sorted(groups.items()):
        left = min(box[0] for _, _, box in cells)
        bottom = min(box[1] for _, _, box in cells)
        right = max(box[2] for _, _, box in cells)
        top = max(box[3] for _, _, box in cells)
        kinds = {}
        for _, master, _ in cells:
            kinds[master] = kinds.get(master, 0) + 1
        cell_text = ' '.join(f'{count}x{master}' for master, count in sorted(kinds.items()))
        lines.append(f'{group},{left / dbu:.2f},{bottom / dbu:.2f},{(right - left) / dbu:.2f},{(top - bottom) / dbu:.2f},{cell_text}')
    with open(args.output, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')
    print(f'{len(groups)} spare groups written to {args.output}')
    return 0


if __name__ == '__main__':
    try:
        sys.exit(main())
    except (LayoutError, OSError) as error:
        print(f'FAIL  {error}')
        sys.exit(1)
