"""Write a run-time copy of the kit's fill rules without the given layers."""
import json
import sys


def main():
    source, target, *dropped = sys.argv[1:]
    with open(source) as handle:
        rules = json.load(handle)
    for layer in dropped:
        if layer not in rules['layers']:
            raise SystemExit(f'{source}: no fill rules for {layer}')
        del rules['layers'][layer]
    with open(target, 'w') as handle:
        json.dump(rules, handle, indent=2)


if __name__ == '__main__':
    main()
