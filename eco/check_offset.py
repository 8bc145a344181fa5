#!/usr/bin/python3
import argparse
import dataclasses
import sys
from pathlib import Path

import numpy as np

# SETTLED STROBE OFFSET
# qpsk_1212 at its own settings, run for 240,000 pairs (about 206,000 symbols). The mean timing error of
# the on-time strobes over symbols 40,000 to 199,999 must lie within 0.012 symbol of the pulse centres,
# which is what the centroid measured about the centre tap holds (model document, Lock results). The
# window starts well after pull-in, and A0 and B0 drift to 0.04 symbol early within it.
CASE = 'qpsk_1212'
PAIRS = 240000
WINDOW = (40000, 200000)
BOUND = 0.012
BLOCK = 20000

# Lock in the window, without which the mean offset means nothing (model/check_lock.py's jitter limit)
TIMING_RMS_LIMIT = 0.04


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('model', type=Path, help='model folder to run')
    parser.add_argument('--kc-shift', type=int, help='run with another centroid shift')
    parser.add_argument('--pairs', type=int, default=PAIRS)
    parser.add_argument('--window', default=f'{WINDOW[0]}:{WINDOW[1]}', metavar='FIRST:END')
    args = parser.parse_args()

    # The model's own cases and analysis, so that either revision runs as it stands
    sys.dont_write_bytecode = True
    sys.path.insert(0, str(args.model.resolve()))
    from analysis import delivered, run
    from cases import CASES

    case = dataclasses.replace(CASES[CASE], pairs=args.pairs)
    if args.kc_shift is not None:
        case = dataclasses.replace(case, kc_shift=args.kc_shift)
    first, end = (int(value) for value in args.window.split(':'))

    carrier, stimulus = run(case)
    symbols = delivered(carrier, case.pairs)
    if len(symbols) < end:
        print(f'FAIL {case.name}: {len(symbols)} symbols, the window needs {end}')
        return 1
    strobe = np.array([symbol.strobe_time for symbol in symbols])
    phase = (strobe - stimulus.start) / stimulus.period
    timing = phase - np.round(phase)
    slips = np.concatenate(([False], np.diff(np.round(phase).astype(int)) != 1))

    print(f'{case.name} on {args.model}: kc_shift {case.kc_shift}, {case.pairs} pairs, {len(symbols)} symbols')
    print(f'  {"symbols":>15}  {"timing mean":>11}  {"timing rms":>10}  {"slips":>5}')
    for low in range(0, len(symbols), BLOCK):
        high = min(low + BLOCK, len(symbols))
        print(f'  {low:>7}-{high - 1:<7}  {np.mean(timing[low:high]):>+11.4f}  {np.std(timing[low:high]):>10.4f}  '
              f'{np.sum(slips[low:high]):>5d}')

    offset = float(np.mean(timing[first:end]))
    jitter = float(np.std(timing[first:end]))
    slipped = int(np.sum(slips[first:end]))
    print(f'  symbols {first} to {end - 1}: mean {offset:+.4f}, rms {jitter:.4f}, {slipped} slips')
    if slipped or jitter > TIMING_RMS_LIMIT:
        print(f'FAIL {case.name}: not locked in the window')
        return 1
    if abs(offset) > BOUND:
        print(f'FAIL {case.name}: offset {offset:+.4f} symbol outside the bound of {BOUND}')
        return 1
    print(f'PASS {case.name}: offset {offset:+.4f} symbol within the bound of {BOUND}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
