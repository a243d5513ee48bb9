#!/usr/bin/env python3
"""Compare two abstracts block for block in everything but the pins' antenna data.

The antenna lines of a PIN block describe the wiring behind the pin inside
the block, so they differ between two layouts of the same abstract; they are
counted and reported, not judged. Everything else (the macro's class, size,
origin and site, every PIN block's direction, use and shapes, the
obstructions) must be equal, and the pins must come in the same set.
"""
import re
import sys

PIN_BLOCK = re.compile(r'^  PIN (\S+)\n(.*?)^  END \1\n', re.S | re.M)
ANTENNA = re.compile(r'^\s*ANTENNA\S*\s.*;\s*$')


def read(path):
    text = open(path).read()
    pins = {}
    antenna = {}
    for match in PIN_BLOCK.finditer(text):
        lines = match.group(2).splitlines()
        pins[match.group(1)] = [line for line in lines if not ANTENNA.match(line)]
        antenna[match.group(1)] = [line for line in lines if ANTENNA.match(line)]
    rest = PIN_BLOCK.sub('', text)
    if not pins or 'MACRO ' not in rest:
        raise SystemExit(f'FAIL  {path}: no MACRO with PIN blocks')
    return pins, antenna, rest


def main():
    release, grade = sys.argv[1:3]
    release_pins, release_antenna, release_rest = read(release)
    grade_pins, grade_antenna, grade_rest = read(grade)
    failures = []
    missing = sorted(set(release_pins) - set(grade_pins))
    extra = sorted(set(grade_pins) - set(release_pins))
    if missing or extra:
        failures.append(f'pins missing {missing[:5]}, extra {extra[:5]}')
    changed = sorted(name for name in set(release_pins) & set(grade_pins) if release_pins[name] != grade_pins[name])
    if changed:
        failures.append(f'{len(changed)} PIN blocks differ in direction, use or shape: {changed[:5]}')
    if release_rest != grade_rest:
        failures.append('the abstract differs outside the PIN blocks (class, size, origin, site or obstructions)')
    antenna = sum(1 for name in set(release_pins) & set(grade_pins) if release_antenna[name] != grade_antenna[name])
    for failure in failures:
        print(f'FAIL  {failure}')
    if failures:
        return 1
    print(f'{grade} equals {release} block for block: {len(grade_pins)} PIN blocks and all outside them; '
          f'antenna data differ on {antenna} pins, as the wiring behind them does')
    return 0


if __name__ == '__main__':
    sys.exit(main())
