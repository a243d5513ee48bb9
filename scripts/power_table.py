#!/usr/bin/env python3
"""Sign-off power by cell class and by register group, with the enable duty of every group."""
import argparse
import math
import re
import sys
from collections import Counter, defaultdict, deque

COLUMNS = ['instance', 'cell', 'internal_w', 'switching_w', 'leakage_w', 'total_w']

PHYSICAL = re.compile(r'sg13g2_(fill|decap|tap|antenna)\w*$')
FLOP = re.compile(r'sg13g2_(s?df\w+|dl(?!ygate)\w+)$')
GATE = re.compile(r'sg13g2_s?lgcp_\d+$')
BUFFER = re.compile(r'sg13g2_(buf_\d+|dlygate\w+)$')
CLOCK_PATH = re.compile(r'sg13g2_(buf_\d+|dlygate\w+|inv_\d+)$')
HOLD = re.compile(r'sg13g2_dlygate\w+$')
MUX = re.compile(r'sg13g2_mux2_\d+$')
TIE = re.compile(r'sg13g2_tie(hi|lo)$')
SRAM = re.compile(r'RM_IHPSG13_\w+$')
SPARE = re.compile(r'spare_\d+_\d+_[a-z]+_\d+$')
CLOCK_NAME = re.compile(r'(clkbuf|clkload)_')
SYNTHESIS_NAME = re.compile(r'_\d+_$')
OUTPUTS = {'X', 'Y', 'Q', 'Q_N', 'GCLK', 'L_HI', 'L_LO', 'A_DOUT', 'B_DOUT'}

# the RTL's own gates (module clock_gate) switch whole blocks off, so only the
# gates that synthesis puts in front of registers count as enables
ROOT_GATE = re.compile(r'(gen_beam\[\d+\]\.u_clock_gate|u_(strip|mesh|residue|mbist)_gate)\.u_cell$')

# synthesis names a flop after its register bit and the cell it mapped, and a
# cell without E ($_DFF_PP0_) loads at every edge
NO_ENABLE = re.compile(r'\$_(DFF|SDFF|DFFSR|ALDFF)_[NP01]+_$')

# the D cone is searched for a hold path to this many gates deep, with at most
# this many of its inputs enumerated (Q first) and the others left unknown
HOLD_DEPTH = 6
HOLD_INPUTS = 14
DUTY_TOLERANCE = 0.02

# cells of the D cone as sums of products, inverted or not; and, or, nand and
# nor of any width follow from their name
FAMILY = re.compile(r'(n?)(and|or)[234]b?$')
SUM_OF_PRODUCTS = {'xor2': ('A !B | !A B', False), 'xnor2': ('A !B | !A B', True), 'a21o': ('A1 A2 | B1', False),
                   'a21oi': ('A1 A2 | B1', True), 'o21ai': ('A1 B1 | A2 B1', True), 'a22oi': ('A1 A2 | B1 B2', True),
                   'a221oi': ('A1 A2 | B1 B2 | C1', True), 'mux2': ('S A1 | !S A0 | A0 A1', False)}

CLASSES = ['flip-flops', 'clock gates', 'clock tree buffers and inverters', 'repair buffers and inverters',
           'synthesis buffers and inverters', 'hold delay cells', 'SRAMs', 'logic', 'tie cells', 'spares',
           'fill, decap, tap and antenna']
MESH_TERMS = [('node0', 16), ('node1', 16), ('base', 16), ('difference', 17), ('column_new', 17),
              ('column_old', 17), ('step', 17), ('step_triple', 19)]


class InputError(Exception):
    pass


def fail(message):
    raise InputError(message)


def read_text(path):
    try:
        with open(path, encoding='utf-8') as handle:
            return handle.read()
    except (OSError, UnicodeDecodeError) as error:
        fail(f'cannot read {path}: {getattr(error, "strerror", None) or error}')


def read_power(path):
    lines = read_text(path).split('\n')
    if lines[-1] == '':
        lines.pop()
    if not lines or lines[0].split('\t') != COLUMNS:
        fail(f'{path}: the header is not "{" ".join(COLUMNS)}"')
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split('\t')
        if len(fields) != len(COLUMNS):
            fail(f'{path} line {number}: {len(fields)} columns, {len(COLUMNS)} expected')
        try:
            values = [float(field) for field in fields[2:]]
        except ValueError:
            fail(f'{path} line {number}: a power of {fields[0]} is not a number: {" ".join(fields[2:])}')
        if not all(map(math.isfinite, values)):
            fail(f'{path} line {number}: a power of {fields[0]} is not finite')
        if fields[0] in rows:
            fail(f'{path} line {number}: {fields[0]} is listed twice')
        rows[fields[0]] = (fields[1], values)
    if not rows:
        fail(f'{path}: no instances')
    return rows


def net_name(text):
    text = text.strip(' \n{}')
    return text[1:] if text.startswith('\\') else text


def read_netlist(path):
    netlist = {'cells': {}, 'pins': {}, 'driver': {}, 'alias': {}, 'ports': set(), 'nets': set()}
    instance = re.compile(r'\s*(\S+)\s+(\\\S+|[\w$]+)\s*\((.*)\)\s*$', re.S)
    connection = re.compile(r'\.(\w+)\s*\(([^()]*)\)')
    for statement in read_text(path).split(';'):
        words = statement.split()
        if not words or words[0] in ('endmodule', 'module', 'wire', 'output', 'inout'):
            continue
        if words[0] == 'input':
            bus = re.match(r'\s*input\s+\[(\d+):(\d+)\]\s+(\S+)', statement)
            bits = range(min(int(bus[1]), int(bus[2])), max(int(bus[1]), int(bus[2])) + 1) if bus else []
            netlist['ports'].update([f'{net_name(bus[3])}[{bit}]' for bit in bits] or [net_name(words[-1])])
            continue
        if words[0] == 'assign':
            target, _, source_net = statement.strip()[len('assign'):].partition('=')
            netlist['alias'][net_name(target)] = net_name(source_net)
            continue
        match = instance.match(statement)
        if not match or connection.sub('', match[3]).strip(' \n,'):
            fail(f'{path}: cannot parse "{" ".join(words)[:80]}"')
        name, pins = net_name(match[2]), {}
        if name in netlist['cells']:
            fail(f'{path}: instance {name} is declared twice')
        for pin, expression in connection.findall(match[3]):
            nets = [net_name(part) for part in expression.split(',') if net_name(part)]
            pins[pin] = nets[0] if len(nets) == 1 else nets or None
            netlist['nets'].update(nets)
            if pin in OUTPUTS:
                netlist['driver'].update((net, (name, pin)) for net in nets)
        netlist['cells'][name], netlist['pins'][name] = match[1], pins
    return netlist


def read_activity(path):
    data = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    activity, loader = {}, False
    for number, line in enumerate(read_text(path).splitlines(), 1):
        line = line.strip()
        # the sign-off file ends with the loop that applies the table to the pins
        loader = loader or line.startswith('foreach {objects setter}')
        if not line or line.startswith('#') or (loader and not line.startswith('set "::so::activity(')):
            continue
        match = data.match(line)
        try:
            toggles, probability = float(match[2]), float(match[3])
        except (TypeError, ValueError):
            fail(f'{path} line {number}: cannot parse "{line[:80]}"')
        if not (toggles >= 0 and 0 <= probability <= 1):
            fail(f'{path} line {number}: toggle rate or probability out of range')
        activity[re.sub(r'\\(.)', r'\1', match[1])] = (toggles, probability)
    if not activity:
        fail(f'{path}: no activity lines')
    return activity


def clock_pin(pins):
    return next((pin for pin in ('CLK', 'GATE', 'GATE_N') if pin in pins), None)


def trace_clock_tree(netlist, flops):
    """Buffers and inverters between the clock pins and their roots, through the clock muxes."""
    tree, roots, seen = set(), set(), set()
    starts = [netlist['pins'][name].get(clock_pin(netlist['pins'][name])) for name in flops]
    for name, cell in netlist['cells'].items():
        if GATE.match(cell) and not SPARE.match(name):
            starts.append(netlist['pins'][name].get('CLK'))
        elif SRAM.match(cell):
            starts += [net for pin, net in netlist['pins'][name].items() if pin.endswith('CLK')]
    while starts:
        net = starts.pop()
        if not isinstance(net, str) or net in seen:
            continue
        seen.add(net)
        net = netlist['alias'].get(net, net)
        found = netlist['driver'].get(net)
        if not found:
            roots.add(net)
            continue
        cell, pins = netlist['cells'][found[0]], netlist['pins'][found[0]]
        if CLOCK_PATH.match(cell):
            tree.add(found[0])
            starts.append(pins.get('A'))
        elif MUX.match(cell):
            starts += [pins.get('A0'), pins.get('A1')]
    return tree, roots


def classify(name, cell, tree):
    if PHYSICAL.match(cell):
        return 'fill, decap, tap and antenna'
    if SPARE.match(name):
        return 'spares'
    if FLOP.match(cell):
        return 'flip-flops'
    if GATE.match(cell):
        return 'clock gates'
    if HOLD.match(cell):
        return 'hold delay cells'
    if CLOCK_PATH.match(cell):
        if name in tree or CLOCK_NAME.match(name):
            return 'clock tree buffers and inverters'
        return 'synthesis buffers and inverters' if SYNTHESIS_NAME.match(name) else 'repair buffers and inverters'
    if SRAM.match(cell):
        return 'SRAMs'
    return 'tie cells' if TIE.match(cell) else 'logic'


def probability(netlist, activity, net, pin=None):
    """Static probability of a net, by a pin on it (instance.PIN) or by its name."""
    if activity is None:
        return None
    for key in (pin, net, netlist['alias'].get(net)):
        if key in activity:
            return activity[key][1]
    fail(f'the activity has no entry for {pin or "net"} (net {net})')


def logic_source(netlist, net):
    """Net behind buffers and inverters, its driver, and whether it arrives inverted."""
    inverted = False
    for _ in range(1000):
        net = netlist['alias'].get(net, net) if isinstance(net, str) else None
        found = netlist['driver'].get(net)
        if not found or not CLOCK_PATH.match(netlist['cells'][found[0]]):
            return net, found, inverted
        inverted ^= netlist['cells'][found[0]].startswith('sg13g2_inv')
        net = netlist['pins'][found[0]].get('A')
    fail(f'buffer loop at {net}')


# hold paths: a net of the D cone is a pair of bit masks (ones, zeros) over the
# assignments of the cone's inputs, and the reversed pair is its inverse
def conjunction(values):
    ones, zeros = -1, 0
    for one, zero in values:
        ones, zeros = ones & one, zeros | zero
    return ones, zeros


def cell_value(cell, at):
    family = FAMILY.match(cell)
    if family:
        text, inverted = (' ' if family[2] == 'and' else '|').join(at), family[1] == 'n'
    else:
        text, inverted = SUM_OF_PRODUCTS[cell]
    products = [conjunction([at[pin[1:]][::-1] if pin[0] == '!' else at[pin] for pin in term.split()])
                for term in text.split('|')]
    # the conjunction of the inverted products is the inverted sum
    value = conjunction([product[::-1] for product in products])
    return value if inverted else value[::-1]


def base_cell(netlist, found):
    return re.sub(r'^sg13g2_|_\d+$', '', netlist['cells'][found[0]]) if found else ''


def hold_literals(netlist, name, depth):
    """Select values that make D repeat Q, alone and in pairs, on the D cone to a depth."""
    pins = netlist['pins']
    q, (d, _, d_inverted) = logic_source(netlist, pins[name].get('Q'))[0], logic_source(netlist, pins[name].get('D'))
    gates, leaves, queue = {}, [], deque([(d, 0)])
    while queue:
        net, level = queue.popleft()
        if net in gates or net in leaves:
            continue
        found = netlist['driver'].get(net)
        cell = base_cell(netlist, found)
        if net == q or level == depth or not (cell in SUM_OF_PRODUCTS or FAMILY.match(cell)):
            leaves.append(net)
            continue
        gates[net] = cell, {pin: logic_source(netlist, other) for pin, other in pins[found[0]].items()
                            if pin not in OUTPUTS}
        queue.extend((other, level + 1) for other, _, _ in gates[net][1].values())
    if q is None or q not in leaves:
        return [], []

    inputs = [q] + [net for net in leaves if net != q][:HOLD_INPUTS - 1]
    size = 1 << len(inputs)
    full = (1 << size) - 1
    values = dict.fromkeys(leaves, (0, 0))
    for index, net in enumerate(inputs):
        # an input is 1 in the upper half of every period of 2 * block assignments
        block = 1 << index
        ones = full // ((1 << 2 * block) - 1) * (((1 << block) - 1) << block)
        values[net] = ones, full ^ ones
    carriers = {q}

    def evaluate(net):
        if net not in values:
            cell, connections = gates[net]
            at = {pin: evaluate(other)[::-1] if inverted != pin.endswith('_N') else evaluate(other)
                  for pin, (other, _, inverted) in connections.items()}
            if carriers.intersection(other for other, _, _ in connections.values()):
                carriers.add(net)
            values[net] = cell_value(cell, at)
        return values[net]

    ones, zeros = evaluate(d)[::-1] if d_inverted else evaluate(d)
    repeats = ones & values[q][0] | zeros & values[q][1]
    literals = []
    for net in sorted({other for gate in carriers - {q} for other, _, _ in gates[gate][1].values()} - carriers):
        one, zero = values[net]
        # a select must be known in every assignment and must not follow Q
        if one | zero == full and (one ^ one >> 1) & values[q][1] == 0:
            literals += [((net, 1), one), ((net, 0), zero)]
    singles = [[literal] for literal, hold in literals if hold and hold != full and not hold & ~repeats]
    if singles:
        return singles, []
    return [], [[first, second] for index, (first, hold) in enumerate(literals)
                for second, other in literals[index + 1:]
                if first[0] != second[0] and hold & other and not hold & other & ~repeats]


def hold_duty(netlist, activity, name):
    """Load probability of the hold path on D and its kind of selects, or None and why not."""
    pairs = []
    for depth in range(1, HOLD_DEPTH + 1):
        singles, found = hold_literals(netlist, name, depth)
        if singles:
            break
        pairs = pairs or found
    kind = 'one select' if singles else 'two selects' if pairs else 'no hold path'
    if activity is None or kind == 'no hold path':
        return None, kind
    loads = []
    for condition in singles or pairs:
        chances = [probability(netlist, activity, net, '.'.join(netlist['driver'].get(net, ())) or None)
                   for net, _ in condition]
        chances = [chance if value else 1 - chance for chance, (_, value) in zip(chances, condition)]
        low, high = max(0.0, sum(chances) - len(chances) + 1), min(chances)
        # a select and an inverted copy made by other logic look like two
        # signals here, so they are taken as one when their probabilities agree
        if high - low > DUTY_TOLERANCE and max(chances) - high <= DUTY_TOLERANCE:
            low = high = sum(chances) / len(chances)
            kind = 'matched by probability'
        if high - low > DUTY_TOLERANCE:
            return None, 'two selects of unknown joint probability'
        loads.append(1 - (low + high) / 2)
    if max(loads) - min(loads) > DUTY_TOLERANCE:
        return None, 'selects that disagree'
    return min(loads), kind


def find_enable(netlist, name, activity):
    """Kind (gated, hold, none or not found), duty, register gate, and form or reason."""
    pins = netlist['pins'][name]
    _, found, _ = logic_source(netlist, pins.get(clock_pin(pins)))
    if found and found[1] == 'GCLK' and not ROOT_GATE.match(found[0]):
        duty = probability(netlist, activity, netlist['pins'][found[0]].get('GATE'), f'{found[0]}.GATE')
        return 'gated', duty, found[0], ('clock gate', 'one select')
    duty, detail = hold_duty(netlist, activity, name)
    _, found, inverted = logic_source(netlist, pins.get('D'))
    form = (base_cell(netlist, found) or 'port') + (' + inv' if inverted else ''), detail
    if duty is not None or activity is None and detail != 'no hold path':
        return 'hold', duty, None, form
    if NO_ENABLE.search(name):
        return 'none', 1.0, None, None
    return 'not found', None, None, form


def register_groups(beams):
    window = r'u_bit_window\.window\[(\d+)\]'
    groups = []
    for beam in beams:
        prefix = rf'gen_beam\[{beam}\]\.u_beam\.'
        groups += [(f'beam {beam} window slot 0', prefix + window, (0, 63), 64),
                   (f'beam {beam} window slot 1', prefix + window, (64, 127), 64),
                   (f'beam {beam} fetch_word, strip_addr',
                    prefix + r'u_bit_window\.(fetch_word|strip_addr)\[\d+\]', None, 17),
                   (f'beam {beam} row, fy', prefix + r'u_mesh_interp\.(row|fy)\[\d+\]', None, 15)]
        groups += [(f'beam {beam} {term}', prefix + rf'u_mesh_interp\.{term}\[\d+\]', None, bits)
                   for term, bits in MESH_TERMS]
    groups += [('mesh capture (u_mesh_store dout)', r'u_mesh_store\.gen_sram\[\d+\]\.u_sram\.dout\[\d+\]', None, 128),
               ('register file (u_reg_file)', r'u_reg_file\..*', None, None),
               ('SRAM read registers (b_dout, a_dout)', r'(gen_beam\[\d+\]\.u_strip_(even|odd)\.b_dout'
                r'|u_residue_store\.gen_sram\[\d+\]\.u_sram\.[ab]_dout)\[\d+\]', None, 64 * len(beams) + 256)]
    return [(label, re.compile(pattern + '$'), bits, width) for label, pattern, bits, width in groups]


def group_of(register, groups):
    hits = [label for label, pattern, bits, _ in groups if (match := pattern.match(register))
            and (bits is None or bits[0] <= int(match[1]) <= bits[1])]
    if len(hits) > 1:
        fail(f'flop {register} matches the groups {" and ".join(hits)}')
    return hits[0] if hits else 'other flops'


def check_pairing(args, power, netlist, activity):
    cells = netlist['cells']
    missing = [name for name, (cell, _) in power.items() if name not in cells and not PHYSICAL.match(cell)]
    if missing:
        fail(f'{len(missing)} instances of {args.instances} are not in {args.netlist} (first {missing[0]})')
    unpowered = [name for name in cells if name not in power]
    if unpowered:
        fail(f'{len(unpowered)} instances of {args.netlist} have no power row (first {unpowered[0]})')
    changed = [name for name, (cell, _) in power.items() if name in cells and cells[name] != cell]
    if changed:
        fail(f'{changed[0]} is {power[changed[0]][0]} in the power table and {cells[changed[0]]} in the netlist')
    nets = netlist['nets'] | netlist['ports'] | set(netlist['alias'])
    for key in activity or {}:
        # unconnected pins (Q_N) have entries too, so only the instance is checked
        if key not in nets and key.rpartition('.')[0] not in cells:
            fail(f'{args.activity}: {key} is neither a pin nor a net of {args.netlist}')


def build_tables(args):
    power = read_power(args.instances)
    netlist = read_netlist(args.netlist)
    activity = read_activity(args.activity) if args.activity else None
    check_pairing(args, power, netlist, activity)
    cells = netlist['cells']

    flops = sorted(name for name, cell in cells.items() if FLOP.match(cell) and not SPARE.match(name))
    tree, roots = trace_clock_tree(netlist, flops)
    classes = defaultdict(lambda: [0, 0.0, 0.0])
    for name, (cell, (internal, _, _, total)) in power.items():
        row = classes[classify(name, cell, tree)]
        row[0], row[1], row[2] = row[0] + 1, row[1] + total, row[2] + internal

    beams = sorted({int(match[1]) for name in flops if (match := re.match(r'gen_beam\[(\d+)\]\.', name))})
    groups = register_groups(beams)
    members = defaultdict(list)
    for name in flops:
        members[group_of(name.partition('$_')[0], groups)].append(name)
    empty = [label for label, *_ in groups if not members[label]]
    if empty:
        fail(f'the register group "{empty[0]}" matches no flop of {args.netlist}')

    enables = {name: find_enable(netlist, name, activity) for name in flops}
    gate_flops = Counter(enable[2] for enable in enables.values() if enable[2])
    group_rows = []
    for label, *_, width in groups + [('other flops', None, None, None)]:
        names = members[label]
        duties = [enables[name][1] for name in names if enables[name][1] is not None]
        shares = Counter(enables[name][2] for name in names if enables[name][2])
        group_rows.append({
            'group': label, 'flops': len(names), 'rtl_bits': width,
            'power': sum(power[name][1][3] for name in names),
            'duty': (sum(duties) / len(duties), min(duties), max(duties)) if duties else None,
            'kinds': Counter(enables[name][0] for name in names), 'gates': len(shares),
            # a gate that clocks flops of several groups is shared out by flop count
            'gate_power': sum(power[gate][1][3] * count / gate_flops[gate] for gate, count in shares.items())})

    forms = Counter(enable[3] for enable in enables.values() if enable[3])
    reasons = Counter(enable[3][1] for enable in enables.values() if enable[0] == 'not found')
    root_gates = [name for name, cell in cells.items() if GATE.match(cell) and ROOT_GATE.match(name)]
    return {'power': power, 'classes': classes, 'groups': group_rows, 'forms': forms, 'reasons': reasons,
            'roots': roots, 'root_gates': root_gates, 'beams': beams, 'activity': activity, 'flops': len(flops),
            'gates': len(gate_flops)}


def mw(watts):
    return f'{watts * 1e3:.3f}'


def format_table(header, rows, align):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    lines = ['  '.join(str(value).ljust(width) if side == 'l' else str(value).rjust(width)
                       for value, width, side in zip(row, widths, align)).rstrip() for row in [header] + rows]
    lines.insert(1, '  '.join('-' * width for width in widths))
    return lines


def class_table(tables):
    power = tables['power']
    total = sum(values[3] for _, values in power.values())
    rows = [[label, count, mw(watts), mw(internal), f'{100 * watts / total:.1f}']
            for label in CLASSES for count, watts, internal in [tables['classes'].get(label, (0, 0.0, 0.0))]]
    count, watts, internal = (sum(row[index] for row in tables['classes'].values()) for index in range(3))
    if count != len(power) or abs(watts - total) > 1e-9 * abs(total):
        fail('the classes do not add up to the power table')
    return rows + [['total', count, mw(watts), mw(internal), '100.0']], total


def group_table(tables):
    rows = []
    for row in tables['groups']:
        kinds = row['kinds']
        duty = (['n/a (no activity)', '-', '-'] if tables['activity'] is None else ['n/a (not found)', '-', '-']
                if row['duty'] is None else [f'{value:.3f}' for value in row['duty']])
        flag = '' if row['rtl_bits'] in (None, row['flops']) else ' *'
        rows.append([row['group'] + flag, row['flops'], '-' if row['rtl_bits'] is None else row['rtl_bits'],
                     mw(row['power']), f'{row["power"] / row["flops"] * 1e6:.2f}' if row['flops'] else '-',
                     kinds['hold'] + kinds['none'] + kinds['gated'], *duty, kinds['hold'], kinds['none'],
                     kinds['not found'], kinds['gated'], row['gates'], mw(row['gate_power'])])
    flops, watts = sum(row['flops'] for row in tables['groups']), sum(row['power'] for row in tables['groups'])
    counts = [sum(row[index] for row in rows) for index in (5, 9, 10, 11, 12)]
    gate_watts = sum(row['gate_power'] for row in tables['groups'])
    return rows + [['total', flops, '-', mw(watts), f'{watts / flops * 1e6:.2f}', counts[0], '-', '-', '-',
                    *counts[1:], tables['gates'], mw(gate_watts)]]


CLASS_HEADER = ['class', 'instances', 'power mW', 'internal mW', 'share %']
GROUP_HEADER = ['group', 'flops', 'rtl bits', 'flop mW', 'uW/flop', 'duty of', 'duty mean', 'min', 'max', 'hold path',
                'no enable', 'not found', 'gated flops', 'gates', 'gate mW']
FORM_KINDS = ['one select', 'two selects', 'matched by probability']


def report(args, tables, class_rows, total, group_rows):
    power, activity = tables['power'], tables['activity']
    lines = [f'power table of {args.instances}', f'netlist {args.netlist}',
             f'activity {args.activity or "none"}, clock period {args.clock_period_ns} ns', '',
             'Table 1. Power by class', '']
    lines += format_table(CLASS_HEADER, class_rows, 'lrrrr')
    hold = [values[3] for name, (cell, values) in power.items()
            if name.startswith('hold') and BUFFER.match(cell) and not HOLD.match(cell)]
    root_power = sum(power[name][1][3] for name in tables['root_gates'])
    lines += ['', f'sum of total_w in the power table: {mw(total)} mW in {len(power)} rows',
              f'hold buffers (hold*, sg13g2_buf) among the repair buffers: {len(hold)}, {mw(sum(hold))} mW',
              f'block gates of the RTL, not counted as register gates: {len(tables["root_gates"])}, '
              f'{mw(root_power)} mW']
    for root in sorted(tables['roots']):
        rate = activity[root][0] * args.clock_period_ns * 1e-9 if activity and root in activity else None
        per_period = 'no activity' if rate is None else f'{rate:.3f} transitions per period'
        lines.append(f'clock root {root}: {per_period}')

    lines += ['', f'Table 2. Flops by register group ({tables["flops"]} flops, beams '
                  f'{", ".join(map(str, tables["beams"]))}, spare flops excluded)', '']
    lines += format_table(GROUP_HEADER, group_rows, 'l' + 'r' * (len(GROUP_HEADER) - 1))
    lines += ['', 'Duty is the fraction of clock edges at which a flop takes new data, over the "duty of" flops: the',
              'GATE probability of a register gate, 1 less the probability of the selects that make D repeat Q',
              'on a hold path, or 1 where synthesis mapped the flop without enable. A hold path is proven on',
              f'the D cone to {HOLD_DEPTH} gates deep. Two selects count where their joint probability is bounded',
              f'within {DUTY_TOLERANCE}, or where their probabilities agree within it and they are taken as one',
              'select and its copy (matched by probability). Gate power of a shared gate is split by flop count.']
    flagged = sum(row[0].endswith(' *') for row in group_rows)
    if flagged:
        lines.append(f'* {flagged} groups hold another number of flops than the register has bits in the RTL')
    by_gate = defaultdict(lambda: [0] * (len(FORM_KINDS) + 1))
    for (gate, detail), count in tables['forms'].items():
        by_gate[gate][FORM_KINDS.index(detail) if detail in FORM_KINDS else -1] += count
    form_rows = [[gate, *counts] for gate, counts in sorted(by_gate.items(), key=lambda item: -sum(item[1]))]
    lines += ['', 'Enables by the gate in front of D and the selects that hold it', '']
    lines += format_table(['gate in front of D', *FORM_KINDS, 'not found'], form_rows, 'lrrrr')
    lines.append(f'enables not found: {sum(tables["reasons"].values())} flops, '
                 + ', '.join(f'{count} with {reason}' for reason, count in tables['reasons'].most_common()))
    return '\n'.join(lines) + '\n'


def write_tsv(path, class_rows, group_rows):
    names = ['class', 'instances', 'power_mw', 'internal_mw', 'share_percent']
    columns = ['group', 'flops', 'rtl_bits', 'flop_mw', 'uw_per_flop', 'duty_flops', 'duty_mean', 'duty_min',
               'duty_max', 'hold_paths', 'no_enable', 'not_found', 'gated_flops', 'gates', 'gate_mw']
    blocks = [[names] + class_rows, [columns] + [[row[0].removesuffix(' *')] + row[1:] for row in group_rows]]
    with open(path, 'w', encoding='utf-8') as handle:
        handle.write('\n\n'.join('\n'.join('\t'.join(map(str, row)) for row in block) for block in blocks) + '\n')


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--instances', required=True, help='sign-off power per instance (TSV)')
    parser.add_argument('--netlist', required=True, help='flat gate-level Verilog of the same layout')
    parser.add_argument('--activity', help='sign-off activity (Tcl)')
    parser.add_argument('--clock-period-ns', type=float, default=6.666)
    parser.add_argument('--out', help='report file (default standard output)')
    parser.add_argument('--tsv', help='the tables as TSV')
    args = parser.parse_args()
    try:
        if not args.clock_period_ns > 0:
            fail(f'the clock period must be positive, not {args.clock_period_ns}')
        tables = build_tables(args)
        class_rows, total = class_table(tables)
        group_rows = group_table(tables)
        text = report(args, tables, class_rows, total, group_rows)
        if args.out:
            with open(args.out, 'w', encoding='utf-8') as handle:
                handle.write(text)
        else:
            sys.stdout.write(text)
        if args.tsv:
            write_tsv(args.tsv, class_rows, group_rows)
    except InputError as error:
        sys.exit(f'power_table: {error}')
    except OSError as error:
        sys.exit(f'power_table: cannot write {error.filename}: {error.strerror}')


if __name__ == '__main__':
    main()
