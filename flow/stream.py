"""Stream a routed DEF to GDS with the cells' and SRAMs' own layouts."""
import os
import sys

import klayout.db as db


def main():
    if len(sys.argv) < 5:
        raise SystemExit('usage: stream.py DESIGN.def OUT.gds TECH.lyt LEF... -- GDS...')
    design, output, technology = sys.argv[1:4]
    rest = sys.argv[4:]
    split = rest.index('--')
    lefs, cell_files = rest[:split], rest[split + 1:]

    # The technology's LEF paths count from the DEF's folder, so every path
    # is given whole, or the cells lose their vias with a warning only.
    tech = db.Technology()
    tech.load(technology)
    options = tech.load_layout_options
    lefdef = options.lefdef_config
    lefdef.map_file = os.path.join(os.path.dirname(os.path.abspath(technology)), lefdef.map_file)
    lefdef.lef_files = [os.path.abspath(path) for path in lefs]
    lefdef.read_lef_with_def = False

    libraries = []
    for path in cell_files:
        library = db.Layout()
        library.read(path)
        libraries.append(library)
    lefdef.macro_layouts = libraries
    lefdef.macro_resolution_mode = 2

    layout = db.Layout()
    layout.read(design, options)
    top = layout.top_cells()
    if len(top) != 1:
        raise SystemExit(f'{design}: {len(top)} top cells')

    # every cell that the design places must have come with a layout
    empty = [layout.cell(index).name for index in top[0].each_child_cell()
             if layout.cell(index).is_empty()]
    if empty:
        raise SystemExit(f'cells without a layout: {", ".join(sorted(empty)[:10])}')
    layout.write(output)
    print(f'{output}: {layout.cells()} cells, top {top[0].name}')


if __name__ == '__main__':
    main()
