#!/usr/bin/env python3
"""Run the command after -- and write the peak resident memory of its
process tree (GB of 2**30 bytes) and its elapsed time to --out."""
import argparse
import ctypes
import os
import signal
import subprocess
import sys
import time

PAGE_BYTES = os.sysconf('SC_PAGE_SIZE')
GIGABYTE = 1 << 30
PR_SET_CHILD_SUBREAPER = 36


class SampleError(Exception):
    pass


def process_table():
    table = {}
    try:
        names = os.listdir('/proc')
    except OSError as error:
        raise SampleError(f'/proc cannot be read: {error}')
    for name in names:
        if not name.isdigit():
            continue
        try:
            with open(f'/proc/{name}/stat') as stat_file:
                stat = stat_file.read()
            with open(f'/proc/{name}/statm') as statm_file:
                resident_pages = int(statm_file.read().split()[1])
        except (OSError, IndexError, ValueError):
            continue
        # the command name may hold spaces and brackets, so the fields follow the last ')'
        parent = int(stat[stat.rindex(')') + 2:].split()[1])
        table[int(name)] = (parent, resident_pages * PAGE_BYTES)
    return table


def tree_bytes(root):
    table = process_table()
    if root not in table:
        return None, 0
    children = {}
    for pid, (parent, _) in table.items():
        children.setdefault(parent, []).append(pid)
    total = 0
    count = 0
    pending = list(children.get(root, []))
    while pending:
        pid = pending.pop()
        total += table[pid][1]
        count += 1
        pending.extend(children.get(pid, []))
    return total, count


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--out', required=True, help='file for the peak and the elapsed time')
    parser.add_argument('--interval', type=float, default=2.0, help='seconds between samples')
    parser.add_argument('command', nargs=argparse.REMAINDER, help='-- and the command')
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ['--'] else args.command
    if not command:
        parser.error('no command after --')

    if os.path.exists(args.out):
        os.remove(args.out)

    # Processes whose parent exits are handed to the nearest subreaper
    # instead of init, so the tree is summed below this process, not below
    # the command.
    libc = ctypes.CDLL(None, use_errno=True)
    if libc.prctl(PR_SET_CHILD_SUBREAPER, 1, 0, 0, 0) != 0:
        print(f'peak_memory: cannot become a subreaper: {os.strerror(ctypes.get_errno())}', file=sys.stderr)
        return 125

    start = time.monotonic()
    try:
        child = subprocess.Popen(command)
    except OSError as error:
        print(f'peak_memory: cannot run {command[0]}: {error}', file=sys.stderr)
        return 127

    # an interrupt from the terminal reaches the command too, and its status is passed on
    signal.signal(signal.SIGINT, signal.SIG_IGN)
    for number in (signal.SIGTERM, signal.SIGHUP):
        signal.signal(number, lambda received, frame: child.send_signal(received))

    peak = 0
    peak_at = 0.0
    peak_processes = 0
    samples = 0
    error = None
    status = None
    next_sample = start
    while status is None:
        now = time.monotonic()
        if now >= next_sample and error is None:
            try:
                total, count = tree_bytes(os.getpid())
                if total is not None and count:
                    samples += 1
                    if total > peak:
                        peak, peak_at, peak_processes = total, now - start, count
            except SampleError as sample_error:
                error = str(sample_error)
            next_sample = now + args.interval

        # reap orphans handed to this process as well as the command itself
        while True:
            try:
                pid, wait_status = os.waitpid(-1, os.WNOHANG)
            except ChildProcessError:
                pid = 0
            except InterruptedError:
                continue
            if pid == 0:
                break
            if pid == child.pid:
                status = os.waitstatus_to_exitcode(wait_status)
                child.returncode = status
        if status is None:
            time.sleep(0.2)
    elapsed = time.monotonic() - start
    exit_status = status if status >= 0 else 128 - status

    if error is None and (samples == 0 or peak == 0):
        error = f'no sample of the process tree of {command[0]} was taken while it ran'
    if error is not None:
        print(f'peak_memory: FAIL  {error}', file=sys.stderr)
        return exit_status or 125

    lines = [f'command: {" ".join(command)}',
             f'peak_gb: {peak / GIGABYTE:.2f}',
             f'peak_at_s: {peak_at:.0f}',
             f'peak_processes: {peak_processes}',
             f'elapsed_s: {elapsed:.0f}',
             f'elapsed_min: {elapsed / 60:.1f}',
             f'samples: {samples}',
             f'exit: {exit_status}']
    with open(args.out, 'w') as out_file:
        out_file.write('\n'.join(lines) + '\n')
    print(f'peak_memory: {peak / GIGABYTE:.2f} GB at {peak_at:.0f} s, {elapsed / 60:.1f} min, exit {exit_status}: {args.out}')
    return exit_status


sys.exit(main())
