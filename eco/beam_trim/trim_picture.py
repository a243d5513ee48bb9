#!/usr/bin/env python3
"""Picture of the beam trim ECO: release 2.1's cells in grey, the cells that
the ECO added in red and the wiring of the nets it routed again in blue."""
import argparse
import os
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', '..', 'scripts'))
from layout_files import LayoutError, cell_box, read_def, read_lef  # noqa: E402

SIGNAL_LAYERS = ('Metal1', 'Metal2', 'Metal3', 'Metal4', 'Metal5')
PHYSICAL = ('FILLER_', 'DECAP_')
# drawn sizes in database units, so that a wire or a small cell shows at the picture's scale
WIRE_WIDTH = 2500
LEAST_CELL = 6000
COLOURS = {'cells': (1, '#c8c8c8'), 'macros': (2, '#909090'), 'wires': (3, '#1f5fff'), 'added': (4, '#e00000')}


def names(path):
    found = {line.split()[0].replace('\\', '') for line in open(path) if line.strip()}
    if not found:
        raise LayoutError(f'{path}: empty')
    return found


def routed_segments(path, wanted):
    """Wire segments of the wanted nets, from the NETS section of a DEF."""
    found = {}
    section = False
    current = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ['NETS']:
                section = True
                continue
            if not section:
                continue
            if words[:2] == ['END', 'NETS']:
                break
            if words[:1] == ['-']:
                name = words[1].replace('\\', '')
                current = found.setdefault(name, []) if name in wanted else None
            if current is not None:
                current.append(line)
            if line.rstrip().endswith(';'):
                current = None
    if not section:
        raise LayoutError(f'{path}: no NETS section')
    segments = []
    for lines in found.values():
        layer, last = None, None
        words = ' '.join(lines).replace('(', ' ( ').replace(')', ' ) ').split()
        index = 0
        while index < len(words):
            word = words[index]
            if word in ('ROUTED', 'NEW', 'FIXED'):
                layer, last = words[index + 1], None
                index += 2
            elif word == 'RECT':
                index = words.index(')', index) + 1
            elif word == '(' and layer:
                x, y = words[index + 1], words[index + 2]
                point = (last[0] if x == '*' else int(x), last[1] if y == '*' else int(y))
                if last is not None and layer in SIGNAL_LAYERS and point != last:
                    segments.append((last, point))
                last = point
                index = words.index(')', index) + 1
            else:
                index += 1
    return len(found), segments


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('release_def')
    parser.add_argument('eco_def')
    parser.add_argument('added')
    parser.add_argument('rerouted')
    parser.add_argument('output')
    parser.add_argument('--lef', nargs='+', required=True)
    parser.add_argument('--size', type=int, nargs=2, default=[800, 600])
    args = parser.parse_args()

    masters = read_lef(args.lef)
    release = read_def(args.release_def)
    eco = read_def(args.eco_def)
    added = names(args.added)
    rerouted = names(args.rerouted)
    missing = sorted(added - set(eco['components']))
    if missing:
        raise LayoutError(f'{len(missing)} added cells are not in {args.eco_def}, first {missing[0]}')
    net_count, segments = routed_segments(args.eco_def, rerouted)

    layout = db.Layout()
    layout.dbu = 1.0 / release['dbu']
    top = layout.create_cell('eco_trim')
    layers = {kind: layout.layer(number, 0) for kind, (number, _) in COLOURS.items()}
    die = release['die']
    top.shapes(layers['cells']).insert(db.Box(die[0], die[1], die[0] + 1, die[1] + 1))
    top.shapes(layers['cells']).insert(db.Box(die[2] - 1, die[3] - 1, die[2], die[3]))
    for name, component in release['components'].items():
        if name.startswith(PHYSICAL) or component['place'] is None:
            continue
        kind = 'macros' if masters[component['master']]['class'] == 'BLOCK' else 'cells'
        top.shapes(layers[kind]).insert(db.Box(*cell_box(component, masters, release['dbu'])))
    for start, end in segments:
        top.shapes(layers['wires']).insert(db.Path([db.Point(*start), db.Point(*end)], WIRE_WIDTH))
    for name in sorted(added):
        x0, y0, x1, y1 = cell_box(eco['components'][name], masters, eco['dbu'])
        grow = max(0, LEAST_CELL - min(x1 - x0, y1 - y0)) // 2
        top.shapes(layers['added']).insert(db.Box(x0 - grow, y0 - grow, x1 + grow, y1 + grow))

    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.max_hier()
    view.set_config('background-color', '#ffffff')
    view.set_config('grid-visible', 'false')
    view.clear_layers()
    for number, colour in COLOURS.values():
        properties = lay.LayerPropertiesNode()
        properties.source = f'{number}/0'
        properties.fill_color = int(colour[1:], 16)
        properties.frame_color = int(colour[1:], 16)
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    view.zoom_box(db.DBox(die[0] * layout.dbu, die[1] * layout.dbu, die[2] * layout.dbu, die[3] * layout.dbu))
    view.save_image(args.output, *args.size)
    print(f'{args.output}: {len(added)} added cells, {net_count} of {len(rerouted)} rerouted nets with '
          f'{len(segments)} wire segments, on release 2.1\'s {len(release["components"])} cells')
    return 0


if __name__ == '__main__':
    try:
        sys.exit(main())
    except (LayoutError, KeyError, OSError) as error:
        print(f'FAIL  {error}')
        sys.exit(1)
