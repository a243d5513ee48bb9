#!/usr/bin/env python3
"""Set the Liberty model of each corner beside the block's own port timing
at that corner, per interface, and write the comparison as an RST table."""
import argparse
import bisect
import re
import sys

LIMIT = 0.020

INTERFACES = [
    ('strip stream', re.compile(r'(strip_|rst_strip_n$)'), 'func'),
    ('pixel bus', re.compile(r'pix_'), 'func'),
    ('register port', re.compile(r's_axi_'), 'func'),
    ('test', re.compile(r'(scan_|test_)'), 'shift'),
    ('test', re.compile(r'(scan_|test_)'), 'func'),
]

FIGURES = [
    ('setup', 'setup', max),
    ('hold', 'hold', max),
    ('output_max', 'clock to output, max', max),
    ('output_min', 'clock to output, min', min),
]


class LibertyError(Exception):
    pass


def liberty_tokens(path):
    text = open(path).read()
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = re.sub(r'\\\s*\n', ' ', text)
    return re.findall(r'"(?:[^"\\]|\\.)*"|[^\s(){}:;,"]+|[(){}:;,]', text)


def parse_group(tokens, index):
    group = {'attrs': {}, 'groups': []}
    while tokens[index] != '}':
        name = tokens[index]
        index += 1
        if tokens[index] == ':':
            group['attrs'][name] = tokens[index + 1].strip('"')
            index += 2
        elif tokens[index] == '(':
            args = []
            index += 1
            while tokens[index] != ')':
                if tokens[index] != ',':
                    args.append(tokens[index].strip('"'))
                index += 1
            index += 1
            if tokens[index] == '{':
                child, index = parse_group(tokens, index + 1)
                child['type'], child['args'] = name, args
                group['groups'].append(child)
                continue
            group['attrs'][name] = args
        else:
            raise LibertyError(f'unexpected {tokens[index]!r} after {name}')
        if tokens[index] == ';':
            index += 1
    return group, index + 1


def read_liberty(path):
    tokens = liberty_tokens(path)
    if len(tokens) < 4 or tokens[0] != 'library' or tokens[1] != '(':
        raise LibertyError(f'{path}: no library group')
    start = tokens.index('{')
    try:
        library, end = parse_group(tokens, start + 1)
    except IndexError:
        raise LibertyError(f'{path}: ends inside a group')
    if end != len(tokens):
        raise LibertyError(f'{path}: text after the library group')
    return library


def numbers(text):
    return [float(value) for value in ','.join(text if isinstance(text, list) else [text]).split(',') if value.strip()]


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    at = min(max(bisect.bisect_right(axis, point) - 1, 0), len(axis) - 2)
    share = (point - axis[at]) / (axis[at + 1] - axis[at])
    return values[at] + share * (values[at + 1] - values[at])


def lookup(table, templates, conditions):
    """Value of a table at the conditions, extrapolated past its last index
    as Liberty tables are."""
    rows = [numbers(row) for row in table['attrs']['values']]
    template = templates.get(table['args'][0], {}) if table['args'] else {}
    variables = [template.get(f'variable_{n}') for n in (1, 2) if template.get(f'variable_{n}')]
    axes = [numbers(table['attrs'].get(f'index_{n}', template.get(f'index_{n}', ['0']))) for n in (1, 2)]
    points = [conditions[variable] for variable in variables]
    if not variables:
        return rows[0][0]
    if len(variables) == 1:
        return interpolate(axes[0], rows[0] if len(rows) == 1 else [row[0] for row in rows], points[0])
    return interpolate(axes[0], [interpolate(axes[1], row, points[1]) for row in rows], points[0])


def model_figures(path, block):
    library = read_liberty(path)
    templates = {}
    for group in library['groups']:
        if group['type'] == 'lu_table_template':
            templates[group['args'][0]] = {name: value for name, value in group['attrs'].items()}
    cells = [group for group in library['groups'] if group['type'] == 'cell']
    if len(cells) != 1:
        raise LibertyError(f'{path}: {len(cells)} cells')
    pins = []
    for group in cells[0]['groups']:
        if group['type'] == 'pin':
            pins.append(group)
        elif group['type'] == 'bus':
            pins.extend(child for child in group['groups'] if child['type'] == 'pin')
    figures, clocks = {}, set()
    for pin in pins:
        name = pin['args'][0]
        if pin['attrs'].get('clock') == 'true':
            clocks.add(name)
            continue
        pin_capacitance = max(float(pin['attrs'].get(side, pin['attrs'].get('capacitance', 0.0)))
                              for side in ('rise_capacitance', 'fall_capacitance'))
        for timing in (group for group in pin['groups'] if group['type'] == 'timing'):
            kind = timing['attrs'].get('timing_type', '')
            related = timing['attrs'].get('related_pin')
            conditions = {
                'related_pin_transition': block.get((related, 'slew'), (0.0,))[0],
                'input_net_transition': block.get((related, 'slew'), (0.0,))[0],
                'constrained_pin_transition': block.get((name, 'slew'), (0.0,))[0],
                'total_output_net_capacitance': pin_capacitance + max(block.get((name, figure), (0, '', 0.0))[2]
                                                                      for figure in ('output_max', 'output_min')),
            }
            tables = {group['type']: lookup(group, templates, conditions) for group in timing['groups']
                      if group['type'] in ('rise_constraint', 'fall_constraint', 'cell_rise', 'cell_fall')}
            if not tables:
                continue
            if re.match(r'(setup|recovery)_', kind):
                figure, value = 'setup', max(tables.values())
            elif re.match(r'(hold|removal)_', kind):
                figure, value = 'hold', max(tables.values())
            elif kind in ('rising_edge', 'falling_edge'):
                early = 'sdf_cond' in timing['attrs']
                figure, value = ('output_min', min(tables.values())) if early else ('output_max', max(tables.values()))
            else:
                continue
            old = figures.get((name, figure))
            pick = min if figure == 'output_min' else max
            figures[(name, figure)] = (value if old is None else pick(old[0], value), related)
    return figures, clocks


def read_block(path):
    figures = {}
    with open(path) as table:
        header = table.readline().rstrip('\n').split('\t')
        if header != ['port', 'figure', 'ns', 'clock', 'load_pf']:
            raise ValueError(f'{path}: header {header}')
        for number, line in enumerate(table, 2):
            fields = line.rstrip('\n').split('\t')
            if len(fields) != 5:
                raise ValueError(f'{path}:{number}: {len(fields)} fields')
            port, figure, value, clock, load = fields
            figures[(port, figure)] = (float(value), clock, float(load) if load else 0.0)
    return figures


def worst(figures, ports, figure, pick):
    found = [(figures[(port, figure)][0], port) for port in ports if (port, figure) in figures]
    return pick(found) if found else None


def differ(model, block):
    if model is None or block is None:
        return model is not block
    return abs(model[0] - block[0]) > LIMIT


def compare(corner, model, block, clocks):
    # the model holds the functional mode only
    rows, notes = [], []
    keys = list(model) + [key for figures in block.values() for key in figures]
    ports = sorted({port for port, figure in keys if figure != 'slew'} - clocks)
    for interface, pattern, mode in INTERFACES:
        members = [port for port in ports if pattern.match(port)]
        cells = []
        for figure, title, pick in FIGURES:
            model_worst = worst(model, members, figure, pick)
            block_worst = worst(block[mode], members, figure, pick)
            cells.append((model_worst, block_worst, differ(model_worst, block_worst)))
            for port in members:
                model_port, block_port = model.get((port, figure)), block[mode].get((port, figure))
                if differ(model_port, block_port):
                    notes.append(f'{corner:5} {interface:14} {title:22} {port:18} model '
                                 f'{"none" if model_port is None else f"{model_port[0]:7.3f} {model_port[1]}":18} '
                                 f'block {"none" if block_port is None else f"{block_port[0]:7.3f} {block_port[1]}"}')
        rows.append((interface, mode, cells))
    return rows, notes


def cell(model, block, flagged):
    text = ' / '.join('none' if value is None else f'{value[0]:.3f}' for value in (model, block))
    return f'**{text}**' if flagged else text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--corner', nargs=4, action='append', required=True, metavar=('NAME', 'LIB', 'FUNC', 'SHIFT'))
    parser.add_argument('--build', required=True, help='name of the build, for the table title')
    parser.add_argument('--out', required=True)
    parser.add_argument('--ports', required=True, help='ports whose figures differ by more than the limit')
    args = parser.parse_args()

    lines = [f'.. generated by scripts/timing_model_table.py from {args.build}', '',
             '.. list-table::', '   :header-rows: 1', '',
             '   * - corner', '     - interface', '     - mode']
    lines += [f'     - {title} (ns)' for figure, title, pick in FIGURES]
    notes = []
    output_max = {}
    for name, lib, func, shift in args.corner:
        try:
            block = {'func': read_block(func), 'shift': read_block(shift)}
            model, clocks = model_figures(lib, block['func'])
        except (OSError, ValueError, KeyError, IndexError, LibertyError) as error:
            sys.exit(f'FAIL  {name}: {error}')
        rows, corner_notes = compare(name, model, block, clocks)
        notes += corner_notes
        for interface, mode, cells in rows:
            lines += [f'   * - {name}', f'     - {interface}', f'     - {mode}']
            lines += [f'     - {cell(*values)}' for values in cells]
            output_max[(name, interface)] = cells[2][0]
    lines += ['']
    open(args.out, 'w').write('\n'.join(lines))
    open(args.ports, 'w').write('\n'.join(['# generated by scripts/timing_model_table.py: ports whose model '
                                           f'and block figures differ by more than {LIMIT * 1000:.0f} ps'] + notes) + '\n')
    print('\n'.join(lines))

    failed = 0
    for interface in dict.fromkeys(interface for interface, pattern, mode in INTERFACES):
        slow, fast = output_max.get(('slow', interface)), output_max.get(('fast', interface))
        good = slow is not None and fast is not None and fast[0] < slow[0]
        failed += not good
        figures = ['none' if value is None else f'{value[0]:.3f} ns' for value in (fast, slow)]
        print(f'{"ok  " if good else "FAIL"}  {interface}: model clock to output at fast {figures[0]} below slow {figures[1]}')
    print(f'{len(notes)} port figures differ by more than {LIMIT * 1000:.0f} ps, listed in {args.ports}')
    sys.exit(1 if failed else 0)


if __name__ == '__main__':
    main()
