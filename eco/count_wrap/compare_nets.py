"""Nets whose DEF entry (pins or wiring) differs between release 1.0 and the
ECO, against the ECO's plan: both lists must be the same."""
import sys

from splice_def import net_entries


def main():
    release, eco, plan_path = sys.argv[1:4]
    _, _, before, _ = net_entries(release)
    _, _, after, _ = net_entries(eco)
    changed = {name for name in set(before) | set(after) if before.get(name) != after.get(name)}
    with open(plan_path) as handle:
        plan = {line.split()[0] for line in handle if line.strip() and not line.startswith('#')}
    print(f'{len(changed)} nets differ between the two DEFs, {len(plan)} in the plan')
    for name in sorted(changed - plan):
        print(f'FAIL changed but not planned: {name}')
    for name in sorted(plan - changed):
        print(f'FAIL planned but unchanged: {name}')
    return 0 if changed == plan else 1


if __name__ == '__main__':
    sys.exit(main())
