"""Compare two layouts of the block mask by mask.

Cells and macros must stand in both with the same transformation. Every
other shape (wires, vias, fill, pins, labels) is compared layer by layer
after flattening, and only the layers named as changeable may differ.
"""
import argparse
import sys

import klayout.db as db

LIBRARY_PREFIXES = ('sg13g2_', 'RM_')


def load(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise SystemExit(f'{path}: {len(tops)} top cells')
    return layout, tops[0]


def placements(layout, top):
    result = []
    for instance in top.each_inst():
        name = instance.cell.name
        if name.startswith(LIBRARY_PREFIXES):
            result.append((name, str(instance.dcplx_trans)))
    return sorted(result)


def layer_region(layout, top, info):
    index = layout.find_layer(info)
    region = db.Region()
    if index is None:
        return region
    shapes = top.begin_shapes_rec(index)
    library = [cell.cell_index() for cell in layout.each_cell() if cell.name.startswith(LIBRARY_PREFIXES)]
    shapes.unselect_cells(library)
    region.insert(shapes)
    region.merge()
    return region


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('before')
    parser.add_argument('after')
    parser.add_argument('--may-change', nargs='*', default=[], metavar='LAYER',
                        help='GDS layer numbers that may differ, any datatype')
    parser.add_argument('--names', nargs='*', default=[], metavar='NUMBER=NAME')
    arguments = parser.parse_args()
    names = dict(item.split('=') for item in arguments.names)
    changeable = {int(number) for number in arguments.may_change}

    before, before_top = load(arguments.before)
    after, after_top = load(arguments.after)
    failed = False

    cells_before = placements(before, before_top)
    cells_after = placements(after, after_top)
    if cells_before == cells_after:
        print(f'same   cells: {len(cells_before)} cells and macros in the same places')
    else:
        moved = sorted(set(cells_before) ^ set(cells_after))
        print(f'FAIL   cells: {len(moved)} placements differ, e.g. {moved[:3]}')
        failed = True

    infos = {(info.layer, info.datatype) for layout in (before, after) for info in layout.layer_infos()}
    for layer, datatype in sorted(infos):
        info = db.LayerInfo(layer, datatype)
        difference = layer_region(before, before_top, info) ^ layer_region(after, after_top, info)
        label = f'{names.get(str(layer), str(layer))} {layer}/{datatype}'
        if difference.is_empty():
            print(f'same   {label}')
        elif layer in changeable:
            print(f'change {label}: {difference.area() * before.dbu ** 2:.1f} um2 differ (allowed)')
        else:
            print(f'FAIL   {label}: {difference.area() * before.dbu ** 2:.1f} um2 differ, '
                  f'first at {difference.bbox().center()}')
            failed = True
    print('FAIL' if failed else 'PASS')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
