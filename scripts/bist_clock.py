#!/usr/bin/env python3
"""Bist read timing of the strip SRAMs with B_DOUT launched from B_BIST_CLK."""
import argparse
import os
import shlex
import subprocess
import sys

CORNERS = {'slow': 'slow_1p08V_125C', 'typ': 'typ_1p20V_25C', 'fast': 'fast_1p32V_m40C'}
STRIP_SRAMS = 16
DOUT_BITS = 32
AGREEMENT_NS = 0.001
# the layout tool's timer gives the SRAM outputs a slower slew than sign-off's
# on long read nets, so its own read slack may sit this far below
SLACK_AGREEMENT_NS = 0.030

parser = argparse.ArgumentParser()
parser.add_argument('--def', dest='def_file', required=True)
parser.add_argument('--signoff', required=True, help="output folder of a sign-off run of the parasitics and slack checks")
parser.add_argument('--layout', required=True, help='layout tool command, up to and with its log option')
parser.add_argument('--out', required=True)
parser.add_argument('--release', required=True)
parser.add_argument('--gate-delay', type=float, default=0.0)
parser.add_argument('--timeout', type=int, default=900)
args = parser.parse_args()


def fail(text):
    print(f'FAIL  {text}')
    sys.exit(1)


# inputs
if not os.path.isfile(args.def_file):
    fail(f'{args.def_file} is missing')
for corner, name in CORNERS.items():
    for path in (os.path.join(args.signoff, 'parasitics', f'{name}.spef'),
                 os.path.join(args.signoff, 'timing', 'bist', name, 'sta.tsv')):
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            fail(f'{path} is missing or empty')
        # parasitics extracted from an older DEF would time another layout
        if os.path.getmtime(path) < os.path.getmtime(args.def_file):
            fail(f'{path} is older than {args.def_file}')
os.makedirs(args.out, exist_ok=True)


def signoff_facts(name):
    slacks = {}
    sinks = {}
    with open(os.path.join(args.signoff, 'timing', 'bist', name, 'sta.tsv')) as facts:
        for line in facts:
            fields = line.rstrip('\n').split('\t')
            if fields[:3] == ['slack', 'max', 'setup']:
                slacks[fields[5]] = (float(fields[4]), fields[6])
            elif fields[0] == 'sink' and fields[1] == 'core_clk':
                sinks[fields[2]] = float(fields[3])
    if not slacks or not sinks:
        fail(f'{name}: sign-off\'s timing facts hold no setup slacks or no clock sinks')
    return slacks, sinks


def read_table(path, corner):
    clocks = {}
    ends = {}
    sinks = {}
    ended = False
    with open(path) as table:
        header = table.readline().rstrip('\n').split('\t')
        if header[:2] != ['corner', corner] or len(header) != 4 or float(header[3]) != args.gate_delay:
            fail(f'{path}: unexpected first line {header}')
        for number, line in enumerate(table, 2):
            fields = line.rstrip('\n').split('\t')
            try:
                if fields == ['end']:
                    ended = True
                elif fields[0] == 'sink' and len(fields) == 3:
                    sinks[fields[1]] = float(fields[2])
                elif fields[0] == 'clock' and len(fields) == 6:
                    clocks[fields[1]] = [float(value) for value in fields[2:]]
                elif fields[0] == 'setup' and len(fields) == 8:
                    ends.setdefault(fields[1], []).append((fields[2], fields[3], *[float(value) for value in fields[4:]]))
                else:
                    raise ValueError
            except ValueError:
                fail(f'{path}:{number}: unparsed line {line.rstrip()!r}')
    if not ended:
        fail(f'{path} has no end line; the timing session stopped early')
    return clocks, ends, sinks


rows = []
for corner, name in CORNERS.items():
    table = os.path.join(args.out, f'{corner}.tsv')
    log = os.path.join(args.out, f'{corner}.log')
    if os.path.exists(table):
        os.remove(table)
    env = dict(os.environ, CORNER=corner, BIST_DEF=args.def_file, BIST_TABLE=table,
               BIST_SPEF=os.path.join(args.signoff, 'parasitics', f'{name}.spef'), BIST_GATE_DELAY=str(args.gate_delay))
    command = shlex.split(args.layout) + [log, 'flow/bist_clock.tcl']
    try:
        run = subprocess.run(command, env=env, stdout=subprocess.DEVNULL, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f'the timing session of the {corner} corner ran over {args.timeout} s')
    if run.returncode != 0 or not os.path.isfile(table):
        fail(f'the timing session of the {corner} corner failed with exit {run.returncode}; see {log}')

    clocks, ends, sinks = read_table(table, corner)
    if len(clocks) != STRIP_SRAMS or set(ends) != set(clocks):
        fail(f'{corner}: {len(clocks)} strip SRAMs with clocks and {len(ends)} with read paths, not {STRIP_SRAMS}')

    # clock arrivals must be sign-off's at the read registers and behind the BIST clock gate
    reference, signoff_sinks = signoff_facts(name)
    bist_sinks = [pin for pin in sinks if not pin.startswith('gen_beam[')]
    if not bist_sinks:
        fail(f'{corner}: no register behind the BIST clock gate')
    for pin, arrival in sinks.items():
        if pin not in signoff_sinks:
            fail(f'{corner} {pin}: sign-off gives no clock arrival here')
        if abs(signoff_sinks[pin] - arrival) > AGREEMENT_NS:
            fail(f'{corner} {pin}: clock arrival {arrival:.4f} ns, sign-off {signoff_sinks[pin]:.4f} ns')

    # the slack is sign-off's own; the session's must lie near it, from the same start
    for sram, paths in sorted(ends.items()):
        if len(paths) != DOUT_BITS:
            fail(f'{corner} {sram}: {len(paths)} read paths, not {DOUT_BITS}')
        for number, (end, start, slack, credit, clock_credit, bist_credit) in enumerate(paths):
            if not start.startswith(f'{sram}/B_DOUT['):
                fail(f'{corner} {end}: the path starts at {start}, not at a B_DOUT pin of {sram}')
            if end not in reference:
                fail(f'{corner} {end}: sign-off reports no setup slack here')
            signoff_slack, signoff_start = reference[end]
            if abs(signoff_slack - slack) > SLACK_AGREEMENT_NS or signoff_start != start:
                fail(f'{corner} {end}: slack {slack:.4f} ns from {start}, sign-off {signoff_slack:.4f} ns from {signoff_start}')
            if abs(clock_credit - credit) > AGREEMENT_NS:
                fail(f'{corner} {end}: common path credit {clock_credit:.4f} ns, the timer {credit:.4f} ns')
            paths[number] = (end, start, signoff_slack, credit, slack - signoff_slack, bist_credit)

        clock_late, bist_late, _, _ = clocks[sram]
        difference = bist_late - clock_late
        worst = min(paths, key=lambda path: path[2])
        net = min(path[2] - difference for path in paths)
        shared = min(path[2] - difference - (path[3] - path[5]) for path in paths)
        lost = max(path[3] - path[5] for path in paths)
        gap = max((path[4] for path in paths), key=abs)
        rows.append((corner, sram, clock_late, bist_late, difference, worst[2], net, lost, shared, gap))

# table
heading = ('corner', 'SRAM', 'B_CLK', 'B_BIST_CLK', 'difference', 'slack', 'net slack', 'credit lost', 'net with credit',
           'session')
lines = [f'# bist read setup of the strip SRAMs, release {args.release}, launch on B_BIST_CLK; ns',
         f'# slack from sign-off in {args.signoff}, clocks from a session on {args.def_file} with its parasitics',
         '# session: largest gap of the session\'s own read slack to sign-off\'s']
if args.gate_delay:
    lines.append(f'# {args.gate_delay} ns added behind the BIST clock gate')
lines.append('{:6} {:34} {:>8} {:>10} {:>10} {:>8} {:>9} {:>11} {:>15} {:>8}'.format(*heading))
for row in rows:
    lines.append('{:6} {:34} {:8.3f} {:10.3f} {:+10.3f} {:8.3f} {:9.3f} {:11.3f} {:15.3f} {:+8.3f}'.format(*row))
lines.append('')
for corner in CORNERS:
    mine = [row for row in rows if row[0] == corner]
    worst = min(mine, key=lambda row: row[8])
    lines.append(f'worst {corner}: net slack {min(row[6] for row in mine):.3f} ns, '
                 f'{worst[8]:.3f} ns with the common path credit lost, at {worst[1]}')
with open(os.path.join(args.out, 'bist_clock.txt'), 'w') as out:
    out.write('\n'.join(lines) + '\n')
print('\n'.join(lines))

# verdict on the stricter figure, which also takes the common path credit that the BIST tree gives up
negative = [row for row in rows if row[6] < 0 or row[8] < 0]
for row in negative:
    print(f'FAIL  {row[0]} {row[1]}: net slack {row[6]:.3f} ns, {row[8]:.3f} ns with the common path credit lost')
if negative:
    sys.exit(1)
print(f'PASS  release {args.release}: bist read setup met at every strip SRAM and corner with the launch on B_BIST_CLK')
