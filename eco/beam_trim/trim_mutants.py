"""Mutation check of the beam trim: each mutant of the patched RTL must fail a trim run of the patched bench."""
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

UNMUTATED = 'unmutated'
NAME = re.compile(r'[a-z0-9_]+')
BENCH_LINE = re.compile(r'^BENCH (PASS|FAIL)')
FAILURE_LINE = re.compile(r'^BENCH FAIL|^%?error\b|: error:|\$error', re.IGNORECASE)


class MutantError(Exception):
    pass


def read_mutants(path):
    mutants = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith('#'):
            continue
        if line.startswith('@ '):
            if not mutants:
                raise MutantError(f'{path}:{number}: a file before the first mutant name')
            mutants[-1]['changes'].append({'file': line[2:].strip(), 'line': number, 'find': [], 'replace': []})
        elif line[0] in '-+':
            if not mutants or not mutants[-1]['changes']:
                raise MutantError(f'{path}:{number}: a line to find or replace before its file')
            mutants[-1]['changes'][-1]['find' if line[0] == '-' else 'replace'].append(line[1:])
        elif NAME.fullmatch(line):
            mutants.append({'name': line, 'line': number, 'changes': []})
        else:
            raise MutantError(f'{path}:{number}: neither a mutant name, a file nor a line to find or replace: {line}')
    names = [mutant['name'] for mutant in mutants]
    for mutant in mutants:
        if names.count(mutant['name']) > 1 or mutant['name'] == UNMUTATED:
            raise MutantError(f'{path}:{mutant["line"]}: the name {mutant["name"]} is taken')
        if not mutant['changes']:
            raise MutantError(f'{path}:{mutant["line"]}: {mutant["name"]} changes no file')
        for change in mutant['changes']:
            if not change['find'] or change['find'] == change['replace']:
                raise MutantError(f'{path}:{change["line"]}: {mutant["name"]} has nothing to find or changes nothing')
    return mutants


def mutate(rtl, mutant):
    """The mutant's files, each change applied in turn to exactly one place."""
    texts = {}
    for change in mutant['changes']:
        path = change['file']
        if path not in texts:
            if not (rtl / path).is_file():
                raise MutantError(f'{mutant["name"]}: no file {path}')
            texts[path] = (rtl / path).read_text()
        find = '\n'.join(change['find']) + '\n'
        count = texts[path].count(find)
        if count != 1:
            raise MutantError(f'{mutant["name"]}: the text to find occurs {count} times in {path} (line {change["line"]})')
        texts[path] = texts[path].replace(find, ''.join(line + '\n' for line in change['replace']))
    return texts


def judge_run(log):
    """pass, fail or none (no bench verdict), with the first failure line."""
    if not log.exists():
        return 'none', 'no log'
    lines = log.read_text(errors='replace').splitlines()
    bench = [line.strip() for line in lines if BENCH_LINE.match(line)]
    failure = next((line.strip() for line in lines if FAILURE_LINE.search(line)), '')
    if not bench:
        return 'none', failure or (lines[-1].strip() if lines else 'empty log')
    if bench[-1] == 'BENCH PASS' and not failure:
        return 'pass', ''
    return 'fail', failure or bench[-1]


def run(name, texts, options):
    work = options.out / name
    shutil.rmtree(work, ignore_errors=True)
    shutil.copytree(options.copy / 'rtl', work / 'rtl')
    for path, text in texts.items():
        (work / path).write_text(text)
    sim = work / 'sim'
    command = [*options.make.split(), '--no-print-directory', f'sim-{options.simulator}',
               f'SIM_DIR={sim}', f'SIM_TESTS={" ".join(options.tests)}', f'SIM_DEFINES={options.defines}',
               f'SIM_PERIOD_NS={options.period}',
               'SIM_RTL_FILES=' + ' '.join(str(work / path) for path in options.rtl_files),
               'SIM_TB_FILES=' + ' '.join(str(options.copy / path) for path in options.tb_files),
               'SIM_TB_CHECKS=' + ' '.join(str(options.copy / path) for path in options.tb_checks)]
    start = time.monotonic()
    with open(work / 'make.log', 'w') as log:
        process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            process.wait(timeout=options.timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGTERM)
            process.wait()
            return name, 'timeout', [], f'no end after {options.timeout} s', time.monotonic() - start
    seconds = time.monotonic() - start

    # each run's verdict, then the mutant's
    verdicts = {test: judge_run(sim / options.simulator / f'{test}.log') for test in options.tests}
    failed = [test for test in options.tests if verdicts[test][0] == 'fail']
    unjudged = [test for test in options.tests if verdicts[test][0] == 'none']
    if unjudged:
        verdict, line = 'no verdict', f'{unjudged[0]}: {verdicts[unjudged[0]][1]}'
    elif name == UNMUTATED:
        verdict, line = ('fail', f'{failed[0]}: {verdicts[failed[0]][1]}') if failed else ('pass', '')
    elif failed:
        verdict, line = 'caught', f'{failed[0]}: {verdicts[failed[0]][1]}'
    else:
        verdict, line = 'survived', 'every trim run passes'
    return name, verdict, failed, line, seconds


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('mutants', type=Path)
    parser.add_argument('--source', type=Path, required=True, help='patched copy of the design, bench and cases')
    parser.add_argument('--out', type=Path, required=True)
    parser.add_argument('--make', default='make')
    parser.add_argument('--simulator', required=True, help='SIM_DIR folder and sim- target of the simulator')
    parser.add_argument('--tests', required=True, help='the trim runs')
    parser.add_argument('--rtl-files', required=True)
    parser.add_argument('--tb-files', required=True)
    parser.add_argument('--tb-checks', default='')
    parser.add_argument('--defines', default='')
    parser.add_argument('--period', required=True)
    parser.add_argument('--parallel', type=int, default=1, help='mutants at a time')
    parser.add_argument('--timeout', type=int, default=900, help='seconds for one mutant')
    parser.add_argument('--least', type=int, default=12, help='fewest mutants')
    options = parser.parse_args()
    options.out = options.out.resolve()
    options.source = options.source.resolve()
    options.copy = options.out / 'source'
    options.tests = options.tests.split()
    options.rtl_files = options.rtl_files.split()
    options.tb_files = options.tb_files.split()
    options.tb_checks = options.tb_checks.split()
    start = time.monotonic()
    options.out.mkdir(parents=True, exist_ok=True)
    (options.out / 'report.txt').unlink(missing_ok=True)

    # one copy of the source for every run, and the mutated files
    try:
        shutil.rmtree(options.copy, ignore_errors=True)
        for folder in ('rtl', 'tb', 'tests/cases'):
            shutil.copytree(options.source / folder, options.copy / folder)
        mutants = read_mutants(options.mutants)
        if len(mutants) < options.least:
            raise MutantError(f'{len(mutants)} mutants, fewer than {options.least}')
        if not options.tests:
            raise MutantError('no trim runs')
        texts = {mutant['name']: mutate(options.copy, mutant) for mutant in mutants}
    except (OSError, MutantError) as error:
        summary = f'TRIM MUTANTS FAIL: {error}'
        (options.out / 'report.txt').write_text(summary + '\n')
        print(summary)
        return 1

    # the unmutated runs first, then the mutants side by side
    results = [run(UNMUTATED, {}, options)]
    if results[0][1] == 'pass':
        with ThreadPoolExecutor(options.parallel) as pool:
            results += pool.map(lambda name: run(name, texts[name], options), texts)

    # table and summary
    width = max(len(name) for name in [UNMUTATED, *texts])
    runs_width = max(len('failed runs'), *(len(', '.join(result[2])) for result in results))
    table = [f'trim runs: {" ".join(options.tests)}', '',
             f'{"mutant":<{width}}  {"verdict":<10}  {"failed runs":<{runs_width}}  {"seconds":>7}  first failure line']
    for name, verdict, failed, line, seconds in results:
        table.append(f'{name:<{width}}  {verdict:<10}  {", ".join(failed):<{runs_width}}  {seconds:7.0f}  {line}')
    caught = [result[0] for result in results[1:] if result[1] == 'caught']
    others = [f'{name} {verdict}' for name, verdict, _, _, _ in results[1:] if verdict != 'caught']
    if results[0][1] != 'pass':
        summary = f'TRIM MUTANTS FAIL: the unmutated runs give {results[0][1]}, so no mutant was run'
    elif others:
        summary = f'TRIM MUTANTS FAIL: {len(caught)} of {len(texts)} caught; ' + ', '.join(others)
    else:
        summary = f'TRIM MUTANTS PASS: {len(caught)} of {len(texts)} caught, the unmutated runs pass'
    summary += f' ({time.monotonic() - start:.0f} s)'
    report = '\n'.join(table + ['', summary]) + '\n'
    (options.out / 'report.txt').write_text(report)
    print(report, end='')
    return 0 if summary.startswith('TRIM MUTANTS PASS') else 1


if __name__ == '__main__':
    sys.exit(main())
