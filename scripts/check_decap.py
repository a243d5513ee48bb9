#!/usr/bin/env python3
"""Decap and filler in the rows of a filled DEF."""
import argparse
import bisect
import re
import sys

from layout_files import LayoutError, cell_box, read_def, read_lef, set_site

LEAST_DECAP = 5.0
DECAP = re.compile(r'sg13g2_decap_\d+$')
FILLER = re.compile(r'sg13g2_fill_\d+$')

# site marks
FREE, CELL, DECAP_SITE, FILLER_SITE = 0, 1, 2, 3


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('def_file')
    parser.add_argument('lef', nargs='+')
    args = parser.parse_args()

    masters = read_lef(args.lef)
    design = read_def(args.def_file)
    set_site(design, args.lef)
    height = design['site_height']

    rows = {}
    for row in design['rows']:
        if row['lines'] != 1 or row['step_x'] != design['site_width']:
            raise LayoutError(f'row at {row["x"]} {row["y"]} is not one line of abutting sites')
        rows.setdefault(row['y'], []).append([row['x'], row['step_x'], bytearray(row['columns'])])
    for segments in rows.values():
        segments.sort()
    heights = sorted(rows)

    overlaps = 0
    for name, component in design['components'].items():
        master = component['master']
        if master not in masters:
            raise LayoutError(f'{name}: no LEF for {master}')
        if component['place'] is None:
            raise LayoutError(f'{name} is not placed')
        mark = DECAP_SITE if DECAP.match(master) else FILLER_SITE if FILLER.match(master) else CELL
        x0, y0, x1, y1 = cell_box(component, masters, design['dbu'])
        first = bisect.bisect_left(heights, y0 - height + 1)
        for y in heights[first:]:
            if y >= y1:
                break
            for start, step, sites in rows[y]:
                low = max(0, (x0 - start) // step)
                high = min(len(sites), -(-(x1 - start) // step))
                if low >= high:
                    continue
                overlaps += high - low - sites[low:high].count(FREE)
                sites[low:high] = bytes([mark]) * (high - low)

    site_area = design['site_width'] * height / design['dbu'] ** 2
    totals = [0, 0, 0, 0]
    for segments in rows.values():
        for start, step, sites in segments:
            for mark in (FREE, CELL, DECAP_SITE, FILLER_SITE):
                totals[mark] += sites.count(mark)
    row_sites = sum(totals)
    share = [100.0 * count / row_sites for count in totals]
    free_sites = row_sites - totals[CELL]

    print(f'{"row sites":<24}{"sites":>10}{"area um2":>14}{"of rows":>10}')
    for label, mark in (('cells and macros', CELL), ('decap', DECAP_SITE), ('filler', FILLER_SITE), ('empty', FREE)):
        print(f'{label:<24}{totals[mark]:>10}{totals[mark] * site_area:>14.0f}{share[mark]:>9.2f}%')
    print(f'{"rows":<24}{row_sites:>10}{row_sites * site_area:>14.0f}')
    if free_sites:
        print(f'free row area {free_sites * site_area:.0f} um2: decap {100.0 * totals[DECAP_SITE] / free_sites:.1f}%, '
              f'filler {100.0 * totals[FILLER_SITE] / free_sites:.1f}%')

    failures = []
    if share[DECAP_SITE] < LEAST_DECAP:
        failures.append(f'decap covers {share[DECAP_SITE]:.2f}% of the rows, under {LEAST_DECAP:.0f}%')
    if totals[FREE]:
        failures.append(f'{totals[FREE]} row sites hold neither a cell, decap nor filler')
    if overlaps:
        failures.append(f'{overlaps} row sites covered twice')
    for failure in failures:
        print(f'FAIL  {failure}')
    print(f'{len(failures)} failed' if failures else 'decap and filler met')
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
