#!/usr/bin/python3
import argparse
import sys
from pathlib import Path

from casefiles import load_case, symbol_word
from str_carrier import PIPE_DEPTH, StrCarrier

ROOT = Path(__file__).resolve().parent.parent


def symbols_for(settings, samples, pairs):
    carrier = StrCarrier(settings)
    carrier.run(samples[:2 * pairs])
    return [symbol_word(symbol) for symbol in carrier.symbols]


def check(directory):
    settings, samples, expected = load_case(directory)
    pairs = len(samples) // 2
    problems = []
    if any(word >> 32 > pairs - PIPE_DEPTH for word in expected):
        problems.append('symbol past the last complete step')
    steps = [word >> 32 for word in expected]
    if steps != sorted(steps) or len(set(steps)) != len(steps):
        problems.append('steps not increasing')

    # whole stream, then a prefix, from the files alone
    for feed in (pairs, pairs // 2 + 7):
        words = symbols_for(settings, samples, feed)
        listed = [word for word in expected if word >> 32 <= feed - PIPE_DEPTH]
        if words[:len(listed)] != listed:
            problems.append(f'symbols differ with {feed} pairs')
    print(f'{directory.name:20} {len(expected):6d} symbols  ' + ('FAIL ' + ', '.join(problems)
                                                                 if problems else 'ok'))
    return not problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('cases', nargs='*', type=Path)
    args = parser.parse_args()
    directories = args.cases or sorted(path.parent for path in (ROOT / 'tests' / 'cases').glob('*/sym.hex'))
    if not directories:
        print('no case files found')
        return 1
    results = [check(directory) for directory in directories]
    passed = sum(results)
    print(f'{passed} passed, {len(results) - passed} failed')
    return 0 if all(results) else 1


if __name__ == '__main__':
    sys.exit(main())
