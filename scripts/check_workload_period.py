#!/usr/bin/env python3
"""The core period that the sign-off bench applied in the workload run.

The workload window's length over its core cycles, from a sign-off
report's bench figures, must equal the expected period within a tolerance.
"""
import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('report', help="a sign-off run's report.json with the bench check")
    parser.add_argument('--period', type=float, required=True, help='expected core period, ns')
    parser.add_argument('--tolerance', type=float, default=1.0, help='percent')
    args = parser.parse_args()
    try:
        with open(args.report) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        sys.exit(f'FAIL  {args.report}: {error}')
    bench = report.get('checks', {}).get('bench')
    if not bench or bench.get('status') not in ('pass', 'PASS'):
        sys.exit(f'FAIL  {args.report}: the bench check did not pass here (status {bench and bench.get("status")})')
    figures = report.get('figures', {})
    try:
        start = float(figures['bench_workload_from_ns'])
        end = float(figures['bench_workload_to_ns'])
        cycles = float(figures['bench_workload_core_cycles'])
    except (KeyError, TypeError, ValueError):
        sys.exit(f'FAIL  {args.report}: no workload window among the bench figures')
    if cycles <= 0 or end <= start:
        sys.exit(f'FAIL  {args.report}: empty workload window ({start} to {end} ns, {cycles} cycles)')
    period = (end - start) / cycles
    error = 100.0 * abs(period - args.period) / args.period
    verdict = 'PASS' if error <= args.tolerance else 'FAIL'
    print(f'{verdict}  workload window {start:.0f} to {end:.0f} ns over {cycles:.0f} core cycles: '
          f'{period:.3f} ns a cycle, {error:.2f}% from {args.period} ns (at most {args.tolerance}%)')
    return 0 if verdict == 'PASS' else 1


sys.exit(main())
