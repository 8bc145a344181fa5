#!/usr/bin/python3
"""Runs a command and samples the resident memory of its whole process tree.

    peak_memory.py --out FILE [--interval S] -- COMMAND ...

Every interval (1 s by default) the resident set of the command and of every process below it is read
from /proc and summed. FILE then gets one line: the command's exit status, its elapsed time, the peak of
that sum, the peak of the largest single process and that process's name. The command's own output is
passed through, and its exit status is returned.
"""
import argparse
import os
import subprocess
import sys
import time

PAGE_KB = os.sysconf('SC_PAGE_SIZE') // 1024


def process_table():
    """Parent, resident kB and name of every process that can be read."""
    table = {}
    for entry in os.listdir('/proc'):
        if not entry.isdigit():
            continue
        try:
            with open(f'/proc/{entry}/stat') as handle:
                stat = handle.read()
            with open(f'/proc/{entry}/statm') as handle:
                resident = int(handle.read().split()[1]) * PAGE_KB
        except (OSError, ValueError, IndexError):
            continue
        name = stat[stat.index('(') + 1:stat.rindex(')')]
        parent = int(stat[stat.rindex(')') + 2:].split()[1])
        table[int(entry)] = (parent, resident, name)
    return table


def tree_memory(root):
    table = process_table()
    children = {}
    for pid, (parent, _, _) in table.items():
        children.setdefault(parent, []).append(pid)
    total, largest, largest_name = 0, 0, ''
    todo = [root]
    while todo:
        pid = todo.pop()
        if pid in table:
            _, resident, name = table[pid]
            total += resident
            if resident > largest:
                largest, largest_name = resident, name
        todo.extend(children.get(pid, []))
    return total, largest, largest_name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--out', required=True)
    parser.add_argument('--interval', type=float, default=1.0)
    parser.add_argument('command', nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ['--'] else args.command
    if not command:
        parser.error('no command')
    start = time.time()
    process = subprocess.Popen(command)
    peak_total, peak_single, peak_name = 0, 0, ''
    while process.poll() is None:
        total, largest, name = tree_memory(process.pid)
        peak_total = max(peak_total, total)
        if largest > peak_single:
            peak_single, peak_name = largest, name
        time.sleep(args.interval)
    elapsed = time.time() - start
    with open(args.out, 'w') as handle:
        handle.write(f'status {process.returncode} elapsed_s {elapsed:.0f} peak_tree_gb {peak_total / 1048576:.2f} '
                     f'peak_process_gb {peak_single / 1048576:.2f} peak_process {peak_name}\n')
    return process.returncode


if __name__ == '__main__':
    sys.exit(main())
