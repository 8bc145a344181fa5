#!/usr/bin/python3
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
CHECKS = ['check_mu.py', 'check_lock.py', 'check_cases.py', 'check_merge.py']


def main():
    failed = []
    for check in CHECKS:
        print(f'== {check}', flush=True)
        if subprocess.run([sys.executable, str(HERE / check)]).returncode != 0:
            failed.append(check)
    for check in failed:
        print(f'FAILED {check}')
    print(f'{len(CHECKS) - len(failed)} passed, {len(failed)} failed')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
