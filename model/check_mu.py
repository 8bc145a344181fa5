#!/usr/bin/python3
import argparse
import sys

from analysis import run
from cases import CASES, Case
from str_carrier import Settings, StrNco, mu_from_residue
from stimulus import FS

# mu drops the low 16 bits of the residue and R is rounded down
def quantization(m):
    return 2.0 ** 16 / m + 2.0 ** -15


def mirrored(rho, m, recip):
    return min(65535, 65536 - mu_from_residue(rho, recip))


def formula(rho, m, recip):
    return mu_from_residue(rho, recip)


def open_loop(symbol_rate, rule, steps=20000):
    """Strobe positions of a free-running NCO against the exact wrap times n 2^32 / M."""
    m_nom = round(2 ** 33 * symbol_rate / FS)
    nco = StrNco(Settings(m_nom=m_nom, recip=2 ** 48 // m_nom))
    worst = 0.0
    largest = 0.0
    wraps = 0
    for j in range(steps):
        _, strobes = nco.step(0)
        for copy, (wrap, rho, _) in enumerate(strobes):
            if not wrap:
                continue
            wraps += 1
            exact = wraps * 2 ** 32 / m_nom - (2 * j + copy)
            error = abs(rule(rho, m_nom, nco.recip) / 65536 - exact)
            worst = max(worst, error / quantization(m_nom))
            largest = max(largest, error)
    return worst, largest


def closed_loop(case, rule):
    """Strobe positions of a running carrier against rho / M with the M of that step.

    mu divides by M_nom and not by M, so the bound grows with the loop's
    frequency correction M - M_nom.
    """
    carrier, _ = run(case, mu_rule=rule)
    m_nom = case.settings().m_nom
    worst = 0.0
    largest = 0.0
    for _, _, _, rho, m, mu in carrier.strobes:
        exact = rho / m
        bound = exact * abs(m - m_nom) / m_nom + quantization(m_nom)
        worst = max(worst, abs(mu / 65536 - exact) / bound)
        largest = max(largest, abs(mu / 65536 - exact))
    return worst, largest


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--mirror-mu', action='store_true', help='check the mirrored 1 - mu instead')
    args = parser.parse_args()
    rule = mirrored if args.mirror_mu else formula
    name = '1 - mu' if args.mirror_mu else 'mu'
    failed = False

    m_nom = round(2 ** 33 * 1.2e9 / FS)
    recip = 2 ** 48 // m_nom
    rho = 2 ** 31
    print(f'1200 Mbaud, a_m = 2^31: exact {rho / m_nom:.4f}, mu {formula(rho, m_nom, recip) / 65536:.4f}, '
          f'mirrored {mirrored(rho, m_nom, recip) / 65536:.4f}')

    for rate in (100e6, 600e6, 1.2e9, 1.212e9):
        worst, largest = open_loop(rate, rule)
        ok = worst <= 1.0
        failed |= not ok
        print(f'open loop   {rate / 1e6:6.0f} Mbaud       |{name} - exact| at most {largest:.6f}, '
              f'{worst:9.3f} of its bound  {"ok" if ok else "FAIL"}')

    for case_name in ('8psk_1212_p200', '16apsk_1212_m200'):
        case = CASES[case_name]
        short = Case(**{**case.__dict__, 'pairs': 6000})
        worst, largest = closed_loop(short, rule)
        ok = worst <= 1.0
        failed |= not ok
        print(f'closed loop {case_name:18} |{name} - rho/M| at most {largest:.6f}, '
              f'{worst:9.3f} of its bound  {"ok" if ok else "FAIL"}')

    print('mu check FAIL' if failed else 'mu check PASS')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
