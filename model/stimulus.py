import numpy as np

FS = 2.82e9
ROLLOFF = 0.2
PULSE_SPAN = 24
FULL_SCALE = 2048

# RING SIZES AND RATIOS
# 16APSK and 32APSK use the DVB-S2 ratios of code rate 3/4, 64APSK the
# DVB-S2X 8+16+20+20 ratios of code rate 7/9. Radii are relative to the
# outer ring.
CONSTELLATIONS = {
    'qpsk': [(4, 1.0, np.pi / 4)],
    '8psk': [(8, 1.0, 0.0)],
    '16apsk': [(4, 1.0 / 2.85, np.pi / 4), (12, 1.0, np.pi / 12)],
    '32apsk': [(4, 1.0 / 5.27, np.pi / 4), (12, 2.84 / 5.27, np.pi / 12), (16, 1.0, 0.0)],
    '64apsk': [(8, 1.0 / 2.64, np.pi / 8), (16, 1.76 / 2.64, np.pi / 16),
               (20, 2.24 / 2.64, np.pi / 20), (20, 1.0, 0.0)],
}

MODULATION_CODE = {'qpsk': 0, '8psk': 1, '16apsk': 2, '32apsk': 3, '64apsk': 4}


def constellation(name):
    points = []
    for count, radius, offset in CONSTELLATIONS[name]:
        angles = offset + 2 * np.pi * np.arange(count) / count
        points.extend(radius * np.exp(1j * angles))
    return np.array(points)


def ring_radii(name):
    return [radius for _, radius, _ in CONSTELLATIONS[name]]


def raised_cosine(x, rolloff=ROLLOFF):
    x = np.asarray(x, dtype=float)
    denominator = 1.0 - (2.0 * rolloff * x) ** 2
    singular = np.abs(denominator) < 1e-9
    safe = np.where(singular, 1.0, denominator)
    value = np.sinc(x) * np.cos(np.pi * rolloff * x) / safe
    return np.where(singular, np.pi / 4 * np.sinc(1.0 / (2.0 * rolloff)), value)


def root_raised_cosine(x, rolloff=ROLLOFF):
    x = np.asarray(x, dtype=float)
    b = rolloff
    value = np.empty_like(x)
    zero = np.abs(x) < 1e-12
    edge = np.abs(np.abs(x) - 1.0 / (4.0 * b)) < 1e-9
    other = ~(zero | edge)
    value[zero] = 1.0 - b + 4.0 * b / np.pi
    value[edge] = b / np.sqrt(2.0) * ((1 + 2 / np.pi) * np.sin(np.pi / (4 * b))
                                      + (1 - 2 / np.pi) * np.cos(np.pi / (4 * b)))
    t = x[other]
    value[other] = ((np.sin(np.pi * t * (1 - b)) + 4 * b * t * np.cos(np.pi * t * (1 + b)))
                    / (np.pi * t * (1 - (4 * b * t) ** 2)))
    return value


class Stimulus:
    """Symbols through raised-cosine pulses, echoes and noise, sampled at FS."""

    def __init__(self, modulation, symbol_rate, ppm, pairs, seed, esn0_db, amplitude,
                 echoes=(), rolloff=ROLLOFF):
        rng = np.random.default_rng(seed)
        self.modulation = modulation
        self.symbol_rate = symbol_rate * (1.0 + ppm * 1e-6)
        self.period = FS / self.symbol_rate
        self.amplitude = amplitude
        count = 2 * pairs
        time = np.arange(count, dtype=float)

        # symbols and their pulse centres, in samples
        self.start = rng.uniform(0.0, self.period)
        first = -PULSE_SPAN - 2
        last = int(np.ceil(count / self.period)) + PULSE_SPAN + 2
        self.first_index = first
        self.points = constellation(modulation)
        self.symbols = self.points[rng.integers(0, len(self.points), last - first)]
        self.centres = self.start + np.arange(first, last) * self.period

        # channel and matched filter
        path = [(0.0, 1.0)] + [(delay * self.period / 2.0, gain) for delay, gain in echoes]
        clean = np.zeros(count, dtype=complex)
        nearest = np.floor((time - self.start) / self.period).astype(int)
        for delay, gain in path:
            for offset in range(-PULSE_SPAN, PULSE_SPAN + 1):
                index = nearest + offset - first
                x = (time - self.centres[index] - delay) / self.period
                clean += gain * self.symbols[index] * raised_cosine(x, rolloff)

        # noise shaped by the receive filter, Es/N0 at its output
        energy = np.mean(np.abs(self.points) ** 2)
        taps = root_raised_cosine(np.arange(-8 * self.period, 8 * self.period + 1) / self.period,
                                  rolloff)
        taps /= np.sqrt(np.sum(taps ** 2))
        white = (rng.standard_normal(count + len(taps)) + 1j * rng.standard_normal(count + len(taps)))
        white *= np.sqrt(energy / 10 ** (esn0_db / 10) / 2.0)
        noise = np.convolve(white, taps, mode='valid')[:count]

        # quantize to 12 bits
        scale = amplitude * FULL_SCALE
        analog = (clean + noise) * scale
        quantized_i = np.clip(np.round(analog.real), -2048, 2047).astype(int)
        quantized_q = np.clip(np.round(analog.imag), -2048, 2047).astype(int)
        self.clipped = int(np.sum(np.abs(analog.real) > 2047) + np.sum(np.abs(analog.imag) > 2047))
        self.peak = float(max(np.max(np.abs(analog.real)), np.max(np.abs(analog.imag))))
        self.samples = list(zip(quantized_i.tolist(), quantized_q.tolist()))

    def pairs_hex(self):
        words = []
        for n in range(0, len(self.samples), 2):
            word = 0
            for part, (si, sq) in enumerate(self.samples[n:n + 2]):
                word |= ((si & 0xFFF) | (sq & 0xFFF) << 12) << (24 * part)
            words.append(word)
        return words
