"""Find the nets that the count-wrap patch taps in the release 1.0 layout.

Each tap is found by its function, not its name: the netlist is simulated
bit-parallel from random register states, and a net is taken when its
response equals the one that the RTL gives for that signal. The DEF gives
each net's routing layers and the registers' places.
"""
import argparse
import json
import random
import re
import sys

WIDTH = 4096
MASK = (1 << WIDTH) - 1
SEQUENTIAL = ('sg13g2_dfr', 'sg13g2_sdf', 'sg13g2_slgcp', 'sg13g2_dll', 'sg13g2_dlh', 'sg13g2_lgcp', 'RM_')
MAX_FANOUT = 8
LOW_LAYERS = {'Metal1', 'Metal2', 'Metal3'}
OUTPUT_PINS = {'Q', 'Q_N', 'GCLK', 'L_LO', 'L_HI', 'Y', 'X'}


def read_functions(path):
    text = open(path).read()
    functions = {}
    starts = [(match.start(), match.group(1)) for match in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text)]
    for index, (start, name) in enumerate(starts):
        end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
        body = text[start:end]
        pins = {}
        for pin in re.finditer(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\n\s{4}\}', body, re.S):
            function = re.search(r'function\s*:\s*"([^"]*)"', pin.group(2))
            if function:
                expression = function.group(1).replace('!', '~').replace('*', '&').replace('+', '|')
                pins[pin.group(1)] = compile(expression, name, 'eval')
        functions[name] = pins
    return functions


def plain(name):
    name = name.strip()
    if name.startswith('\\'):
        name = name[1:]
    return name.replace('\\', '')


def read_netlist(path):
    text = open(path).read()
    cells = []
    for match in re.finditer(r'\n\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);', text, re.S):
        master, name, body = match.groups()
        pins = {pin: plain(net) for pin, net in re.findall(r'\.(\w+)\(\s*([^()]*?)\s*\)', body) if net.strip()}
        cells.append((master, plain(name), pins))
    return cells


def read_def(path):
    places = {}
    layers = {}
    section = None
    net = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in ('COMPONENTS', 'NETS', 'SPECIALNETS', 'FILLS', 'PINS', 'VIAS') and len(words) > 1:
                section = words[0]
                continue
            if words[0] == 'END':
                section = None
                continue
            if section == 'COMPONENTS' and words[0] == '-':
                if 'PLACED' in words or 'FIXED' in words:
                    at = words.index('PLACED') if 'PLACED' in words else words.index('FIXED')
                    places[plain(words[1])] = (int(words[at + 2]), int(words[at + 3]))
            elif section == 'NETS':
                if words[0] == '-':
                    net = plain(words[1])
                    layers[net] = set()
                for index, word in enumerate(words):
                    if word in ('ROUTED', 'NEW', 'FIXED', 'COVER') and index + 1 < len(words):
                        layers[net].add(words[index + 1])
                    elif re.match(r'(?i)^via\d', word) or word.startswith('VIA_'):
                        layers[net].add(word)
    return places, layers


def simulate(cells, functions, preset, seed):
    generator = random.Random(seed)
    value = dict(preset)
    driver = {}
    for master, name, pins in cells:
        if master == 'sg13g2_tielo':
            value[pins['L_LO']] = 0
            continue
        if master == 'sg13g2_tiehi':
            value[pins['L_HI']] = MASK
            continue
        if master.startswith(SEQUENTIAL):
            for pin, net in pins.items():
                if pin in OUTPUT_PINS or pin.startswith(('A_DOUT', 'B_DOUT')):
                    value.setdefault(net, generator.getrandbits(WIDTH))
            continue
        for pin, code in functions.get(master, {}).items():
            if pin in pins:
                driver[pins[pin]] = (code, {key: net for key, net in pins.items() if key != pin})

    def evaluate(net):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in value:
                stack.pop()
                continue
            if top not in driver:
                value[top] = generator.getrandbits(WIDTH)
                stack.pop()
                continue
            code, inputs = driver[top]
            missing = [source for source in inputs.values() if source not in value]
            if missing:
                stack.extend(missing)
                continue
            value[top] = eval(code, {}, {pin: value[source] for pin, source in inputs.items()}) & MASK
            stack.pop()

    for net in list(driver):
        evaluate(net)
    return value, driver


def pick(generator, choices):
    return [generator.choice(choices) for _ in range(WIDTH)]


def bits(values, count):
    planes = []
    for bit in range(count):
        plane = 0
        for index, number in enumerate(values):
            if (number >> bit) & 1:
                plane |= 1 << index
        planes.append(plane)
    return planes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('netlist')
    parser.add_argument('def_file')
    parser.add_argument('liberty')
    parser.add_argument('--out', required=True)
    parser.add_argument('--tcl', required=True)
    arguments = parser.parse_args()

    functions = read_functions(arguments.liberty)
    cells = read_netlist(arguments.netlist)
    places, layers = read_def(arguments.def_file)
    by_name = {name: (master, pins) for master, name, pins in cells}

    def q(register):
        master, pins = by_name[register]
        return pins['Q']

    slave = 'u_reg_file.u_axi_lite_slave.'
    count = [q(f'u_reg_file.sweep_count[{bit}]$_DFFE_PP0P_') for bit in range(16)]
    read_address = [q(f'{slave}read_address[{bit}]$_DFFE_PP0P_') for bit in range(10)]
    write_address = [q(f'{slave}write_address[{bit}]$_DFFE_PP0P_') for bit in range(10)]

    # register states biased to the decodes and the wrap
    generator = random.Random(11)
    addresses = [0, 1, 2, 3, 4, 5, 8, 9, 12, 17, 33, 65, 257, 513, 1023]
    preset = {}
    for nets, values in ((read_address, pick(generator, addresses)), (write_address, pick(generator, addresses)),
                         (count, pick(generator, [0xffff, 0x7fff, 0xfffe, 0xbfff, 0x0000, 0x1234]))):
        for net, plane in zip(nets, bits(values, len(nets))):
            preset[net] = plane
    value, driver = simulate(cells, functions, preset, 5)

    def net_of(register):
        return value[q(register)]

    def equal(planes, number):
        result = MASK
        for bit, plane in enumerate(planes):
            result &= plane if (number >> bit) & 1 else ~plane & MASK
        return result

    read_planes = [value[net] for net in read_address]
    write_planes = [value[net] for net in write_address]
    count_planes = [value[net] for net in count]
    write_data = [net_of(f'{slave}write_data[{bit}]$_DFFE_PP0P_') for bit in range(16)]
    write_strobe0 = net_of(f'{slave}write_strobe[0]$_DFFE_PP0P_')
    write_valid = net_of(f'{slave}address_held$_DFFE_PP0P_') & net_of(f'{slave}data_held$_DFFE_PP0P_')
    mesh_request = net_of('u_reg_file.mesh_request$_DFFE_PP0P_')
    mesh_ack = net_of('u_mesh_store.port_ack$_DFFE_PP0P_')
    run = net_of('u_reg_file.run$_DFFE_PP0P_')
    sweep_done = net_of('u_sweep_seq.done_first$_DFF_PP0_') | net_of('u_sweep_seq.done_second$_DFF_PP0_')
    execute_write = write_valid & ~mesh_request & ~mesh_ack & MASK
    run_rise = execute_write & equal(write_planes, 0) & write_strobe0 & write_data[0] & ~run & MASK
    lower_ones = sweep_done
    for plane in count_planes[:15]:
        lower_ones &= plane
    next_high = count_planes[15] ^ lower_ones

    # signals of the patch, as the RTL defines them, and the polarity tapped
    targets = {
        'execute_write': execute_write,
        'write_address_low_01': write_planes[0] & ~write_planes[1] & MASK,
        'write_address_23_zero': ~(write_planes[2] | write_planes[3]) & MASK,
        'write_address_47_zero': ~(write_planes[4] | write_planes[5] | write_planes[6] | write_planes[7]) & MASK,
        'count_15': count_planes[15],
        'count_15_next_inverted': ~next_high & MASK,
        'run_rise': run_rise,
        'read_address_1_and_89_zero': read_planes[0] & ~(read_planes[1] | read_planes[8] | read_planes[9]) & MASK,
        'read_address_27_zero': ~(read_planes[2] | read_planes[3] | read_planes[4] | read_planes[5] | read_planes[6]
                                  | read_planes[7]) & MASK,
    }

    # register data bit 9 ahead of the mesh read selection, from the case statement
    register_bit9 = equal(read_planes, 2) & count_planes[9]
    for address, register in ((3, 'u_reg_file.line_start[9]$_DFFE_PP0P_'), (4, 'u_reg_file.mesh_index[9]$_DFFE_PP0P_'),
                              (8, 'u_reg_file.bist_fail_held[9]$_DFFE_PP0P_'),
                              (9, 'u_reg_file.bist_cycles_held[9]$_DFFE_PP0P_')):
        register_bit9 |= equal(read_planes, address) & net_of(register)
    register_bit9 |= equal(read_planes, 12)
    targets['register_data_9'] = register_bit9

    driver_inputs = {}
    for master, name, pins in cells:
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                driver_inputs[net] = sum(1 for other in pins if other not in OUTPUT_PINS)
    loads = {}
    for master, name, pins in cells:
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                loads.setdefault(net, []).append([name, pin])

    # A net that gains or loses a pin is routed again, so only nets that lie
    # on Metal1 to Metal3 are tapped, which keeps Via3 and above as they are.
    def low(net):
        return all(layer in LOW_LAYERS or layer.startswith(('Via1', 'Via2')) for layer in layers.get(net, []))

    signatures = {}
    for net, plane in value.items():
        signatures.setdefault(plane, []).append(net)
    plan = {'taps': {}, 'checked_bits': WIDTH, 'candidates': {}}
    failed = False
    for role, plane in targets.items():
        if plane in (0, MASK):
            print(f'{role}: constant under the stimulus, so it cannot be told apart')
            failed = True
            continue
        candidates = [{'net': net, 'layers': sorted(layers.get(net, [])), 'loads': loads.get(net, [])}
                      for net in sorted(signatures.get(plane, []))]
        plan['candidates'][role] = candidates
        usable = [candidate for candidate in candidates
                  if low(candidate['net']) and len(candidate['loads']) < MAX_FANOUT]
        # a driver with fewer inputs in series (an inverter ahead of a nor4) holds the slew on a longer wire
        usable.sort(key=lambda candidate: (driver_inputs.get(candidate['net'], 0), len(candidate['loads'])))
        print(f'{role:26s} ' + ', '.join(f"{c['net']} ({len(c['loads'])} loads, "
                                         f"{'/'.join(l for l in c['layers'] if l.startswith('Metal'))})" for c in candidates))
        if not usable:
            print(f'{role}: no net with this function lies on Metal1 to Metal3 alone')
            failed = True
            continue
        plan['taps'][role] = usable[0]['net']
    if 'register_data_9' in plan['taps'] and len(loads.get(plan['taps']['register_data_9'], [])) != 1:
        print('register_data_9: expected one load, the read-data hold gate')
        failed = True
    if 'register_data_9' in plan['taps']:
        plan['register_data_9_load'] = loads[plan['taps']['register_data_9']][0]

    # inverted outputs of registers, unused so far
    for role, register in (('write_address_8_inverted', f'{slave}write_address[8]$_DFFE_PP0P_'),
                           ('write_address_9_inverted', f'{slave}write_address[9]$_DFFE_PP0P_'),
                           ('write_data_9_inverted', f'{slave}write_data[9]$_DFFE_PP0P_')):
        if 'Q_N' in by_name[register][1]:
            print(f'{role}: {register} Q_N is already in use')
            failed = True
        plan['taps'][role] = [register, 'Q_N']

    # The new flop goes into the scan chain ahead of a sweep count register
    # whose scan input comes from another one, and takes that register's
    # clock leaf, reset and scan enable.
    registers = [f'u_reg_file.sweep_count[{bit}]$_DFFE_PP0P_' for bit in range(16)]
    register_outputs = {by_name[name][1]['Q']: name for name in registers}
    link = None
    for name in sorted(registers, key=lambda name: -int(re.search(r'\[(\d+)\]', name).group(1))):
        pins = by_name[name][1]
        if pins['SCD'] in register_outputs and all(low(pins[pin]) for pin in ('SCD', 'SCE', 'CLK', 'RESET_B')):
            link = name
            break
    if link is None:
        print('no sweep count register has a scan link, clock, reset and scan enable on Metal1 to Metal3')
        failed = True
    else:
        pins = by_name[link][1]
        plan['scan_next'] = [link, 'SCD']
        plan['taps'].update({'scan_previous': pins['SCD'], 'clock': pins['CLK'], 'reset': pins['RESET_B']})

        # the scan enable leaf of these registers with the most room under the fanout limit
        enables = sorted({by_name[name][1]['SCE'] for name in registers if low(by_name[name][1]['SCE'])},
                         key=lambda net: (len(loads.get(net, [])), net))
        if not enables or len(loads.get(enables[0], [])) >= MAX_FANOUT:
            print('no scan enable leaf of the sweep count registers has room for one more load')
            failed = True
        else:
            plan['taps']['scan_enable'] = enables[0]
        print(f'scan link: {register_outputs[pins["SCD"]]} -> new flop -> {link}')
    places_um = [places[name] for name in registers]
    plan['centre'] = [sum(x for x, y in places_um) // 16, sum(y for x, y in places_um) // 16]

    with open(arguments.out, 'w') as handle:
        json.dump(plan, handle, indent=1, sort_keys=True)
    with open(arguments.tcl, 'w') as handle:
        handle.write(f'# written by eco/count_wrap/find_nets.py from {arguments.netlist}\n')
        for role, tap in sorted(plan['taps'].items()):
            handle.write(f'set eco_tap({role}) {{{" ".join(tap) if isinstance(tap, list) else tap}}}\n')
        if 'register_data_9_load' in plan:
            handle.write(f'set eco_read_load {{{" ".join(plan["register_data_9_load"])}}}\n')
        if link:
            handle.write(f'set eco_scan_next {{{" ".join(plan["scan_next"])}}}\n')
        handle.write(f'set eco_centre {{{plan["centre"][0]} {plan["centre"][1]}}}\n')
    if failed:
        sys.exit(1)


if __name__ == '__main__':
    main()
