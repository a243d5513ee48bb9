"""Patch by difference: the cells of the kept trim modules of the patched
synthesis, with every port tied to what it means in release 2.1's database.

Input ports driven by a register or a port in the patched netlist are tied
to that register's or port's net, found again by name in release 2.1's
database. Small cones of gates between such sources and a kept port are
copied. Ports listed as replacing a register's D input take the net at that
D pin, and the matching output drives the pin. Clocks, resets and test
enables of the kept modules are left to the layout step, which designs them.
"""
import argparse
import re
import sys

SEQUENTIAL = re.compile(r'^sg13g2_(dfrbp|sdfrbp|dlh|dll|slgcp|lgcp)')
BUFFER = re.compile(r'^sg13g2_buf_\d+$')
INVERTER = re.compile(r'^sg13g2_inv_\d+$')
OUTPUT_PINS = {'Q', 'Q_N', 'Y', 'X', 'GCLK', 'L_HI', 'L_LO', 'Z'}
DESIGNED = {'clk', 'rst_n', 'test_mode'}
GLUE_LIMIT = 80


def plain(name):
    name = name.strip()
    if name.startswith('\\'):
        name = name[1:]
    return name.strip()


def split_bits(text):
    """Bits of a port connection, most significant first, as net names."""
    text = text.strip()
    if text.startswith('{'):
        items = re.findall(r'\\\S+|[^\s,{}]+', text[1:-1])
        return [plain(item) for item in items]
    return [plain(text)]


def read_modules(path):
    text = open(path).read()
    modules = {}
    for match in re.finditer(r'\nmodule\s+(\S+?)\s*\((.*?)\);(.*?)\nendmodule', text, re.S):
        name, _, body = match.groups()
        ports = {}
        for direction, width, names in re.findall(r'\n\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);', body):
            for port in names.split(','):
                port = plain(port)
                if width:
                    high, low = map(int, width[1:-1].split(':'))
                    ports[port] = (direction, high, low)
                else:
                    ports[port] = (direction, None, None)
        cells = []
        for master, inst, pins in re.findall(r'\n  (\S+)\s+(\\\S+|\S+)\s*\((.*?)\n  \);', body, re.S):
            connections = {}
            for pin, net in re.findall(r'\.(\\\S+ |\w+)\((.*?)\)(?=,?\s*\n)', pins + '\n', re.S):
                connections[plain(pin)] = net.strip()
            cells.append((master, plain(inst), connections))
        modules[name] = (ports, cells)
    return modules


def port_bits(ports, connections):
    """(port bit name, outer net) of one instance of a kept module."""
    pairs = []
    for pin, net in connections.items():
        if pin in ports and ports[pin][1] is not None:
            _, high, low = ports[pin]
            bits = split_bits(net)
            if len(bits) != high - low + 1:
                raise SystemExit(f'{pin}: {len(bits)} bits for [{high}:{low}]')
            for offset, bit in enumerate(bits):
                pairs.append((f'{pin}[{high - offset}]', bit))
        else:
            pairs.append((pin, plain(net)))
    return pairs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('netlist', help='patched synthesis with the kept modules')
    parser.add_argument('--keep', nargs='+', required=True, help='kept module names')
    parser.add_argument('--replace', nargs='+', default=[],
                        help='MODULE:IN:OUT:FLOP:OFFSET, FLOP with {bit} for the port bit plus OFFSET and {parent} for the instance above')
    parser.add_argument('--remap', nargs='+', default=[],
                        help='MODULE:OUT:FLOP:OFFSET:TARGET, the output bit takes over the loads of FLOP/Q that lead to registers TARGET')
    parser.add_argument('--old', required=True, help="release 2.1's synthesized netlist, for its register names")
    parser.add_argument('--tcl', required=True)
    args = parser.parse_args()

    old_registers = set()
    for master, name in re.findall(r'\n  (sg13g2_\w+)\s+(\\\S+|\S+)\s*\(', open(args.old).read()):
        if SEQUENTIAL.match(master):
            old_registers.add(plain(name))
    modules = read_modules(args.netlist)
    top_name = [name for name in modules if not any(name == k or name.startswith(k + '$') for k in args.keep)]
    if len(top_name) != 1:
        raise SystemExit(f'expected one top module, found {top_name}')
    _, top_cells = modules[top_name[0]]

    drivers = {}
    loads = {}
    for master, inst, connections in top_cells:
        for pin, net in connections.items():
            for bit in split_bits(net):
                if master in modules:
                    direction = modules[master][0].get(pin.split('[')[0], ('input',))[0]
                    is_output = direction == 'output'
                else:
                    is_output = pin in OUTPUT_PINS
                if is_output:
                    drivers[bit] = (master, inst, pin)
                else:
                    loads.setdefault(bit, []).append((master, inst, pin))

    replace = {}
    for item in args.replace:
        module, in_port, out_port, flop, offset = item.split(':')
        replace[module] = (in_port, out_port, flop, int(offset))

    remap_rules = {}
    for item in args.remap:
        module, out_port, flop, offset, target = item.split(':')
        remap_rules[module] = (out_port, flop, int(offset), target)
    remaps = []

    cells = []
    glue = {}
    reconnect = []
    specs = {}

    def source(net, depth=0):
        """Spec of an outer net that a kept input reads."""
        if net in ("1'b0", "1'h0"):
            return ['tie', '0']
        if net in ("1'b1", "1'h1"):
            return ['tie', '1']
        if net not in drivers:
            return ['port', net]
        master, inst, pin = drivers[net]
        if master in modules:
            return ['new', net]
        if SEQUENTIAL.match(master) and inst in old_registers:
            return ['q', inst] if pin == 'Q' else ['pin', inst, pin]
        if SEQUENTIAL.match(master):
            # a register that release 2.1 dropped as unread: it comes back
            # with the gates before its D input
            if inst not in glue:
                group = inst.rsplit('.', 1)[0]
                glue[inst] = (inst, master, [])
                pins = []
                for cell_pin, cell_net in top_pins[inst]:
                    if cell_pin == 'CLK':
                        pins.append([cell_pin, ['designed', 'clk', group]])
                    elif cell_pin == 'RESET_B':
                        pins.append([cell_pin, ['designed', 'rst_n', group]])
                    elif cell_pin in OUTPUT_PINS:
                        pins.append([cell_pin, ['new', plain(cell_net)]])
                    else:
                        pins.append([cell_pin, source(plain(cell_net), depth + 1)])
                glue[inst] = (inst, master, pins)
            return ['new', net]
        if BUFFER.match(master):
            return source(plain(dict(top_pins[inst])['A']), depth)
        if INVERTER.match(master):
            inner = plain(dict(top_pins[inst])['A'])
            if inner in drivers and INVERTER.match(drivers[inner][0]):
                return source(plain(dict(top_pins[drivers[inner][1]])['A']), depth)
        if depth > GLUE_LIMIT or len(glue) > GLUE_LIMIT:
            raise SystemExit(f'the cone before {net} is larger than {GLUE_LIMIT} gates')
        if inst not in glue:
            name = f'eco_glue.{inst}'
            pins = []
            for cell_pin, cell_net in top_pins[inst]:
                if cell_pin in OUTPUT_PINS:
                    pins.append([cell_pin, ['new', f'eco_glue.{plain(cell_net)}']])
                else:
                    pins.append([cell_pin, source(plain(cell_net), depth + 1)])
            glue[inst] = (name, master, pins)
        return ['new', f'eco_glue.{net}']

    top_pins = {inst: list(connections.items()) for master, inst, connections in top_cells
                if master not in modules}

    instances = [(master, inst, connections) for master, inst, connections in top_cells if master in modules]
    for master, inst, connections in instances:
        ports, body = modules[master]
        base = master.split('$')[0]
        local = {}
        rule = replace.get(base)
        for bit, outer in port_bits(ports, connections):
            port = bit.split('[')[0]
            direction = ports[port][0]
            if port in DESIGNED:
                local[bit] = ['designed', port, inst]
            elif rule and port == rule[0]:
                index = int(bit.split('[')[1][:-1]) + rule[3]
                local[bit] = ['d', rule[2].format(bit=index, parent=inst.rsplit('.', 1)[0])]
            elif rule and port == rule[1]:
                index = int(bit.split('[')[1][:-1]) + rule[3]
                flop = rule[2].format(bit=index, parent=inst.rsplit('.', 1)[0])
                net = f'{inst}.{bit}'
                local[bit] = ['new', net]
                reconnect.append([flop, 'D', net])
                # in the patched netlist the port reaches this flop's D pin
                # within a few gates (the register's enable mux, buffers)
                frontier = {outer}
                for _ in range(4):
                    if any(l[1] == flop and l[2] == 'D' for net in frontier for l in loads.get(net, [])):
                        break
                    frontier = {plain(dict(top_pins[l[1]]).get(o, ''))
                                for net in frontier for l in loads.get(net, [])
                                if l[1] in top_pins and not SEQUENTIAL.match(l[0])
                                for o in OUTPUT_PINS if o in dict(top_pins[l[1]])}
                else:
                    raise SystemExit(f'{inst}.{bit} does not reach {flop}/D in the patched netlist')
            elif base in remap_rules and port == remap_rules[base][0]:
                out_port, flop, offset, target = remap_rules[base]
                index = int(bit.split('[')[1][:-1]) + offset
                fields = dict(bit=index, parent=inst.rsplit('.', 1)[0], beam=inst.rsplit('.', 2)[0])
                net = f'{inst}.{bit}'
                local[bit] = ['new', net]
                remaps.append([flop.format(**fields), 'Q', net, target.format(**fields)])
            elif direction == 'output':
                local[bit] = ['new', outer]
            else:
                local[bit] = source(outer)
        for cell_master, cell_inst, cell_pins in body:
            pins = []
            for pin, net in cell_pins.items():
                net = plain(net)
                if net in local:
                    pins.append([pin, local[net]])
                elif net in ("1'b0", "1'h0"):
                    pins.append([pin, ['tie', '0']])
                elif net in ("1'b1", "1'h1"):
                    pins.append([pin, ['tie', '1']])
                else:
                    pins.append([pin, ['new', f'{inst}.{net}']])
            cells.append([f'{inst}.{cell_inst}', cell_master, pins])
    cells.extend([list(item) for item in glue.values()])

    def tcl(item):
        if isinstance(item, list):
            return '{' + ' '.join(tcl(part) for part in item) + '}'
        text = str(item)
        return '{' + text + '}' if re.search(r'[\s\[\]$\\{}";]', text) else text

    with open(args.tcl, 'w') as handle:
        handle.write('# generated by eco/beam_trim/plan_patch.py from the patched synthesis\n')
        handle.write('set eco_cells {\n')
        for cell in cells:
            handle.write('    ' + tcl(cell) + '\n')
        handle.write('}\n')
        handle.write('set eco_remap {\n')
        for item in remaps:
            handle.write('    ' + tcl(item) + '\n')
        handle.write('}\n')
        handle.write('set eco_reconnect {\n')
        for item in reconnect:
            handle.write('    ' + tcl(item) + '\n')
        handle.write('}\n')
    masters = {}
    for _, master, _ in cells:
        masters[master] = masters.get(master, 0) + 1
    print(f'cells: {len(cells)} ({len(glue)} copied from the cones before kept ports)')
    for master in sorted(masters):
        print(f'  {master}: {masters[master]}')
    print(f'register D inputs taken over: {len(reconnect)}')
    print(f'register outputs split by their loads: {len(remaps)}')


if __name__ == '__main__':
    main()
