"""Put the routes of the ECO's nets into the edited DEF, whose other nets keep
their release 1.0 wiring."""
import argparse
import sys


def net_entries(path):
    """Lines before NETS, the NETS entries by name in order, and the lines after."""
    head, entries, tail = [], {}, []
    order = []
    part = head
    current = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if part is head:
                head.append(line)
                if words[:1] == ['NETS']:
                    part = entries
                continue
            if part is entries:
                if words[:2] == ['END', 'NETS']:
                    part = tail
                    tail.append(line)
                    continue
                if current is None:
                    if words[:1] != ['-']:
                        raise SystemExit(f'{path}: unexpected line in NETS: {line.rstrip()}')
                    current = words[1]
                    order.append(current)
                    entries[current] = []
                entries[current].append(line)
                if line.rstrip().endswith(';'):
                    current = None
                continue
            tail.append(line)
    if current is not None or part is not tail:
        raise SystemExit(f'{path}: NETS section not closed')
    return head, order, entries, tail


def connections(lines):
    text = ' '.join(lines)
    text = text.split('+')[0]
    return sorted(text.split()[2:])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('edited')
    parser.add_argument('routed')
    parser.add_argument('nets')
    parser.add_argument('output')
    arguments = parser.parse_args()

    names = []
    with open(arguments.nets) as handle:
        for line in handle:
            if line.strip() and not line.startswith('#'):
                names.append(line.split()[0])
    head, order, edited, tail = net_entries(arguments.edited)
    _, _, routed, _ = net_entries(arguments.routed)

    for name in names:
        if name not in edited or name not in routed:
            raise SystemExit(f'net {name} missing from {arguments.edited if name not in edited else arguments.routed}')
        if connections(edited[name]) != connections(routed[name]):
            raise SystemExit(f'net {name} has other pins in {arguments.routed}')
        pins = len(connections(routed[name])) // 4
        if pins > 1 and not any('ROUTED' in line for line in routed[name]):
            raise SystemExit(f'net {name} has no route in {arguments.routed}')
        edited[name] = routed[name]

    with open(arguments.output, 'w') as handle:
        handle.writelines(head)
        for name in order:
            handle.writelines(edited[name])
        handle.writelines(tail)
    print(f'{arguments.output}: {len(names)} nets routed by the ECO, {len(order) - len(names)} kept')


if __name__ == '__main__':
    sys.exit(main())
