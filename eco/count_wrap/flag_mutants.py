"""Mutation check of COUNT_WRAP: each mutant of the patched register file must fail the count_wrap run."""
import argparse
import os
import re
import shutil
import signal
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

TARGET = 'rtl/reg_file.sv'
UNMUTATED = 'unmutated'
BENCH_LINE = re.compile(r'^BENCH (PASS|FAIL)')
FAILURE_LINE = re.compile(r'^BENCH FAIL|%Error|^Error|\$error')


def read_mutants(path):
    mutants = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith('#'):
            continue
        if line[0] in '-+':
            if not mutants:
                raise ValueError(f'{path}:{number}: text before the first mutant name')
            mutants[-1]['find' if line[0] == '-' else 'replace'].append(line[1:])
        elif re.fullmatch(r'[a-z0-9_]+', line):
            mutants.append({'name': line, 'line': number, 'find': [], 'replace': []})
        else:
            raise ValueError(f'{path}:{number}: neither a mutant name nor a line to find or replace: {line}')
    names = [mutant['name'] for mutant in mutants]
    for mutant in mutants:
        if not mutant['find']:
            raise ValueError(f'{path}:{mutant["line"]}: {mutant["name"]} has no text to find')
        if names.count(mutant['name']) > 1 or mutant['name'] == UNMUTATED:
            raise ValueError(f'{path}:{mutant["line"]}: the name {mutant["name"]} is taken')
    return mutants


def mutate(text, mutant):
    find = '\n'.join(mutant['find']) + '\n'
    replace = ''.join(line + '\n' for line in mutant['replace'])
    count = text.count(find)
    if count != 1:
        raise ValueError(f'{mutant["name"]}: the text to find occurs {count} times in {TARGET}')
    return text.replace(find, replace)


def first_line(path, pattern):
    if not path.exists():
        return ''
    for line in path.read_text(errors='replace').splitlines():
        if pattern.search(line):
            return line.strip()
    return ''


def run(name, text, options, cores):
    work = options.out / name
    shutil.rmtree(work, ignore_errors=True)
    shutil.copytree(options.source / 'rtl', work / 'rtl')
    (work / TARGET).write_text(text)
    sim = work / 'sim'
    command = [*options.make.split(), '--no-print-directory', 'sim-verilator', f'SIM_DIR={sim}',
               'SIM_RTL_FILES=' + ' '.join(str(work / path) for path in options.rtl_files.split()),
               'SIM_TB_FILES=' + ' '.join(str(options.source / path) for path in options.tb_files.split()),
               'SIM_TB_CHECKS=' + ' '.join(str(options.source / path) for path in options.tb_checks.split()),
               'SIM_TESTS=count_wrap', 'SIM_DEFINES=SWEEP_COUNT_PRELOAD', f'SIM_JOBS={cores}']
    start = time.monotonic()
    with open(work / 'make.log', 'w') as log:
        process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            process.wait(timeout=options.timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGTERM)
            process.wait()
            return name, 'timeout', f'no end after {options.timeout} s', time.monotonic() - start
    seconds = time.monotonic() - start

    # verdict from the run's log
    binary = sim / 'verilator' / 'spot_engine_tb'
    log = sim / 'verilator' / 'count_wrap.log'
    if not binary.exists():
        return name, 'build error', first_line(sim / 'verilator' / 'build.log', re.compile(r'%Error')), seconds
    if not log.exists():
        made = [line.strip() for line in (work / 'make.log').read_text(errors='replace').splitlines() if line.strip()]
        return name, 'no run', made[-1] if made else 'empty make log', seconds
    lines = log.read_text(errors='replace').splitlines()
    bench = [line.strip() for line in lines if BENCH_LINE.match(line)]
    failure = first_line(log, FAILURE_LINE)
    if not bench:
        verdict = 'no verdict'
    elif name == UNMUTATED:
        verdict = 'pass' if bench[-1] == 'BENCH PASS' and not failure else 'fail'
    elif bench[-1] == 'BENCH PASS':
        verdict = 'survived'
    else:
        verdict = 'caught'
    return name, verdict, failure or (bench[-1] if bench else lines[-1].strip() if lines else 'empty log'), seconds


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('mutants', type=Path)
    parser.add_argument('--source', type=Path, required=True, help='patched copy of the design and bench')
    parser.add_argument('--out', type=Path, required=True)
    parser.add_argument('--make', default='make')
    parser.add_argument('--rtl-files', required=True)
    parser.add_argument('--tb-files', required=True)
    parser.add_argument('--tb-checks', required=True)
    parser.add_argument('--parallel', type=int, default=2, help='builds at a time')
    parser.add_argument('--cores', type=int, default=4, help='cores shared by the builds')
    parser.add_argument('--timeout', type=int, default=1800, help='seconds for one build and run')
    options = parser.parse_args()
    options.out = options.out.resolve()
    options.source = options.source.resolve()
    start = time.monotonic()
    options.out.mkdir(parents=True, exist_ok=True)
    (options.out / 'report.txt').unlink(missing_ok=True)

    # mutated copies
    try:
        original = (options.source / TARGET).read_text()
        texts = {mutant['name']: mutate(original, mutant) for mutant in read_mutants(options.mutants)}
    except (OSError, ValueError) as error:
        summary = f'FLAG MUTANTS FAIL: {error}'
        (options.out / 'report.txt').write_text(summary + '\n')
        print(summary)
        return 1

    # unmutated run first, alone, then the mutants
    results = [run(UNMUTATED, original, options, options.cores)]
    if results[0][1] == 'pass':
        cores = max(1, options.cores // options.parallel)
        with ThreadPoolExecutor(options.parallel) as pool:
            results += pool.map(lambda name: run(name, texts[name], options, cores), texts)

    # table and summary
    width = max(len(name) for name in [UNMUTATED, *texts])
    table = [f'{"mutant":<{width}}  {"verdict":<11}  {"seconds":>7}  first failure line']
    for name, verdict, line, seconds in results:
        table.append(f'{name:<{width}}  {verdict:<11}  {seconds:7.0f}  {line}')
    caught = [result[0] for result in results[1:] if result[1] == 'caught']
    others = [f'{name} {verdict}' for name, verdict, _, _ in results[1:] if verdict != 'caught']
    if results[0][1] != 'pass':
        summary = f'FLAG MUTANTS FAIL: the unmutated run is {results[0][1]}, so no mutant was run'
    elif others:
        summary = f'FLAG MUTANTS FAIL: {len(caught)} of {len(texts)} caught; ' + ', '.join(others)
    else:
        summary = f'FLAG MUTANTS PASS: {len(caught)} of {len(texts)} caught, the unmutated run passes'
    summary += f' ({time.monotonic() - start:.0f} s)'
    report = '\n'.join(table + ['', summary]) + '\n'
    (options.out / 'report.txt').write_text(report)
    print(report, end='')
    return 0 if summary.startswith('FLAG MUTANTS PASS') else 1


if __name__ == '__main__':
    sys.exit(main())
