#!/usr/bin/env python3
"""Utilization of a placed DEF against the specification's 62% at RTL freeze."""
import argparse
import sys

import check_floorplan
from layout_files import LayoutError, core_box, read_def, read_lef, set_site

TARGET = 62.0
BAND = (60.0, 64.0)

# Filler and decap are excluded, as the specification's definition says.
# Antenna diodes are counted, because repair inserts them for the logic and
# they hold their row sites for good.
EXCLUDED_CLASSES = ('CORE SPACER', 'CORE WELLTAP')


def kind_of(name, master, lef_class):
    if lef_class == 'BLOCK':
        return 'macros'
    if lef_class in EXCLUDED_CLASSES:
        return 'excluded'
    if not lef_class.startswith('CORE'):
        raise LayoutError(f'{name}: {master} is of class {lef_class}, which the utilization does not define')
    if name.startswith('spare_'):
        return 'spares'
    if lef_class == 'CORE ANTENNACELL':
        return 'antenna diodes'
    return 'logic, scan and buffers'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('def_file')
    parser.add_argument('lef', nargs='+')
    parser.add_argument('--outline-only', action='store_true',
                        help='report utilization without judging it; the outline is still judged')
    args = parser.parse_args()

    masters = read_lef(args.lef)
    design = read_def(args.def_file)
    set_site(design, args.lef)
    dbu = design['dbu']

    areas = {}
    counts = {}
    for name, component in design['components'].items():
        master = masters.get(component['master'])
        if master is None:
            raise LayoutError(f'{name}: no LEF for {component["master"]}')
        if component['place'] is None:
            raise LayoutError(f'{name} is not placed')
        kind = kind_of(name, component['master'], master['class'])
        areas[kind] = areas.get(kind, 0.0) + master['size'][0] * master['size'][1]
        counts[kind] = counts.get(kind, 0) + 1

    core = core_box(design)
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / dbu / dbu
    cell_kinds = ['logic, scan and buffers', 'spares', 'antenna diodes']
    cell_area = sum(areas.get(kind, 0.0) for kind in cell_kinds)
    used = cell_area + areas.get('macros', 0.0)
    utilization = 100 * used / core_area

    print(f'{"kind":<26}{"cells":>8}{"area um2":>14}')
    for kind in cell_kinds + ['macros', 'excluded']:
        print(f'{kind:<26}{counts.get(kind, 0):>8}{areas.get(kind, 0.0):>14.0f}')
    print(f'{"core":<34}{core_area:>14.0f}')
    print(f'utilization {utilization:.2f}%, {utilization - TARGET:+.2f} points from the {TARGET:.0f}% target')

    # die outline, as the floorplan check judges it
    die = [value / dbu for value in design['die']]
    check_floorplan.check_outline(check_floorplan.read_settings(), die[2] - die[0], die[3] - die[1])
    if args.outline_only:
        print(f'utilization {utilization:.2f}% reported, not judged: the outline is kept and judged')
    else:
        check_floorplan.check(BAND[0] <= utilization <= BAND[1],
                              f'utilization {utilization:.2f}% within {BAND[0]:.0f} to {BAND[1]:.0f}%')

    failures = check_floorplan.failures
    print(f'{len(failures)} failed' if failures else 'utilization and outline met')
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
