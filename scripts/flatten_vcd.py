#!/usr/bin/env python3
"""Cut an RTL dump to one run's window, under the gate netlist's flat names."""
import argparse
import re
import sys

KEPT_TYPES = ('wire', 'reg', 'logic', 'bit')
UNITS = {'s': 1e9, 'ms': 1e6, 'us': 1e3, 'ns': 1.0, 'ps': 1e-3, 'fs': 1e-6}


def read_window(log, run):
    """The run's window in ns, from the FIGURE lines of a passing bench log."""
    figures = {}
    verdicts = []
    with open(log) as handle:
        for line in handle:
            found = re.match(r'FIGURE (\w+) (-?\d+)$', line.strip())
            if found:
                figures[found.group(1)] = int(found.group(2))
            if line.startswith('BENCH '):
                verdicts.append(line.strip())
    if not verdicts or verdicts[-1] != 'BENCH PASS' or any(verdict.startswith('BENCH FAIL') for verdict in verdicts):
        raise SystemExit(f'{log}: the run did not pass')
    try:
        window = figures[f'{run}_from_ns'], figures[f'{run}_to_ns']
    except KeyError:
        raise SystemExit(f'{log}: no FIGURE {run}_from_ns and {run}_to_ns')
    if window[1] <= window[0]:
        raise SystemExit(f'{log}: empty {run} window')
    return window


def dump_unit(header):
    found = re.search(r'\$timescale\s+(\d+)\s*(s|ms|us|ns|ps|fs)\s+\$end', ''.join(header))
    if not found:
        raise SystemExit('no $timescale that can be read')
    return int(found.group(1)) * UNITS[found.group(2)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--scope', required=True, help='dotted path of the design, such as spot_engine_tb.dut')
    parser.add_argument('--log', required=True, help='bench log with the FIGURE lines of the window')
    parser.add_argument('--run', required=True, help='name of the window, such as workload')
    parser.add_argument('vcd')
    parser.add_argument('output')
    args = parser.parse_args()
    scope = args.scope.split('.')
    window_ns = read_window(args.log, args.run)

    stack = []
    names = {}
    header = []
    with open(args.vcd) as source, open(args.output, 'w') as output:
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[0] == '$scope':
                stack.append(words[2])
            elif words[0] == '$upscope':
                if not stack:
                    raise SystemExit(f'{args.vcd}: $upscope without $scope')
                stack.pop()
            elif words[0] == '$var':
                inside = stack[:len(scope)] == scope
                if inside and words[1] in KEPT_TYPES and words[-1] == '$end':
                    path = stack[len(scope):] + [words[4]]
                    code = words[3]
                    rest = ' '.join(words[5:-1])
                    names.setdefault(code, []).append(('.'.join(path), words[2], rest))
            elif words[0] == '$enddefinitions':
                break
            elif words[0] == '$timescale':
                header.append(line)
                while '$end' not in line:
                    line = next(source)
                    header.append(line)
        else:
            raise SystemExit(f'{args.vcd}: no $enddefinitions')
        if not names:
            raise SystemExit(f'{args.vcd}: no signal under {args.scope}')
        if not header:
            raise SystemExit(f'{args.vcd}: no $timescale')

        output.writelines(header)
        for name in scope:
            output.write(f'$scope module {name} $end\n')
        # Synthesis names a net after its RTL signal with the instance path
        # joined by dots, and keeps the instances of kit cells, so each signal
        # is declared as such a net and as a pin of such an instance.
        for code, entries in names.items():
            for path, width, rest in entries:
                output.write(f'$var wire {width} {code} {path} {rest} $end\n'.replace('  $end', ' $end'))
                if '.' in path:
                    pin = '/'.join(path.rsplit('.', 1))
                    output.write(f'$var wire {width} {code} {pin} {rest} $end\n'.replace('  $end', ' $end'))
        output.write('$upscope $end\n' * len(scope))
        output.write('$enddefinitions $end\n')

        # Values are followed up to the window's start and written there in
        # full, so the cut dump holds the window alone.
        unit = dump_unit(header)
        begin, end = (round(value / unit) for value in window_ns)
        values = {}
        time = 0
        started = False
        for line in source:
            first = line[:1]
            if first == '#':
                time = int(line[1:])
                if time >= end:
                    break
                if time > begin and not started:
                    output.write(f'#{begin}\n')
                    output.writelines(values.values())
                    started = True
                if started:
                    output.write(line)
                continue
            if first in 'bBrR':
                code = line.split()[-1]
            elif first in '01xXzZ':
                code = line[1:].strip()
            else:
                continue
            if code not in names:
                continue
            if started:
                output.write(line)
            else:
                values[code] = line
        if not started:
            raise SystemExit(f'{args.vcd}: the dump ends before the {args.run} window')
        output.write(f'#{end}\n')
    return 0


if __name__ == '__main__':
    sys.exit(main())
