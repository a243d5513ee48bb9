#!/usr/bin/env python3
"""Spare groups in every 150 um square of logic, with every input of an unused spare tied."""
import argparse
import re
import sys

from layout_files import LayoutError, cell_box, core_box, read_def, read_lef, set_site

SQUARE_UM = 150.0
LEAST_LOGIC = 0.10

# The flow names each spare cell spare_GROUP_KIND_INDEX, so the group is the
# name less its last two fields.
SPARE = re.compile(r'(spare_.+)_[a-z]+_\d+$')
TIE = re.compile(r'sg13g2_tie(lo|hi)$')
GROUP = {
    'inverter': re.compile(r'sg13g2_inv_\d+$'),
    'nand': re.compile(r'sg13g2_nand\d_\d+$'),
    'nor': re.compile(r'sg13g2_nor\d_\d+$'),
    'flop': re.compile(r'sg13g2_s?dfr\w*_\d+$'),
    'clock gate': re.compile(r'sg13g2_slgcp_1$'),
    'tie': TIE,
}
NOT_LOGIC = ('CORE SPACER', 'CORE WELLTAP', 'CORE ANTENNACELL')


def clip(box, square):
    width = min(box[2], square[2]) - max(box[0], square[0])
    height = min(box[3], square[3]) - max(box[1], square[1])
    return width * height if width > 0 and height > 0 else 0


def squares_of(box, core, size):
    first_x, last_x = (box[0] - core[0]) // size, (box[2] - 1 - core[0]) // size
    first_y, last_y = (box[1] - core[1]) // size, (box[3] - 1 - core[1]) // size
    for column in range(first_x, last_x + 1):
        for row in range(first_y, last_y + 1):
            yield column, row


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('def_file')
    parser.add_argument('lef', nargs='+')
    args = parser.parse_args()

    masters = read_lef(args.lef)
    design = read_def(args.def_file, ('COMPONENTS', 'NETS', 'SPECIALNETS'))
    set_site(design, args.lef)
    dbu = design['dbu']
    core = core_box(design)
    size = round(SQUARE_UM * dbu)
    columns = -(-(core[2] - core[0]) // size)
    rows_up = -(-(core[3] - core[1]) // size)

    def square_box(column, row):
        return (core[0] + column * size, core[1] + row * size,
                min(core[2], core[0] + (column + 1) * size), min(core[3], core[1] + (row + 1) * size))

    # free area: row area inside each square
    free = {}
    for row in design['rows']:
        box = (row['x'], row['y'], row['x'] + row['columns'] * row['step_x'], row['y'] + row['lines'] * design['site_height'])
        for key in squares_of(box, core, size):
            free[key] = free.get(key, 0) + clip(box, square_box(*key))

    # logic area and spare groups
    logic = {}
    groups = {}
    boxes = {}
    for name, component in design['components'].items():
        master = masters.get(component['master'])
        if master is None:
            raise LayoutError(f'{name}: no LEF for {component["master"]}')
        if component['place'] is None:
            raise LayoutError(f'{name} is not placed')
        box = cell_box(component, masters, dbu)
        if name.startswith('spare_'):
            found = SPARE.match(name)
            if not found:
                raise LayoutError(f'{name}: a spare name without group, kind and index')
            groups.setdefault(found.group(1), []).append(name)
            boxes[name] = box
            continue
        if master['class'] == 'BLOCK' or master['class'] in NOT_LOGIC:
            continue
        for key in squares_of(box, core, size):
            logic[key] = logic.get(key, 0) + clip(box, square_box(*key))
    if not groups:
        raise LayoutError('no spare cell (instance names spare_*)')

    # complete groups and the square that holds each
    incomplete = []
    holder = {}
    for group, names in sorted(groups.items()):
        cells = [design['components'][name]['master'] for name in names]
        missing = [function for function, pattern in GROUP.items() if not any(pattern.match(cell) for cell in cells)]
        keys = {key for name in names for key in squares_of(boxes[name], core, size)}
        if missing:
            incomplete.append(f'{group} lacks {", ".join(missing)}')
        elif len(keys) == 1:
            holder.setdefault(keys.pop(), []).append(group)
        else:
            incomplete.append(f'{group} spans {len(keys)} squares')

    # inputs tied
    special = set(design['specialnets'])
    special.update(name for name, net in design['nets'].items() if net['use'] in ('POWER', 'GROUND'))
    spare_names = set(boxes)
    pin_net = {}
    drivers = {}
    for net_name, net in design['nets'].items():
        for inst, pin in net['terms']:
            if inst in spare_names:
                pin_net[(inst, pin)] = net_name
    for net_name, net in list(design['nets'].items()) + list(design['specialnets'].items()):
        for inst, pin in net['terms']:
            if inst in spare_names:
                pin_net.setdefault((inst, pin), net_name)
    tie_nets = set()
    for net_name in set(pin_net.values()) - special:
        outputs = []
        for inst, pin in design['nets'][net_name]['terms']:
            if inst == 'PIN':
                outputs.append((inst, pin))
                continue
            master = design['components'][inst]['master']
            if masters[master]['pins'].get(pin, {}).get('direction') in ('OUTPUT', 'INOUT'):
                outputs.append((inst, master))
        if len(outputs) == 1 and TIE.match(outputs[0][1]):
            tie_nets.add(net_name)
    # A spare whose output drives a net was taken by an ECO; its inputs
    # carry logic, and it is listed instead of checked for ties.
    used = {}
    for name in sorted(spare_names):
        master = design['components'][name]['master']
        if TIE.match(master):
            continue
        outputs = [pin for pin, view in masters[master]['pins'].items()
                   if view['direction'] == 'OUTPUT' and (name, pin) in pin_net]
        if outputs:
            used[name] = pin_net[(name, outputs[0])]
    loose = []
    for name in sorted(spare_names - set(used)):
        master = design['components'][name]['master']
        for pin, view in masters[master]['pins'].items():
            if view['direction'] != 'INPUT' or view['use'] in ('POWER', 'GROUND'):
                continue
            net = pin_net.get((name, pin))
            if net not in special and net not in tie_nets:
                loose.append(f'{name}/{pin} on {net or "no net"}')

    # squares of logic
    lacking = []
    logic_squares = 0
    print(f'{"square":<10}{"x um":>8}{"y um":>8}{"free um2":>10}{"logic":>8}  groups')
    for column in range(columns):
        for row in range(rows_up):
            key = (column, row)
            if not free.get(key):
                continue
            share = logic.get(key, 0) / free[key]
            held = holder.get(key, [])
            if share <= LEAST_LOGIC and not held:
                continue
            box = square_box(*key)
            print(f'{column:>3} {row:<6}{box[0] / dbu:>8.0f}{box[1] / dbu:>8.0f}{free[key] / dbu / dbu:>10.0f}'
                  f'{100 * share:>7.1f}%  {" ".join(held) or "-"}')
            if share > LEAST_LOGIC:
                logic_squares += 1
                if not held:
                    lacking.append(f'{column} {row} at ({box[0] / dbu:.0f}, {box[1] / dbu:.0f}) um, logic {100 * share:.1f}%')

    print(f'{len(groups)} spare groups, {logic_squares} squares of logic '
          f'(logic cells over {100 * LEAST_LOGIC:.0f}% of the free row area), {sum(1 for key in free if free[key])} with rows')
    for group, names in sorted(groups.items()):
        taken = [name for name in names if name in used]
        if not taken:
            continue
        left = {}
        for name in names:
            if name not in used and not TIE.match(design['components'][name]['master']):
                left[design['components'][name]['master']] = left.get(design['components'][name]['master'], 0) + 1
        print(f'{group}: used ' + ', '.join(f'{name} ({design["components"][name]["master"]}, {used[name]})'
                                          for name in taken))
        print(f'{group}: left ' + (', '.join(f'{count} {master}' for master, count in sorted(left.items())) or 'nothing'))
    if used:
        print(f'{len(used)} spare cells used in {sum(1 for names in groups.values() if set(names) & set(used))} groups')
    failures = [f'incomplete group {text}' for text in incomplete]
    failures += [f'input not tied: {text}' for text in loose]
    failures += [f'no complete group in square {text}' for text in lacking]
    for failure in failures[:40]:
        print(f'FAIL  {failure}')
    if len(failures) > 40:
        print(f'FAIL  and {len(failures) - 40} more')
    print(f'{len(failures)} failed' if failures else 'spare groups met')
    return 1 if failures else 0


if __name__ == '__main__':
    try:
        sys.exit(main())
    except KeyError as error:
        print(f'FAIL  {error} is named but not defined')
        sys.exit(1)
    except (LayoutError, OSError, ValueError) as error:
        print(f'FAIL  {error}')
        sys.exit(1)
