#!/usr/bin/env python3
"""Copy a block abstract with the shapes of one pin moved to another edge,
at the same place along it, as a bad input for the floorplan check."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument('lef')
parser.add_argument('out')
parser.add_argument('pin')
parser.add_argument('side', choices=['north', 'south', 'east', 'west'])
args = parser.parse_args()

lines = open(args.lef).read().split('\n')
size = next((re.match(r'\s*SIZE\s+(\S+)\s+BY\s+(\S+)', line) for line in lines if re.match(r'\s*SIZE\s', line)), None)
if not size:
    sys.exit(f'{args.lef}: no SIZE')
width, height = float(size.group(1)), float(size.group(2))

inside = False
moved = 0
for index, line in enumerate(lines):
    words = line.split()
    if words[:2] == ['PIN', args.pin]:
        inside = True
    elif inside and words[:2] == ['END', args.pin]:
        inside = False
    elif inside and words[:1] == ['RECT']:
        x0, y0, x1, y1 = map(float, words[1:5])
        if args.side in ('east', 'west'):
            x0, x1 = (0.0, x1 - x0) if args.side == 'west' else (width - (x1 - x0), width)
        else:
            y0, y1 = (0.0, y1 - y0) if args.side == 'south' else (height - (y1 - y0), height)
        indent = line[:len(line) - len(line.lstrip())]
        lines[index] = f'{indent}RECT  {x0:g} {y0:g} {x1:g} {y1:g} ;'
        moved += 1

if not moved:
    sys.exit(f'{args.lef}: pin {args.pin} has no rectangle')
open(args.out, 'w').write('\n'.join(lines))
print(f'{args.out}: {moved} shape(s) of {args.pin} moved to the {args.side} edge')
