#!/usr/bin/python3
import argparse
import sys

import numpy as np

from analysis import lock_table, print_table, run
from cases import LOCK_RUNS
from check_mu import mirrored

# LOCK CRITERIA
# Over the second half of a run every block must meet these, with one
# symbol offset throughout and one transmitted symbol for every on-time
# strobe (no slip).
TIMING_RMS_LIMIT = 0.04
MER_LIMIT = {'qpsk': 13.0, '8psk': 17.0, '16apsk': 19.0, '32apsk': 21.0, '64apsk': 22.0}
# Mean integrator over the second half against -ppm M_nom, in ppm of M_nom
FREQUENCY_TOLERANCE_PPM = 60.0


def check(case, mu_rule=None):
    integrator = []

    def record_integrator(step, record, now, unit):
        integrator.append(unit.loop_filter.integrator)

    carrier, stimulus = run(case, mu_rule=mu_rule, trace=record_integrator)
    rows = lock_table(case, carrier, stimulus)
    print_table(case.name, rows)
    late = rows[len(rows) // 2:]
    problems = []
    if max(row['timing_rms'] for row in late) > TIMING_RMS_LIMIT:
        problems.append('timing jitter')
    if min(row['mer_db'] for row in late) < MER_LIMIT[case.modulation]:
        problems.append('MER')
    if len({row['offset'] for row in late}) != 1 or any(row['slips'] for row in late):
        problems.append('symbol slip')
    m_nom = case.settings().m_nom
    expected = -case.ppm * 1e-6 * m_nom
    measured = float(np.mean(integrator[len(integrator) // 2:]))
    if abs(measured - expected) > FREQUENCY_TOLERANCE_PPM * 1e-6 * m_nom:
        problems.append('frequency')
    print(f'  mean I {measured:+.0f} against {expected:+.0f} '
          f'({measured / m_nom * -1e6:+.1f} ppm against {case.ppm:+.1f})')
    print(f'  {case.name}: ' + ('FAIL ' + ', '.join(problems) if problems else 'locked'))
    return not problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('runs', nargs='*', default=list(LOCK_RUNS))
    parser.add_argument('--mirror-mu', action='store_true', help='run with the mirrored 1 - mu')
    args = parser.parse_args()
    results = [check(LOCK_RUNS[name], mirrored if args.mirror_mu else None) for name in args.runs]
    passed = sum(results)
    print(f'{passed} passed, {len(results) - passed} failed')
    return 0 if all(results) else 1


if __name__ == '__main__':
    sys.exit(main())
