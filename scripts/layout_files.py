"""Strict readers of the LEF and DEF views that the layout checks measure."""
import re

PLACED = ('PLACED', 'FIXED', 'FIRM', 'COVER')


class LayoutError(Exception):
    pass


def read_lef(paths):
    masters = {}
    for path in paths:
        master = None
        pin = None
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if not words:
                    continue
                if words[0] == 'MACRO':
                    master = {'class': None, 'size': None, 'pins': {}}
                    masters[words[1]] = master
                    name = words[1]
                elif master is None:
                    continue
                elif words[0] == 'CLASS' and pin is None:
                    master['class'] = ' '.join(word for word in words[1:] if word != ';')
                elif words[0] == 'SIZE' and pin is None:
                    master['size'] = (float(words[1]), float(words[3]))
                elif words[0] == 'PIN':
                    pin = words[1]
                    master['pins'][pin] = {'direction': None, 'use': 'SIGNAL'}
                elif words[0] == 'DIRECTION' and pin:
                    master['pins'][pin]['direction'] = words[1]
                elif words[0] == 'USE' and pin:
                    master['pins'][pin]['use'] = words[1]
                elif words[0] == 'END' and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == 'END' and len(words) > 1 and words[1] == name:
                    if master['size'] is None or master['class'] is None:
                        raise LayoutError(f'{path}:{number}: {name} has no SIZE or CLASS')
                    master = None
    if not masters:
        raise LayoutError(f'no MACRO in {" ".join(paths)}')
    return masters


def unescape(name):
    return name.replace('\\', '')


def read_def(path, sections=('COMPONENTS',)):
    """Header, rows and the named sections, each of which must be present and
    hold the count that its header line gives."""
    design = {'rows': [], 'components': {}, 'nets': {}, 'specialnets': {}}
    counts = {}
    ended = False
    section = None
    statement = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[:2] == ['END', 'DESIGN']:
                    ended = True
                elif words[0] == 'UNITS':
                    design['dbu'] = int(words[3])
                elif words[0] == 'DIEAREA':
                    numbers = [int(word) for word in words if re.fullmatch(r'-?\d+', word)]
                    if len(numbers) != 4:
                        raise LayoutError(f'{path}:{number}: DIEAREA is not a rectangle')
                    design['die'] = numbers
                elif words[0] == 'ROW':
                    design['rows'].append(parse_row(words, path, number))
                elif words[0] in sections:
                    section = words[0]
                    counts[section] = [int(words[1]), 0]
                    skip = False
                elif words[0] in ('PINS', 'VIAS', 'BLOCKAGES', 'NONDEFAULTRULES', 'REGIONS', 'GROUPS',
                                  'COMPONENTS', 'NETS', 'SPECIALNETS', 'PROPERTYDEFINITIONS'):
                    section = words[0]
                    skip = True
                continue
            if words[0] == 'END' and len(words) > 1 and words[1] == section:
                section = None
                continue
            if skip:
                continue
            statement.extend(words)
            if statement[-1] != ';':
                continue
            if statement[0] != '-':
                raise LayoutError(f'{path}:{number}: unread statement in {section}')
            counts[section][1] += 1
            if section == 'COMPONENTS':
                parse_component(design, statement, path, number)
            elif section == 'NETS':
                parse_net(design['nets'], statement)
            elif section == 'SPECIALNETS':
                parse_net(design['specialnets'], statement)
            statement = []
    if not ended:
        raise LayoutError(f'{path}: no END DESIGN, so the file is cut short')
    for key in ('dbu', 'die'):
        if key not in design:
            raise LayoutError(f'{path}: no {key.upper()}')
    for name in sections:
        if name not in counts:
            raise LayoutError(f'{path}: no {name} section')
        if counts[name][0] != counts[name][1]:
            raise LayoutError(f'{path}: {name} announces {counts[name][0]} and holds {counts[name][1]}')
    if not design['rows']:
        raise LayoutError(f'{path}: no ROW')
    return design


def parse_row(words, path, number):
    try:
        index = words.index('DO')
        step = words.index('STEP')
        return {'site': words[2], 'x': int(words[3]), 'y': int(words[4]),
                'columns': int(words[index + 1]), 'lines': int(words[index + 3]),
                'step_x': int(words[step + 1]), 'step_y': int(words[step + 2])}
    except (ValueError, IndexError):
        raise LayoutError(f'{path}:{number}: unread ROW')


def parse_component(design, words, path, number):
    place = None
    for index, word in enumerate(words):
        if word in PLACED and words[index + 1] == '(':
            place = (int(words[index + 2]), int(words[index + 3]), words[index + 5], word)
    design['components'][unescape(words[1])] = {'master': words[2], 'place': place}


def parse_net(nets, words):
    terms = []
    index = 2
    while index + 3 < len(words) and words[index] == '(':
        terms.append((unescape(words[index + 1]), unescape(words[index + 2])))
        index += 4
    use = words[words.index('USE') + 1] if 'USE' in words else None
    nets[unescape(words[1])] = {'terms': terms, 'use': use}


def cell_box(component, masters, dbu):
    """Placed outline in database units, for the orientations that rows use."""
    x, y, orient, status = component['place']
    width, height = masters[component['master']]['size']
    width, height = round(width * dbu), round(height * dbu)
    if orient in ('E', 'W', 'FE', 'FW'):
        width, height = height, width
    return x, y, x + width, y + height


def core_box(design):
    """Core as the database keeps it: the bounding box of the rows."""
    boxes = [row_box(row, design) for row in design['rows']]
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def row_box(row, design):
    height = design['site_height']
    return (row['x'], row['y'], row['x'] + row['columns'] * row['step_x'], row['y'] + row['lines'] * height)


def set_site(design, lef_paths):
    """Site size from the technology or cell LEF."""
    sites = {}
    for path in lef_paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ['SITE'] and words[-1] != ';':
                    name = words[1]
                elif name and words[:1] == ['SIZE']:
                    sites[name] = (float(words[1]), float(words[3]))
                elif name and words[:2] == ['END', name]:
                    name = None
    used = {row['site'] for row in design['rows']}
    missing = used - set(sites)
    if missing:
        raise LayoutError(f'no SITE {sorted(missing)} in the LEFs')
    heights = {round(sites[name][1] * design['dbu']) for name in used}
    widths = {round(sites[name][0] * design['dbu']) for name in used}
    if len(heights) != 1 or len(widths) != 1:
        raise LayoutError(f'rows of more than one site size {sorted(used)}')
    design['site_height'] = heights.pop()
    design['site_width'] = widths.pop()
