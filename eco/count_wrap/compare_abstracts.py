"""Compare the ECO's abstract with release 1.0's: byte for byte, or else
block for block with only the order of the PIN blocks allowed to differ."""
import re
import sys

PIN_BLOCK = re.compile(r'  PIN (\S+)\n.*?\n  END \1\n', re.S)


def parts(path):
    text = open(path).read()
    pins = {match.group(1): match.group(0) for match in PIN_BLOCK.finditer(text)}
    order = [match.group(1) for match in PIN_BLOCK.finditer(text)]
    return text, pins, order, PIN_BLOCK.sub('', text)


def main():
    release, eco = sys.argv[1:3]
    release_text, release_pins, release_order, release_rest = parts(release)
    eco_text, eco_pins, eco_order, eco_rest = parts(eco)
    if release_text == eco_text:
        print(f'{eco} equals {release} byte for byte')
        return 0
    changed = sorted(name for name in set(release_pins) | set(eco_pins) if release_pins.get(name) != eco_pins.get(name))
    if changed or release_rest != eco_rest:
        print(f'FAIL {eco} differs from {release}: pins {changed[:5]}'
              + ('' if release_rest == eco_rest else ', and outside the PIN blocks'))
        return 1
    for count in range(1, len(eco_order)):
        front = eco_order[:count]
        if eco_order[count:] == [name for name in release_order if name not in front]:
            print(f'{eco} equals {release} block for block; only {", ".join(front)} moved to the front of the PIN blocks')
            return 0
    print(f'{eco} equals {release} block for block, with the PIN blocks in another order')
    return 0


if __name__ == '__main__':
    sys.exit(main())
