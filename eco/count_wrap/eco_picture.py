"""Picture of the ECO's region: the rerouted nets by layer, the spare cells
taken, and the SWEEP_COUNT registers, drawn from the ECO's final DEF."""
import sys

import klayout.db as db
import klayout.lay as lay

from splice_def import net_entries

LAYERS = {'Metal1': (8, '#3070ff'), 'Metal2': (10, '#ff3030'), 'Metal3': (30, '#20c020')}
WIDTH = {'Metal1': 160, 'Metal2': 200, 'Metal3': 200}


def segments(lines):
    layer = None
    points = []
    for word_line in lines:
        words = word_line.replace('(', ' ( ').replace(')', ' ) ').split()
        index = 0
        while index < len(words):
            word = words[index]
            if word in ('ROUTED', 'NEW', 'FIXED'):
                if layer and len(points) > 1:
                    yield layer, points
                layer, points = words[index + 1], []
                index += 2
                continue
            if word == 'RECT':
                index = words.index(')', index) + 1
                continue
            if word == '(' and layer:
                close = words.index(')', index)
                x, y = words[index + 1], words[index + 2]
                last = points[-1] if points else (0, 0)
                points.append((last[0] if x == '*' else int(x), last[1] if y == '*' else int(y)))
                index = close + 1
                continue
            index += 1
    if layer and len(points) > 1:
        yield layer, points


def main():
    def_path, plan_path, cells_path, output = sys.argv[1:5]
    _, _, nets, _ = net_entries(def_path)
    with open(plan_path) as handle:
        plan = [line.split()[0] for line in handle if line.strip() and not line.startswith('#')]
    with open(cells_path) as handle:
        taken = [line.split(',')[0] for line in handle if line.startswith('spare_')]

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell('eco')
    for name in plan:
        for layer, points in segments(nets[name]):
            if layer not in LAYERS:
                continue
            index = layout.layer(LAYERS[layer][0], 0)
            for start, end in zip(points, points[1:]):
                path = db.Path([db.Point(*start), db.Point(*end)], WIDTH[layer], WIDTH[layer] // 2, WIDTH[layer] // 2)
                top.shapes(index).insert(path)

    # cells from COMPONENTS: taken spares and the count registers
    spare_layer = layout.layer(100, 0)
    register_layer = layout.layer(101, 0)
    with open(def_path) as handle:
        for line in handle:
            words = line.split()
            if len(words) > 8 and words[0] == '-' and 'PLACED' in words:
                name = words[1].replace('\\', '')
                at = words.index('PLACED')
                x, y = int(words[at + 2]), int(words[at + 3])
                if name in taken:
                    top.shapes(spare_layer).insert(db.Box(x - 3000, y - 3000, x + 5000, y + 5000))
                elif name.startswith('u_reg_file.sweep_count['):
                    top.shapes(register_layer).insert(db.Box(x, y, x + 12000, y + 3780))
            if words[:2] == ['END', 'COMPONENTS']:
                break

    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.max_hier()
    view.set_config('background-color', '#ffffff')
    view.set_config('grid-visible', 'false')
    view.clear_layers()
    for number, color in [(number, color) for number, color in LAYERS.values()] + [(100, '#000000'), (101, '#ff9900')]:
        properties = lay.LayerPropertiesNode()
        properties.source = f'{number}/0'
        properties.fill_color = int(color[1:], 16)
        properties.frame_color = int(color[1:], 16)
        properties.dither_pattern = 0 if number >= 100 else 1
        view.insert_layer(view.end_layers(), properties)
    view.zoom_fit()
    view.save_image(output, 900, 1400)
    print(f'{output}: {len(plan)} nets, {len(taken)} spare cells')


if __name__ == '__main__':
    sys.exit(main())
