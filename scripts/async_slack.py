#!/usr/bin/env python3
"""Worst recovery and removal slack of each mode and corner, from a sign-off run's timing reports."""
import glob
import os
import re
import sys

BLOCK = re.compile(r'\n(?=Startpoint: )')
CHECK = re.compile(r'\((recovery|removal) check against')
SLACK = re.compile(r'^\s+(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)', re.M)
ENDPOINT = re.compile(r'^Endpoint: (\S+)', re.M)


def worst(path, kind):
    if not os.path.isfile(path):
        raise SystemExit(f'FAIL  {path}: missing')
    found = []
    for block in BLOCK.split(open(path).read()):
        check = CHECK.search(block)
        if not check or check.group(1) != kind:
            continue
        slack = SLACK.search(block)
        if not slack:
            raise SystemExit(f'FAIL  {path}: a {kind} path without a slack line')
        found.append((float(slack.group(1)), ENDPOINT.search(block).group(1)))
    return min(found) if found else None


def main():
    timing = sys.argv[1]
    print('mode   corner            recovery (ns)  removal (ns)  recovery endpoint')
    rows = 0
    for folder in sorted(glob.glob(f'{timing}/*/*/')):
        mode, corner = folder.rstrip('/').split('/')[-2:]
        recovery = worst(f'{folder}setup.rpt', 'recovery')
        removal = worst(f'{folder}hold.rpt', 'removal')
        text = lambda value: f'{value[0]:+.3f}' if value else 'none reported'
        print(f'{mode:<7}{corner:<18}{text(recovery):>13}  {text(removal):>12}  {recovery[1] if recovery else ""}')
        rows += 1
    if not rows:
        raise SystemExit(f'FAIL  {timing}: no mode and corner folders')


main()
