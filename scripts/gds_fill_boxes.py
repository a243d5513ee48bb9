"""Write the metal fill tiles of a filled GDS as boxes in microns, one a line."""
import argparse
import sys

import klayout.db as db

METAL_LAYERS = {'Metal1': 8, 'Metal2': 10, 'Metal3': 30, 'Metal4': 50, 'Metal5': 67}
FILL_DATATYPE = 22


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('gds')
    parser.add_argument('output')
    arguments = parser.parse_args()

    layout = db.Layout()
    layout.read(arguments.gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise SystemExit(f'{arguments.gds}: {len(tops)} top cells')
    top = tops[0]

    # Only the top cell's own shapes count, because the flow's density fill
    # sits in a child cell and is already in the database.
    lines = []
    counts = {}
    for name, number in METAL_LAYERS.items():
        index = layout.find_layer(number, FILL_DATATYPE)
        count = 0
        if index is not None:
            for shape in top.shapes(index).each():
                if not shape.is_box():
                    raise SystemExit(f'{arguments.gds}: {name} fill shape that is not a box: {shape}')
                box = shape.dbox
                lines.append(f'{name} {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f}\n')
                count += 1
        counts[name] = count
    if not lines:
        raise SystemExit(f'{arguments.gds}: no metal fill on datatype {FILL_DATATYPE} in {top.name}')

    with open(arguments.output, 'w') as output:
        output.writelines(lines)
    for name, count in counts.items():
        print(f'{name:8s} {count:9d} boxes')
    print(f'{arguments.output}: {len(lines)} boxes from {top.name}')


if __name__ == '__main__':
    sys.exit(main())
