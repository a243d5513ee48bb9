#!/usr/bin/env python3
"""Hold a placed DEF, the block abstract and the flow's settings to the
floorplan and scan targets."""
import glob
import math
import os
import re
import sys
import tomllib

SETTINGS = 'flow/settings'
SIGNOFF_CONFIG = 'signoff/spot_engine.toml'
TOP = os.environ.get('TOP', 'spot_engine')
WEST_ZONE = 1500.0
SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
SCAN_CHAINS_PORT = re.compile(r'scan_in\[(\d+)\]$')

SIDES = [
    (re.compile(r'(strip_|rst_strip_n$)'), 'west'),
    (re.compile(r'pix_'), 'east'),
    (re.compile(r'(s_axi_|core_clk$|rst_core_n$|rst_reg_n$|reg_clk_out$)'), 'south'),
    (re.compile(r'(test_mode$|scan_en$|scan_in|scan_out)'), 'north'),
]

# instance pattern, orientation: pins face the channel below the beam rows,
# and the residue and mesh pairs face each other
STRIP_MACRO = re.compile(r'gen_beam\[\d\]\.u_strip_(even|odd)\.u_macro$')


def expected_macros(settings, beams):
    # a mesh row faces up along the south edge, a mesh block's pairs face each other
    upper_mesh = 'FS' if settings.get('mesh_arrangement') == 'row' else 'N'
    return [
        (STRIP_MACRO, 'N', 2 * beams),
        (re.compile(r'u_residue_store\.gen_sram\[[01]\]\.u_sram\.u_macro$'), 'N', 2),
        (re.compile(r'u_residue_store\.gen_sram\[[23]\]\.u_sram\.u_macro$'), 'FS', 2),
        (re.compile(r'u_mesh_store\.gen_sram\[[01]\]\.u_sram\.u_macro$'), 'FS', 2),
        (re.compile(r'u_mesh_store\.gen_sram\[[23]\]\.u_sram\.u_macro$'), upper_mesh, 2),
    ]

failures = []


def check(condition, message):
    print(('ok    ' if condition else 'FAIL  ') + message)
    if not condition:
        failures.append(message)


def read_settings():
    # the released settings, then each FLOW_EXTRA folder's, as the flow reads them
    values = {}
    folders = [SETTINGS] + [os.path.join(folder, 'settings') for folder in os.environ.get('FLOW_EXTRA', '').split()]
    paths = [path for folder in folders for path in sorted(glob.glob(os.path.join(folder, '*.tcl')))]
    for path in paths:
        for line in open(path):
            found = re.match(r'set (\w+) (.+)$', line.strip())
            if found:
                value = found.group(2).strip('{}')
                try:
                    values[found.group(1)] = float(value)
                except ValueError:
                    values[found.group(1)] = value
    return values


def read_lef(paths):
    masters = {}
    for path in paths:
        master = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == 'MACRO':
                master = {'pins': {}, 'class': ''}
                masters[words[1]] = master
            elif master is None:
                continue
            elif words[0] == 'CLASS' and pin is None:
                master['class'] = words[1]
            elif words[0] == 'SIZE':
                master['size'] = (float(words[1]), float(words[3]))
            elif words[0] == 'PIN':
                pin = words[1]
            elif words[0] == 'DIRECTION' and pin:
                master['pins'][pin] = words[1]
            elif words[0] == 'END' and len(words) > 1 and words[1] == pin:
                pin = None
    return masters


def unescape(name):
    return name.replace('\\', '')


def read_def(path):
    design = {'components': {}, 'pins': {}, 'nets': {}, 'blockages': 0, 'special_layers': set(), 'wire_layers': set()}
    section = None
    statement = []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] == 'UNITS':
                design['dbu'] = float(words[3])
            elif words[0] == 'DIEAREA':
                numbers = [float(word) for word in words if re.match(r'-?\d+$', word)]
                design['die'] = numbers
            elif words[0] in ('COMPONENTS', 'PINS', 'NETS', 'SPECIALNETS', 'BLOCKAGES'):
                section = words[0]
            continue
        if words[0] == 'END' and len(words) > 1 and words[1] == section:
            section = None
            continue
        statement.extend(words)
        if statement[-1] != ';':
            continue
        parse_statement(design, section, statement)
        statement = []
    return design


def parse_statement(design, section, words):
    if section == 'COMPONENTS':
        name, master = unescape(words[1]), words[2]
        place = None
        for index, word in enumerate(words):
            if word in ('PLACED', 'FIXED', 'FIRM', 'COVER'):
                place = (float(words[index + 2]), float(words[index + 3]), words[index + 5])
        design['components'][name] = (master, place)
    elif section == 'PINS':
        name = unescape(words[1])
        common = {'net': unescape(words[words.index('NET') + 1]) if 'NET' in words else None, 'use': None}
        if 'USE' in words:
            common['use'] = words[words.index('USE') + 1]
        layer = None
        for index, word in enumerate(words):
            if word == 'LAYER':
                layer = words[index + 1]
            elif word in ('PLACED', 'FIXED', 'FIRM'):
                place = (float(words[index + 2]), float(words[index + 3]))
                design['pins'].setdefault(name, []).append(dict(common, layer=layer, place=place))
    elif section == 'NETS':
        name = unescape(words[1])
        terms = []
        index = 2
        while index < len(words) and words[index] == '(':
            terms.append((unescape(words[index + 1]), words[index + 2]))
            index += 4
        design['nets'][name] = terms
        for index, word in enumerate(words):
            if word in ('ROUTED', 'NEW', 'FIXED', 'COVER') and index + 1 < len(words):
                design['wire_layers'].add(words[index + 1])
    elif section == 'SPECIALNETS':
        for index, word in enumerate(words):
            if word in ('ROUTED', 'NEW', 'FIXED', 'COVER', 'SHIELD') and index + 1 < len(words):
                design['special_layers'].add(words[index + 1])
    elif section == 'BLOCKAGES':
        if 'SOFT' in words:
            design['blockages'] += 1


def main():
    # a speed grade keeps the frozen outline, so its utilization is reported and not held at the freeze's
    global utilization_judged, SIGNOFF_CONFIG
    # a part with its own taps names its own sign-off configuration; the
    # options may come in either order
    while len(sys.argv) > 1 and sys.argv[1].startswith('--'):
        if sys.argv[1] == '--utilization-reported':
            utilization_judged = False
            del sys.argv[1]
        elif sys.argv[1] == '--signoff-config' and len(sys.argv) > 2:
            SIGNOFF_CONFIG = sys.argv[2]
            del sys.argv[1:3]
        else:
            raise SystemExit(f'check_floorplan.py: unknown option {sys.argv[1]}')
    if len(sys.argv) != 4:
        raise SystemExit('usage: check_floorplan.py [--utilization-reported] [--signoff-config TOML] '
                         'PLACED.def SYNTHESIZED.v ABSTRACT.lef')
    missing = [path for path in sys.argv[1:] if not os.path.isfile(path)]
    for path in missing:
        check(False, f'{path} exists')
    if missing:
        sys.exit(1)
    settings = read_settings()
    platform = os.environ['PLATFORM_DIR']
    sram = os.environ['SRAM_DIR']
    lefs = [f'{platform}/lef/sg13g2_stdcell.lef'] + sorted(glob.glob(f'{sram}/lef/*.lef'))
    masters = read_lef(lefs)
    design = read_def(sys.argv[1])
    dbu = design['dbu']
    die = [value / dbu for value in design['die']]
    width, height = die[2] - die[0], die[3] - die[1]

    check_outline(settings, width, height)
    core_area, macros = check_macros(settings, design, masters, dbu, die)
    check_utilization(settings, design, masters, core_area, netlist_masters(sys.argv[2]))
    check_keepouts(settings, design, masters, macros, dbu)
    check_pins(settings, design, dbu, die, macros)
    check_grid(settings, design, dbu, die)
    check_chains(settings, design, masters)
    check_abstract(settings, design, sys.argv[3])
    print(f'{len(failures)} failed' if failures else 'floorplan, abstract and scan targets met')
    sys.exit(1 if failures else 0)


def check_outline(settings, width, height):
    check(abs(width / height - 4 / 3) < 0.005, f'die {width:.2f} x {height:.2f} um is 4:3 ({width / height:.4f})')
    check(width * height < 7e6, f'die area {width * height / 1e6:.3f} mm2 under 7 mm2')
    margin = settings['core_margin']
    check(10 <= margin <= 20, f'core {margin:.1f} um inside the die')


def core_margins(settings):
    return (-(-settings['core_margin'] // SITE_WIDTH) * SITE_WIDTH,
            -(-settings['core_margin'] // ROW_HEIGHT) * ROW_HEIGHT)


def check_macros(settings, design, masters, dbu, die):
    margin_x, margin_y = core_margins(settings)
    core = (die[0] + margin_x, die[1] + margin_y, die[2] - margin_x, die[3] - margin_y)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macros = {}
    for name, (master, place) in design['components'].items():
        if masters.get(master, {}).get('class') == 'BLOCK':
            macros[name] = (master, place)
    beams = len([name for name in macros if STRIP_MACRO.match(name)]) // 2
    settings['beams'] = beams
    check(len(macros) == 2 * beams + 8, f'{len(macros)} SRAM macros placed ({2 * beams + 8}, {beams} beams)')
    for pattern, orientation, count in expected_macros(settings, beams):
        found = [name for name in macros if pattern.match(name)]
        right = [name for name in found if macros[name][1] and macros[name][1][2] == orientation]
        check(len(found) == count and len(right) == count,
              f'{pattern.pattern}: {len(right)} of {count} in {orientation}')
    grid = 0.005 * dbu
    on_grid = all(place and place[0] % grid == 0 and place[1] % grid == 0 for master, place in macros.values())
    check(on_grid, 'macros on the manufacturing grid')
    inside = True
    for master, place in macros.values():
        size = masters[master]['size']
        x, y = place[0] / dbu, place[1] / dbu
        inside &= core[0] - 1e-6 <= x and x + size[0] <= core[2] + 1e-6 and core[1] - 1e-6 <= y and y + size[1] <= core[3] + 1e-6
    check(inside, 'macros inside the core')
    west = [name for name in macros if 'u_mesh_store' not in name]
    west_right = max(macros[name][1][0] / dbu + masters[macros[name][0]]['size'][0] for name in west)
    check(west_right - die[0] < WEST_ZONE + 50, f'two-port SRAMs in the west zone (east edge {west_right:.1f} um)')
    # both mouths of each beam channel and of the residue channel, and the mesh block's gap
    mouths = 2 * (beams + 2) + (1 if settings.get('mesh_arrangement') != 'row' else 0)
    check(design['blockages'] >= mouths, f"{design['blockages']} soft blockages in channel mouths ({mouths})")
    return core_area, macros


def netlist_masters(path):
    masters = []
    for line in open(path):
        found = re.match(r'\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\w+)\s*\(', line)
        if found:
            masters.append(found.group(1))
    return masters


utilization_judged = True


def check_utilization(settings, design, masters, core_area, synthesized):
    """Utilization at RTL freeze counts the synthesized cells, each flop as its
    scan twin, and the macros. The placed figure adds what layout put in."""
    scan_size = masters[settings['scan_flop']]['size']
    plain_flop = re.compile(settings['plain_flop'])
    netlist_area = 0.0
    for master in synthesized:
        size = scan_size if plain_flop.match(master) else masters[master]['size']
        netlist_area += size[0] * size[1]
    placed_area = 0.0
    for name, (master, place) in design['components'].items():
        if not re.match(r'sg13g2_(fill|decap)', master):
            placed_area += masters[master]['size'][0] * masters[master]['size'][1]
    print(f'      placed cells and macros {placed_area / 1e6:.3f} mm2, {100 * placed_area / core_area:.1f}% of the core')
    utilization = 100 * netlist_area / core_area
    print(f'      synthesized cells and macros {netlist_area / 1e6:.3f} mm2 in a core of {core_area / 1e6:.3f} mm2')
    if not utilization_judged:
        print(f'      utilization {utilization:.1f}% reported, not judged against the freeze\'s '
              f'{settings["target_utilization"]:.0f}%')
        return
    check(utilization <= settings['target_utilization'] + 0.05,
          f'utilization at RTL freeze {utilization:.1f}% at most {settings["target_utilization"]:.0f}%')


def check_keepouts(settings, design, masters, macros, dbu):
    halo = settings['macro_halo'] - 1e-3
    boxes = []
    for master, place in macros.values():
        size = masters[master]['size']
        x, y = place[0] / dbu, place[1] / dbu
        boxes.append((x - halo, y - halo, x + size[0] + halo, y + size[1] + halo))
    inside = 0
    for name, (master, place) in design['components'].items():
        if name in macros or place is None:
            continue
        size = masters[master]['size']
        x, y = place[0] / dbu, place[1] / dbu
        for box in boxes:
            if x < box[2] and x + size[0] > box[0] and y < box[3] and y + size[1] > box[1]:
                inside += 1
                break
    check(inside == 0, f'{inside} cells inside the {settings["macro_halo"]:.0f} um macro halos')


def side_of(place, die):
    x, y = place
    gaps = {'west': x - die[0], 'east': die[2] - x, 'south': y - die[1], 'north': die[3] - y}
    return min(gaps, key=gaps.get)


def wanted_side(settings, name):
    # with the lanes over equal bands, the core clock enters midway up the east edge
    if name == 'core_clk' and settings.get('lane_pins') == 'bands':
        return 'east'
    return next((want for pattern, want in SIDES if pattern.match(name)), None)


def check_pins(settings, design, dbu, die, macros):
    layers = ['Metal1', 'Metal2', 'Metal3', 'Metal4', 'Metal5']
    top = layers.index(settings['signal_top_layer'])
    wrong_side, wrong_layer = [], []
    for name, pins in design['pins'].items():
        for pin in pins:
            if pin.get('use') in ('POWER', 'GROUND'):
                continue
            side = side_of((pin['place'][0] / dbu, pin['place'][1] / dbu), die)
            wanted = wanted_side(settings, name)
            if wanted != side:
                wrong_side.append(f'{name} {side}')
            if pin['layer'] not in layers[:top + 1]:
                wrong_layer.append(name)
    check(not wrong_side, f'pins on their sides {wrong_side[:4]}')
    check(not wrong_layer, f'pins on Metal1 to {settings["signal_top_layer"]} {wrong_layer[:4]}')
    strip_height = 136.97
    outside = []
    for name, pins in design['pins'].items():
        found = re.match(r'pix_(data\[(\d+)\]|valid\[(\d)\])$', name)
        if not found:
            continue
        beam = int(found.group(2)) // 20 if found.group(2) else int(found.group(3))
        y = pins[0]['place'][1] / dbu
        if settings.get('lane_pins') == 'bands':
            # each lane on its band, an equal share of the core height from the north
            margin_y = core_margins(settings)[1]
            band = (die[3] - die[1] - 2 * margin_y) / settings['beams']
            top = die[3] - margin_y - beam * band
            bottom = top - band
        else:
            row = macros.get(f'gen_beam[{beam}].u_strip_even.u_macro')
            bottom = row[1][1] / dbu - settings['beam_channel']
            top = bottom + settings['beam_channel'] + strip_height
        if not bottom <= y <= top:
            outside.append(name)
    where = 'on their beam bands' if settings.get('lane_pins') == 'bands' else 'level with their beam rows'
    check(not outside, f'pixel lanes {where} {outside[:4]}')
    check(settings['signal_top_layer'] == 'Metal5', 'signals routed on Metal5 at most')
    check(not (design['wire_layers'] - set(layers)), f"signal wires on {sorted(design['wire_layers']) or 'no layer yet'}")


def check_grid(settings, design, dbu, die):
    check('TopMetal2' not in design['special_layers'], 'nothing on TopMetal2')
    count = int(settings['trunk_count'])
    for net in ('VDD', 'VSS'):
        pins = design['pins'].get(net, [])
        sides = [side_of((pin['place'][0] / dbu, pin['place'][1] / dbu), die) if pin['place'] else None for pin in pins]
        layers = {pin['layer'] for pin in pins}
        check(sides.count('north') == count and sides.count('south') == count and layers == {'TopMetal1'},
              f'{net}: {sides.count("north")} north and {sides.count("south")} south pins on {sorted(layers)}')


def check_chains(settings, design, masters):
    scan_flop = settings['scan_flop']
    first_stage = re.compile(settings['sync_first_stage'])
    limit = int(settings['scan_chain_limit'])
    family = scan_flop.rsplit('_', 1)[0] + '_'
    flops = {name for name, (master, place) in design['components'].items() if master.startswith(family)}
    sinks = {}
    for net, terms in design['nets'].items():
        for inst, pin in terms:
            sinks.setdefault(net, []).append((inst, pin))
    output_net = {}
    for net, terms in design['nets'].items():
        for inst, pin in terms:
            master = design['components'].get(inst, (None,))[0]
            if master and masters[master]['pins'].get(pin) == 'OUTPUT' and pin != 'Q_N':
                output_net[inst] = net

    # Repair may put buffers or inverter pairs between a flop and the next
    # one. A flop without scan joins a chain through a multiplexer ahead of
    # its D, whose A1 the chain drives.
    def next_stops(net):
        stops, todo, seen = [], [(net, 0, False)], set()
        while todo:
            net, inverted, muxed = todo.pop()
            if (net, inverted, muxed) in seen:
                continue
            seen.add((net, inverted, muxed))
            for inst, pin in sinks.get(net, []):
                if inst == 'PIN':
                    if pin.startswith('scan_out'):
                        stops.append(('PIN', pin, inverted))
                    continue
                master = design['components'][inst][0]
                if masters[master]['pins'].get(pin) != 'INPUT':
                    continue
                if inst in flops and pin == 'SCD':
                    stops.append((inst, pin, inverted))
                elif muxed and pin == 'D' and re.match(settings['plain_flop'], master):
                    stops.append((inst, pin, inverted))
                elif re.match(r'sg13g2_mux2', master) and pin == 'A1' and inst in output_net:
                    todo.append((output_net[inst], inverted, True))
                elif re.match(r'sg13g2_(buf|dlygate)', master) and inst in output_net:
                    todo.append((output_net[inst], inverted, muxed))
                elif re.match(r'sg13g2_inv', master) and inst in output_net:
                    todo.append((output_net[inst], 1 - inverted, muxed))
        return stops

    chains = sorted(int(SCAN_CHAINS_PORT.match(name).group(1)) for name in design['pins'] if SCAN_CHAINS_PORT.match(name))
    lengths, broken, bad_ends, covered = [], [], [], set()
    for chain in chains:
        net = design['pins'][f'scan_in[{chain}]'][0]['net']
        length, last = 0, None
        while True:
            stops = next_stops(net) if net else []
            if len(stops) != 1:
                broken.append(chain)
                break
            inst, pin, inverted = stops[0]
            if inverted:
                broken.append(chain)
                break
            if inst == 'PIN':
                if pin != f'scan_out[{chain}]':
                    broken.append(chain)
                break
            if inst in covered:
                broken.append(chain)
                break
            covered.add(inst)
            length += 1
            last = inst
            net = output_net.get(inst)
        lengths.append(length)
        if last and first_stage.search(last):
            bad_ends.append(chain)
    check(len(chains) > 0 and not broken, f'{len(chains)} chains traced from scan_in to scan_out {broken[:4]}')
    muxed = covered - flops
    check(flops <= covered, f'{len(covered & flops)} of {len(flops)} scan flops in a chain'
          + (f', and {len(muxed)} flop behind a scan multiplexer' if muxed else ''))
    check(lengths and max(lengths) <= limit, f'longest chain {max(lengths) if lengths else 0} flops, at most {limit}')
    check(not bad_ends, f'no chain ends on a synchronizer first stage {bad_ends[:4]}')
    # a spare flop counts once its output is used
    plain = [name for name, (master, place) in design['components'].items()
             if re.match(settings['plain_flop'], master) and name not in covered
             and (not name.startswith('spare_') or name in output_net)]
    check(not plain, f'{len(plain)} flops without scan')


class AbstractError(Exception):
    pass


# statements of a block abstract, by the block they stand in
LEF_STATEMENTS = {
    'library': {'VERSION', 'BUSBITCHARS', 'DIVIDERCHAR', 'NAMESCASESENSITIVE'},
    'units': {'DATABASE'},
    'macro': {'FOREIGN', 'CLASS', 'SIZE', 'ORIGIN', 'SYMMETRY', 'SITE', 'PROPERTY'},
    'pin': {'DIRECTION', 'USE', 'SHAPE', 'TAPERRULE', 'NETEXPR', 'MUSTJOIN',
            'SUPPLYSENSITIVITY', 'GROUNDSENSITIVITY'},
    'shapes': {'LAYER', 'RECT', 'CLASS'},
}


def read_abstract(path):
    """Pins and obstructions of the block's MACRO. A statement outside the
    ones that an abstract holds stops the parse, and so do vias and polygons,
    whose extent this check does not work out."""
    abstract = {'pins': {}, 'obs': [], 'layers': set()}
    block, pin, shapes, layer = 'library', None, None, None
    statement, start = [], 0
    for number, line in enumerate(open(path), 1):
        words = line.split('#', 1)[0].split()
        if not words:
            continue
        if not statement:
            start = number
        statement.extend(words)
        head = statement[0]
        opens = head in ('MACRO', 'PIN', 'PORT', 'OBS', 'UNITS', 'END')
        if not opens and statement[-1] != ';':
            continue
        words, statement = statement, []
        where = f'{path}:{start}'
        abstract['layers'].update(word for index, word in enumerate(words) if index and words[index - 1] == 'LAYER')
        if head == 'END':
            name = words[1] if len(words) > 1 else None
            if block == 'shapes' and name is None:
                block, layer = ('pin' if pin else 'macro'), None
            elif block == 'pin' and name == pin:
                block, pin = 'macro', None
            elif block == 'macro' and name == abstract.get('name'):
                block = 'library'
            elif block == 'units' and name == 'UNITS':
                block = 'library'
            elif block == 'library' and name == 'LIBRARY':
                block = 'done'
            else:
                raise AbstractError(f'{where}: unexpected {" ".join(words)} in {block}')
        elif head == 'MACRO' and block == 'library' and 'name' not in abstract:
            abstract['name'] = words[1]
            block = 'macro'
        elif head == 'UNITS' and block == 'library':
            block = 'units'
        elif head == 'PIN' and block == 'macro':
            pin = words[1]
            abstract['pins'][pin] = {'use': 'SIGNAL', 'shapes': []}
            block = 'pin'
        elif head == 'PORT' and block == 'pin':
            shapes = abstract['pins'][pin]['shapes']
            block = 'shapes'
        elif head == 'OBS' and block == 'macro':
            shapes, pin = abstract['obs'], None
            block = 'shapes'
        elif block == 'macro' and head == 'SIZE':
            abstract['size'] = (float(words[1]), float(words[3]))
        elif block == 'macro' and head == 'ORIGIN' and (float(words[1]), float(words[2])) != (0.0, 0.0):
            raise AbstractError(f'{where}: origin away from 0 0')
        elif block == 'pin' and head == 'USE':
            abstract['pins'][pin]['use'] = words[1]
        elif block == 'shapes' and head == 'LAYER':
            layer = words[1]
        elif block == 'shapes' and head == 'RECT':
            numbers = [word for word in words[1:-1] if word != 'MASK']
            if len(numbers) == 5 and words[1] == 'MASK':
                numbers = numbers[1:]
            if layer is None or len(numbers) != 4:
                raise AbstractError(f'{where}: rectangle without a layer or with {len(numbers)} numbers')
            x0, y0, x1, y1 = map(float, numbers)
            shapes.append((layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
        elif head in LEF_STATEMENTS.get(block, ()) or (block == 'pin' and head.startswith('ANTENNA')):
            pass
        else:
            raise AbstractError(f'{where}: {head} not read in {block}')
    if block != 'done':
        raise AbstractError(f'{path}: ends inside {block}')
    if abstract.get('name') != TOP or 'size' not in abstract:
        raise AbstractError(f'{path}: no MACRO {TOP} with a SIZE')
    return abstract


def covered_area(boxes):
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        top = None
        for bottom, upper in spans:
            if top is None or bottom > top:
                area += (right - left) * (upper - bottom)
                top = upper
            elif upper > top:
                area += (right - left) * (upper - top)
                top = upper
    return area


def edges_touched(box, width, height):
    touched = set()
    if abs(box[0]) < 1e-6:
        touched.add('west')
    if abs(box[2] - width) < 1e-6:
        touched.add('east')
    if abs(box[1]) < 1e-6:
        touched.add('south')
    if abs(box[3] - height) < 1e-6:
        touched.add('north')
    return touched


def supply_taps(settings, width, height):
    """Tap rectangles of each rail, worked out as the grid stage places them:
    five trunk pairs spread evenly over the core, VSS one trunk and one
    spacing east of VDD, each ending in a square pin at both edges."""
    margin_x = core_margins(settings)[0]
    core_width = width - 2 * margin_x
    count = int(settings['trunk_count'])
    trunk, spacing = settings['trunk_width'], settings['trunk_spacing']
    pitch = settings['strap_pitch'] * math.floor(core_width / count / settings['strap_pitch'] + 0.5)
    offset = (core_width - (count - 1) * pitch - (2 * trunk + spacing)) / 2
    taps = {}
    for index, net in enumerate(('VDD', 'VSS')):
        taps[net] = []
        for number in range(count):
            left = margin_x + offset + number * pitch + index * (trunk + spacing)
            for bottom in (0.0, height - trunk):
                taps[net].append((left, bottom, left + trunk, bottom + trunk))
    return taps


def same_boxes(found, wanted):
    key = lambda box: tuple(round(value, 3) for value in box)
    return sorted(map(key, found)) == sorted(map(key, wanted))


def check_abstract(settings, design, path):
    try:
        abstract = read_abstract(path)
    except (AbstractError, ValueError, IndexError) as error:
        check(False, f'abstract read: {error}')
        return
    width, height = abstract['size']
    pins = abstract['pins']
    signals = {name: pin for name, pin in pins.items() if pin['use'] not in ('POWER', 'GROUND')}
    check(True, f'abstract read: {len(signals)} signal pins, {len(pins) - len(signals)} supply pins')
    die = [value / design['dbu'] for value in design['die']]
    check(abs(width - (die[2] - die[0])) < 1e-3 and abs(height - (die[3] - die[1])) < 1e-3,
          f'abstract: outline {width} x {height} um, the placed die')

    placed = {name for name, shapes in design['pins'].items() if shapes[0].get('use') not in ('POWER', 'GROUND')}
    check(set(signals) == placed, f'abstract: signal pins those of the placed design, '
                                  f'missing {sorted(placed - set(signals))[:4]}, extra {sorted(set(signals) - placed)[:4]}')

    layers = ['Metal1', 'Metal2', 'Metal3', 'Metal4', 'Metal5']
    allowed = layers[:layers.index(settings['signal_top_layer']) + 1]
    wrong_side, wrong_layer = [], []
    for name, pin in sorted(signals.items()):
        wanted = wanted_side(settings, name)
        sides = [edges_touched(box, width, height) for layer, box in pin['shapes']]
        if not sides or any(touched != {wanted} for touched in sides):
            wrong_side.append(f"{name} {'/'.join(sorted(set().union(*sides))) or 'inside'}")
        if not pin['shapes'] or any(layer not in allowed for layer, box in pin['shapes']):
            wrong_layer.append(name)
    check(not wrong_side, f'abstract: signal pins on their sides {wrong_side[:4]}')
    check(not wrong_layer, f'abstract: signal pins on Metal1 to {settings["signal_top_layer"]} {wrong_layer[:4]}')

    outline = width * height
    open_layers = []
    for layer in layers + ['TopMetal1']:
        boxes = [box for shape_layer, box in abstract['obs'] if shape_layer == layer]
        if abs(covered_area(boxes) - outline) > 1e-3 * outline:
            open_layers.append(layer)
    check(not open_layers, f'abstract: obstructions over the outline on Metal1 to Metal5 and TopMetal1 {open_layers}')
    chip_layers = sorted(abstract['layers'] & {'TopMetal2', 'TopVia2'})
    check(not chip_layers, f'abstract: nothing on TopMetal2 {chip_layers}')

    taps = supply_taps(settings, die[2] - die[0], die[3] - die[1])
    for net, wanted in taps.items():
        shapes = pins.get(net, {}).get('shapes', [])
        on_layer = [box for layer, box in shapes if layer == 'TopMetal1']
        check(len(on_layer) == len(shapes) and same_boxes(on_layer, wanted),
              f'abstract: {net} has {len(wanted) // 2} TopMetal1 taps on the north and south edges at the grid\'s trunks '
              f'({len(shapes)} shapes)')

    try:
        with open(SIGNOFF_CONFIG, 'rb') as config:
            sources = tomllib.load(config)['power']['sources']
        centres = {net: sorted((round((box[0] + box[2]) / 2, 3), round((box[1] + box[3]) / 2, 3)) for box in boxes)
                   for net, boxes in taps.items()}
        listed = {net: sorted((round(x, 3), round(y, 3)) for layer, x, y in sources.get(net, []) if layer == 'TopMetal1')
                  for net in taps}
        same = listed == centres and all(len(sources.get(net, [])) == len(listed[net]) for net in taps)
        check(same, f'sign-off power sources at the tap centres ({SIGNOFF_CONFIG})')
    except (OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        check(False, f'sign-off power sources read from {SIGNOFF_CONFIG}: {error!r}')


if __name__ == '__main__':
    main()
