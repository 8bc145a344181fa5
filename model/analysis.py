import numpy as np

from str_carrier import EQ_TAPS, PIPE_DEPTH, StrCarrier
from stimulus import Stimulus

# The centre tap delays the on-time output by this many symbols
CENTRE_DELAY = EQ_TAPS // 4


def make_stimulus(case):
    return Stimulus(case.modulation, case.symbol_rate, case.ppm, case.pairs, case.seed,
                    case.esn0_db, case.amplitude, case.echoes)


def run(case, mu_rule=None, trace=None, stimulus=None):
    stimulus = stimulus or make_stimulus(case)
    carrier = StrCarrier(case.settings(), mu_rule=mu_rule, trace=trace)
    carrier.run(stimulus.samples)
    return carrier, stimulus


def delivered(carrier, pairs):
    return [symbol for symbol in carrier.symbols if symbol.step <= pairs - PIPE_DEPTH]


def lock_table(case, carrier, stimulus, blocks=8):
    """Timing error of the on-time strobes and MER of y_on, per block of symbols."""
    symbols = delivered(carrier, case.pairs)
    count = len(symbols)
    scale = case.amplitude * 2 ** 14
    strobe = np.array([symbol.strobe_time for symbol in symbols])
    phase = (strobe - stimulus.start) / stimulus.period
    timing = phase - np.round(phase)
    nearest = np.round(phase).astype(int) - stimulus.first_index
    slip = np.concatenate(([False], np.diff(nearest) != 1))
    output = np.array([complex(*symbol.y_on) for symbol in symbols]) / scale
    rows = []
    size = count // blocks
    for block in range(blocks):
        low = max(block * size, CENTRE_DELAY + 4)
        high = (block + 1) * size
        best = None
        for offset in range(-3, 4):
            index = nearest[low - CENTRE_DELAY:high - CENTRE_DELAY] + offset
            if index.min() < 0 or index.max() >= len(stimulus.symbols):
                continue
            ideal = stimulus.symbols[index]
            error = np.mean(np.abs(output[low:high] - ideal) ** 2)
            if best is None or error < best[0]:
                best = (error, offset, np.mean(np.abs(ideal) ** 2))
        error, offset, power = best
        rows.append({'first': block * size,
                     'last': high - 1,
                     'timing_mean': float(np.mean(timing[low:high])),
                     'timing_rms': float(np.std(timing[low:high])),
                     'mer_db': float(10 * np.log10(power / max(error, 1e-12))),
                     'offset': offset,
                     'slips': int(np.sum(slip[low:high]))})
    return rows


def print_table(name, rows, out=print):
    out(f'{name}')
    out(f'  {"symbols":>13}  {"timing mean":>11}  {"timing rms":>10}  {"MER dB":>6}  {"offset":>6}  '
        f'{"slips":>5}')
    for row in rows:
        out(f'  {row["first"]:>6}-{row["last"]:<6}  {row["timing_mean"]:>+11.4f}  '
            f'{row["timing_rms"]:>10.4f}  {row["mer_db"]:>6.1f}  {row["offset"]:>+6d}  {row["slips"]:>5d}')
