#!/usr/bin/python3
import argparse
import sys
from pathlib import Path

from casefiles import load_case, symbol_word
from str_carrier import PIPE_DEPTH, StrCarrier

ROOT = Path(__file__).resolve().parent.parent


def complex_text(value):
    return f'{value[0]:+d}{value[1]:+d}j'


def trace_printer(first, last, out):
    def trace(step, record, now, carrier):
        if not first <= step <= last:
            return
        lms = carrier.lms
        loop = carrier.loop_filter
        fields = [f'step {step}',
                  f'A {record["A"]:08x}',
                  f'M {record["M"]:08x}',
                  f'w {record["w"][0]}{record["w"][1]}']
        if 'mu' in now:
            fields.append(f'mu {now["mu"][0]:04x} {now["mu"][1]:04x}')
        if now.get('farrow'):
            fields.append('farrow ' + ' '.join(complex_text(value) for value in now['farrow']))
        if 'pair' in now:
            mid, on, nco_step, _ = now['pair']
            fields.append(f'pair mid {complex_text(mid)} on {complex_text(on)} (nco {nco_step})')
        if 'y' in now:
            k, y_on, y_mid = now['y']
            fields.append(f'k {k} y_on {complex_text(y_on)} y_mid {complex_text(y_mid)}')
        if 'd' in now:
            fields.append(f'd {complex_text(now["d"])} e_ted {now["e_ted"]:+d}')
        if 'ER' in now:
            fields.append(f'e {complex_text(now["ER"][0])}')
        fields.append(f'ER flags {int(lms.flags[0])}{int(lms.flags[1])} phi {record["phi"]}')
        if lms.multiply is not None:
            fields.append(f'MR parity {lms.multiply[0]}')
        if 'e_ret' in now:
            fields.append(f'e_ret {now["e_ret"]:+d}')
        if 'eps' in record:
            fields.append(f'eps {record["eps"]:+d}')
        fields.append(f'C {carrier.centroid.value:+d} I {loop.integrator:+d} V {loop.v:+d}')
        fields.append('taps ' + ' '.join(f'{(ti & 0xFFFF) << 16 | (tr & 0xFFFF):08x}'
                                         for tr, ti in lms.tap_values()))
        out(' | '.join(fields))
    return trace


def main():
    parser = argparse.ArgumentParser(description='Run the carrier model on a case directory.')
    parser.add_argument('case', help='case name under tests/cases, or a directory')
    parser.add_argument('--trace', metavar='FIRST:LAST', help='print the registers written at these steps')
    parser.add_argument('--pairs', type=int, help='feed only the first PAIRS pairs')
    args = parser.parse_args()

    directory = Path(args.case)
    if not directory.is_dir():
        directory = ROOT / 'tests' / 'cases' / args.case
    settings, samples, expected = load_case(directory)
    pairs = len(samples) // 2 if args.pairs is None else args.pairs
    samples = samples[:2 * pairs]

    trace = None
    if args.trace:
        first, last = (int(value) for value in args.trace.split(':'))
        trace = trace_printer(first, last, print)
    carrier = StrCarrier(settings, trace=trace)
    carrier.run(samples)
    words = [symbol_word(symbol) for symbol in carrier.symbols if symbol.step <= pairs - PIPE_DEPTH]

    reference = [word for word in expected if word >> 32 <= pairs - PIPE_DEPTH]
    if words != reference:
        mismatch = next((n for n, (a, b) in enumerate(zip(words, reference)) if a != b),
                        min(len(words), len(reference)))
        print(f'{directory.name}: MISMATCH at symbol {mismatch} of {len(reference)}', file=sys.stderr)
        return 1
    print(f'{directory.name}: {len(words)} symbols from {pairs} pairs match sym.hex')
    return 0


if __name__ == '__main__':
    sys.exit(main())
