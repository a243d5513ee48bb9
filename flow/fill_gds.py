import argparse
import multiprocessing
import sys
import time

import klayout.db as db

# GDS layer, space to the layer's own shapes (for Activ, to the cells), and
# fill tiles (width, height) tried in turn on what the larger ones left.
# TopMetal2 belongs to the chip, so it is never filled here.
METAL_TILES = [(5.0, 5.0), (5.0, 2.0), (2.0, 5.0), (2.0, 2.0), (5.0, 1.0), (1.0, 5.0), (1.0, 1.0)]
LAYERS = {
    'Activ': {'layer': 1, 'space': 1.5, 'tiles': [(4.6, 4.6), (4.6, 2.0), (2.0, 4.6), (2.0, 2.0)]},
    'Metal1': {'layer': 8, 'space': 0.5, 'tiles': METAL_TILES},
    'Metal2': {'layer': 10, 'space': 0.5, 'tiles': METAL_TILES},
    'Metal3': {'layer': 30, 'space': 0.5, 'tiles': METAL_TILES},
    'Metal4': {'layer': 50, 'space': 0.5, 'tiles': METAL_TILES},
    'Metal5': {'layer': 67, 'space': 0.5, 'tiles': METAL_TILES},
}
FILL_DATATYPE = 22
PIN_DATATYPE = 2
FILL_SPACE = 0.5
EDGE_MARGIN = 1.0
MACRO_MARGIN = 1.0
GRID = 0.005
MACRO_PREFIX = 'RM_'
PART = 400.0

# lattice origins of each tile size, as fractions of its pitch
SHIFTS = [(0.0, 0.0), (0.5, 0.5), (0.5, 0.0), (0.0, 0.5), (0.25, 0.25), (0.75, 0.75), (0.25, 0.75), (0.75, 0.25)]

layout = None
top = None
macros = None
outlines = None


def um(value):
    return int(round(value / layout.dbu))


def load(path):
    global layout, top, macros, outlines
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise SystemExit(f'{path}: {len(tops)} top cells')
    top = tops[0]

    # macros and placed cells, from their instances
    macros = db.Region()
    outlines = db.Region()
    for instance in top.each_inst():
        cell = instance.cell
        if cell.name.startswith(MACRO_PREFIX):
            macros.insert(instance.bbox())
        elif not cell.name.startswith('VIA') and not cell.name.endswith('_DEF_FILL'):
            outlines.insert(instance.bbox())
    macros.merge()
    outlines.merge()


def blocked_metal(number, window):
    region = db.Region()
    skip = [layout.cell(name).cell_index() for name in
            {layout.cell(index).name for index in top.each_child_cell()}
            if name.startswith(MACRO_PREFIX)]
    for datatype in (0, PIN_DATATYPE, FILL_DATATYPE):
        index = layout.find_layer(number, datatype)
        if index is None:
            continue
        shapes = top.begin_shapes_rec_touching(index, window)
        shapes.unselect_cells(skip)
        region.insert(shapes)
    return region


def fill_part(job):
    name, box = job
    rule = LAYERS[name]
    space = um(rule['space'])
    gap = um(FILL_SPACE)
    die = top.bbox()

    # Each part fills its own box less half the fill space at the edges
    # that it shares with another part, so fill keeps its space across them.
    area = db.Box(box)
    half = gap // 2 + 1
    if area.left > die.left:
        area.left += half
    if area.bottom > die.bottom:
        area.bottom += half
    if area.right < die.right:
        area.right -= half
    if area.top < die.top:
        area.top -= half
    area &= die.enlarged(-um(EDGE_MARGIN), -um(EDGE_MARGIN))
    if area.empty():
        return name, []

    free = db.Region(area)
    window = area.enlarged(space + um(MACRO_MARGIN), space + um(MACRO_MARGIN))
    nearby = db.Region(window)
    if name == 'Activ':
        free -= (outlines.interacting(nearby) + macros.interacting(nearby)).sized(space)
    else:
        free -= macros.interacting(nearby).sized(um(MACRO_MARGIN))
        free -= blocked_metal(rule['layer'], window).sized(space)
    free.merge()

    # Fill, largest tiles first. Each pass puts one tile size on one lattice,
    # and the next pass fills only what lies a fill space away from it.
    # fill_region_multi was not used, because its later iterations were
    # seen to break the fill space.
    scratch = db.Layout()
    scratch.dbu = layout.dbu
    marker = scratch.layer(0, 0)
    step = um(GRID)
    boxes = []
    for width, height in rule['tiles']:
        shape = db.Box(0, 0, um(width), um(height))
        tile = scratch.create_cell(f'tile_{width}_{height}')
        tile.shapes(marker).insert(shape)
        pitch_x = shape.width() + gap
        pitch_y = shape.height() + gap
        for shift_x, shift_y in SHIFTS:
            if free.is_empty():
                break
            origin = db.Point(int(shift_x * pitch_x / step) * step, int(shift_y * pitch_y / step) * step)
            target = scratch.create_cell('fill')
            target.fill_region(free, tile.cell_index(), shape, db.Vector(pitch_x, 0), db.Vector(0, pitch_y),
                               origin, None, db.Vector(), None, db.Box())
            placed = db.Region(target.begin_shapes_rec(marker))
            if placed.is_empty():
                continue
            boxes.extend((box.left, box.bottom, box.right, box.top) for box in
                         (polygon.bbox() for polygon in placed.each()))
            free -= placed.sized(gap)
    return name, boxes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('input')
    parser.add_argument('output')
    parser.add_argument('--layers', nargs='+', default=list(LAYERS), choices=list(LAYERS))
    parser.add_argument('--threads', type=int, default=4)
    arguments = parser.parse_args()

    start = time.time()
    load(arguments.input)
    die = top.bbox()
    for name in arguments.layers:
        index = layout.find_layer(LAYERS[name]['layer'], FILL_DATATYPE)
        if index is not None and not top.shapes(index).is_empty():
            raise SystemExit(f'{arguments.input}: {name} fill already in {top.name}')

    # parts of the die, one job each on every layer
    size = um(PART)
    jobs = []
    for name in arguments.layers:
        for x in range(die.left, die.right, size):
            for y in range(die.bottom, die.top, size):
                jobs.append((name, db.Box(x, y, min(x + size, die.right), min(y + size, die.top))))

    # Workers fork after the layout is read, and share it.
    context = multiprocessing.get_context('fork')
    counts = {}
    with context.Pool(arguments.threads) as pool:
        for name, boxes in pool.imap(fill_part, jobs):
            index = layout.layer(LAYERS[name]['layer'], FILL_DATATYPE)
            shapes = top.shapes(index)
            for box in boxes:
                shapes.insert(db.Box(*box))
            counts[name] = counts.get(name, 0) + len(boxes)

    area = die.width() * die.height() * layout.dbu ** 2
    for name in arguments.layers:
        index = layout.find_layer(LAYERS[name]['layer'], FILL_DATATYPE)
        added = db.Region(top.shapes(index)).area() * layout.dbu ** 2
        print(f'{name:8s} {counts.get(name, 0):9d} shapes {added:12.0f} um2 ({100 * added / area:5.2f}% of the die)')
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(arguments.output, options)
    print(f'{arguments.output}: written in {time.time() - start:.0f} s')


if __name__ == '__main__':
    sys.exit(main())
