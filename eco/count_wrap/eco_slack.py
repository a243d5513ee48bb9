"""Worst setup and hold slack of each endpoint that the count-wrap ECO added
or rewired, per mode and corner, from a sign-off run's timing folder."""
import csv
import glob
import os
import re
import sys

ENDPOINTS = re.compile(r'(spare_\w+_flop_\d+/D|u_reg_file\.u_axi_lite_slave\.s_axi_rdata\[9\]\$_DFFE_PP0P_/D'
                       r'|u_reg_file\.sweep_count\[14\]\$_DFFE_PP0P_/SCD)$')


def main():
    timing = sys.argv[1]
    worst = {}
    files = sorted(glob.glob(os.path.join(timing, '*', '*', 'sta.tsv')))
    if not files:
        raise SystemExit(f'{timing}: no sta.tsv')
    for path in files:
        mode, corner = path.split(os.sep)[-3:-1]
        with open(path) as handle:
            for row in csv.reader(handle, delimiter='\t'):
                if row[0] != 'slack' or row[2] not in ('setup', 'hold') or not ENDPOINTS.search(row[5]):
                    continue
                key = (row[2], mode, corner, row[5])
                worst[key] = min(worst.get(key, float('inf')), float(row[4]))
    if not worst:
        raise SystemExit(f'{timing}: none of the ECO endpoints is timed')
    for kind in ('setup', 'hold'):
        rows = sorted((value, key) for key, value in worst.items() if key[0] == kind)
        value, (_, mode, corner, endpoint) = rows[0]
        print(f'{kind:5s} worst {value:7.3f} ns  {mode:5s} {corner:16s} {endpoint}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
