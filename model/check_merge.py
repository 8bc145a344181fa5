#!/usr/bin/python3
import argparse
import heapq
import random
import sys
from pathlib import Path

from casefiles import read_hex
from str_merge import CARRIERS, StrLink, StrMerge, beat_symbols, expected_beats

ROOT = Path(__file__).resolve().parent.parent
WORKLOAD = ['qpsk_1212', '8psk_1212_p200', '16apsk_1212_m200', '32apsk_1212_mp']
CLOCK_MHZ = 1410.0
# Cycles from a symbol's NCO step to its arrival in the merge buffer, roughly
SYMBOL_LATENCY = 12
DECODER_SLOTS = 16


def run(streams, weights, credit_delay, seed):
    """Four carriers into their merge buffers and over the link to decoders that free a slot at once."""
    rng = random.Random(seed)
    merges = [StrMerge() for _ in range(CARRIERS)]
    link = StrLink(weights)
    arrivals = [{} for _ in range(CARRIERS)]
    for c, stream in enumerate(streams):
        for word in stream:
            arrivals[c].setdefault((word >> 32) + SYMBOL_LATENCY, []).append(word & 0xFFFFFFFF)
    owed = [DECODER_SLOTS] * CARRIERS
    returns = [[] for _ in range(CARRIERS)]
    received = [[] for _ in range(CARRIERS)]
    received_at = [[] for _ in range(CARRIERS)]
    final_arrival = max(max(a) for a in arrivals)
    for cycle in range(final_arrival + sum(len(s) for s in streams) + 1000):
        for c in range(CARRIERS):
            for symbol in arrivals[c].get(cycle, []):
                merges[c].push(symbol)
        pulses = []
        for c in range(CARRIERS):
            if owed[c]:
                pulses.append(c)
                owed[c] -= 1
            elif returns[c] and returns[c][0] <= cycle:
                pulses.append(c)
                heapq.heappop(returns[c])
        sent = link.cycle(merges, pulses)
        if sent is not None:
            carrier, beat = sent
            received[carrier].append(beat)
            received_at[carrier].append(cycle)
            heapq.heappush(returns[carrier], cycle + credit_delay + rng.randint(0, credit_delay))
        if cycle > final_arrival and all(not m.beats for m in merges):
            break
    return merges, received, received_at


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--weights', default='1,1,1,1')
    parser.add_argument('--credit-delay', type=int, default=0)
    parser.add_argument('--drop', type=int, metavar='N', help='drop symbol N of carrier 0 from the stream')
    args = parser.parse_args()
    weights = [int(value) for value in args.weights.split(',')]

    streams = [read_hex(ROOT / 'tests' / 'cases' / name / 'sym.hex') for name in WORKLOAD]
    offered = [list(stream) for stream in streams]
    if args.drop is not None:
        del offered[0][args.drop]
    merges, received, received_at = run(offered, weights, args.credit_delay, seed=1)

    failed = False
    for c, name in enumerate(WORKLOAD):
        expected = expected_beats([word & 0xFFFFFFFF for word in streams[c]])
        ok = received[c] == expected and not merges[c].overflow
        failed |= not ok
        first = received_at[c][len(received_at[c]) // 4]
        last = received_at[c][3 * len(received_at[c]) // 4]
        beats = 3 * len(received_at[c]) // 4 - len(received_at[c]) // 4
        rate = 4 * beats / (last - first) * CLOCK_MHZ
        mismatch = next((n for n, (a, b) in enumerate(zip(received[c], expected)) if a != b), None)
        detail = ''
        if mismatch is not None:
            detail = f', first wrong beat {mismatch} {beat_symbols(received[c][mismatch])}'
        print(f'carrier {c} {name:18} {len(received[c]):5d} beats of {len(expected):5d} expected, '
              f'{rate:7.1f} Msym/s, overflow {int(merges[c].overflow)}  {"ok" if ok else "FAIL"}{detail}')
    print('merge check FAIL' if failed else 'merge check PASS')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
