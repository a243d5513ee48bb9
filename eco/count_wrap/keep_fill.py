"""Copy release 1.0's fill shapes on the given layers into the ECO's layout,
so that the base masks and the untouched metals keep their fill."""
import argparse
import sys

import klayout.db as db

FILL_DATATYPE = 22


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('release')
    parser.add_argument('layout')
    parser.add_argument('output')
    parser.add_argument('--layers', nargs='+', type=int, required=True, metavar='GDS_LAYER')
    arguments = parser.parse_args()

    source = db.Layout()
    source.read(arguments.release)
    target = db.Layout()
    target.read(arguments.layout)
    source_top = source.top_cells()[0]
    target_top = target.top_cells()[0]
    if source.dbu != target.dbu or source_top.name != target_top.name:
        raise SystemExit('the two layouts differ in unit or top cell')

    for number in arguments.layers:
        index = source.find_layer(number, FILL_DATATYPE)
        if index is None or source_top.shapes(index).is_empty():
            raise SystemExit(f'{arguments.release}: no fill on layer {number}')
        into = target.layer(number, FILL_DATATYPE)
        if not target_top.shapes(into).is_empty():
            raise SystemExit(f'{arguments.layout}: layer {number} is filled already')
        target_top.shapes(into).insert(source_top.shapes(index))
        print(f'layer {number}: {source_top.shapes(index).size()} fill shapes kept from {arguments.release}')

    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    target.write(arguments.output, options)


if __name__ == '__main__':
    sys.exit(main())
